#!/bin/sh
# Hand-off manifest
#
# Usage: handoff_manifest.sh HANDOFF_DIR LIST
# LIST has one line per view, tab-separated: file (relative to HANDOFF_DIR),
# content, make target, source. The manifest goes to standard output.
set -e
handoff=$1
list=$2

# Name the checkout
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit="$commit-dirty"
fi

# Stop on a listed file that is missing or empty
status=0
while IFS="$(printf '\t')" read -r file content target source; do
    if [ ! -s "$handoff/$file" ]; then
        echo "Error: $handoff/$file is missing or empty" >&2
        status=1
    fi
done < "$list"
[ $status -eq 0 ] || exit 1

cat <<EOF
Ustaritz-TCC hand-off
=====================

Every file below was written by \`\`make handoff-views\`\` from the checkout at commit
\`\`$commit\`\`. The target column names the make target that made each file or its
source, and the source column the file it was copied or generated from, with that
file's modification time. The build does not record the commit of a database.

The layout, netlists, parasitics, pins and budgets come from the final database of
each level: \`\`tcc_ingest\`\` from its hold ECO and \`\`tcc_top\`\` from the second pass of its
ECO on the views of the routed partitions (variant \`\`eco2\`\`), \`\`tcc_slice\`\` from its
base flow. The top was laid out on views of the placed partitions, which the
hand-off does not contain. \`\`tcc_top.gds\`\` is the top's own stream, which
holds ingest and the four slices (\`\`u_slice1\`\` and \`\`u_slice3\`\` mirrored MY) in
one top cell. The SRAM macros have no layout in the platform, so their cells are
empty in it.

The platform has one set of extraction rules, so the SPEF of each level comes
from one OpenRCX extraction of its final database (the flow's \`\`6_final.spef\`\`) and
is written under the name of each corner: slow is SS at 0.63 V and 100 C, typical is
TT at 0.70 V and 25 C, fast is FF at 0.77 V and 0 C. The partition Liberty views
were each written in an OpenROAD session with that corner's libraries alone, from the
functional SDC without input drivers. Every timing view rests on typical-only SRAM
models and is an estimate.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Target
     - Commit
     - Source
     - Size (bytes)
     - SHA-256
EOF

while IFS="$(printf '\t')" read -r file content target source; do
    size=$(wc -c < "$handoff/$file" | tr -d ' ')
    sum=$(sha256sum "$handoff/$file" | cut -d ' ' -f 1)
    if [ -e "$source" ]; then
        source="\`\`$source\`\` ($(date -u -r "$source" '+%Y-%m-%d %H:%M UTC'))"
    fi
    cat <<EOF
   * - \`\`$file\`\`
     - $content
     - \`\`$target\`\`
     - \`\`$commit\`\`
     - $source
     - $size
     - \`\`$sum\`\`
EOF
done < "$list"
