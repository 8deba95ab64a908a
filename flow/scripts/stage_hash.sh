#!/bin/sh
# Stage input hash
#
# Usage: stage_hash.sh CONFIG STAGE STAMP [FILE...]
# The stamp is rewritten only when the hash changes, so make reruns a stage
# on a change of content and never on a date alone.
config=$1
stage=$2
stamp=$3
shift 3

# Hash the shared settings, the stage's own section of the config and the files.
# Files in the build folder (STAGE_HASH_ROOT) are named relative to it, so
# that a stage built in another folder and moved here keeps its stamp.
root=${STAGE_HASH_ROOT:-}
mkdir -p "$(dirname "$stamp")"
{
    awk -v stage="$stage" '
        /^# (Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing)$/ { section = substr($0, 3); next }
        section == "" || section == stage
    ' "$config"
    for file in "$@"; do
        if [ -n "$root" ]; then
            printf '%s\n' "${file#"$root"/}"
        else
            printf '%s\n' "$file"
        fi
        cat "$file"
    done
} | sha256sum | cut -d ' ' -f 1 > "$stamp.new"

# Keep the old stamp, and its date, when nothing changed.
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "$stage inputs changed: $(basename "$stamp")"
fi
