#!/usr/bin/env bash
# CI steps
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
rm -rf build/ci/jobs
mkdir -p build/ci/jobs
passed=0
failed=0
failures=()
timings=()
begin=$SECONDS

placed_slice=build/flow/tcc_slice/results/asap7/tcc_slice/base/3_3_place_gp.odb
netlist_ingest=build/flow/tcc_ingest/results/asap7/tcc_ingest/base/1_2_yosys.v
netlist_top=build/flow/tcc_top_blackbox/tcc_top.v

# Take NUM_CORES as given, else every core in CI and four elsewhere
if [ -z "${NUM_CORES:-}" ]; then
  if [ "${CI:-}" = "true" ]; then
    NUM_CORES=$(nproc)
  else
    NUM_CORES=4
  fi
fi

# Share the cores out between the lanes: the slice flow, the synthesis and
# early checks of ingest and the top, and one function lane per level
synth_cores=1
flow_cores=$((NUM_CORES / 6 > 0 ? NUM_CORES / 6 : 1))

# Give each function lane -j 12, or every core where there are fewer.
# signoff reserves four cores for each of a level's three testbench builds
# and starts no other tool while none is free, so below -j 9 a build waits
# for another to end. A build spends most of its time on one compiler thread
# (the bench's main process), so the three lanes still fit on the machine.
function_cores=$((NUM_CORES < 12 ? NUM_CORES : 12))
echo "=== ${NUM_CORES} cores: ${flow_cores} for the slice flow, ${synth_cores} for synthesis of ingest and the top," \
  "and -j ${function_cores} for the function checks of each level"

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "=== step ${name}: $*"
  local start=$SECONDS
  job_seconds=""
  local word=pass
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("${name}")
    word=FAIL
  fi
  local seconds=${job_seconds:-$((SECONDS - start))}
  timings+=("$(printf '%-28s %-5s %5d s' "${name}" "${word}" "${seconds}")")
  echo "=== step ${name}: ${word} (${seconds} s)"
  [ "${word}" = pass ]
}

# Fail a step that cannot run
not_run() {
  echo "Error: not run, because $*"
  return 1
}

# Run a command of a background lane with its own log, and leave its
# status and time beside the log
job() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== ${name}: started in the background at $((SECONDS - begin)) s, log build/ci/jobs/${name}.log"
  "$@" > "build/ci/jobs/${name}.log" 2>&1
  local status=$?
  echo "${status} $((SECONDS - start))" > "build/ci/jobs/${name}.status"
  echo "=== ${name}: ended with exit ${status} at $((SECONDS - begin)) s"
}

# Print the log of a background command and return its status. A command
# that left no status did not finish, so it fails.
collect() {
  local name="$1"
  cat "build/ci/jobs/${name}.log" 2>/dev/null
  if [ ! -s "build/ci/jobs/${name}.status" ]; then
    echo "Error: ${name} left no status, so it did not run to its end"
    return 1
  fi
  local status seconds
  read -r status seconds < "build/ci/jobs/${name}.status"
  job_seconds=${seconds}
  return "${status}"
}

# Run signoff and judge its verdict. PARTIAL is the best that --only and
# --early can give, and FAIL, ERROR or a missing verdict fails the step.
verdict() {
  local cores="$1"
  local out="$2"
  shift 2
  signoff run "$@" -j "${cores}" --out "${out}" 2>&1 | tee "${out}.log"
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -E '^SIGNOFF ' "${out}.log" | tail -n 1)
  if [ -z "${last}" ]; then
    echo "Error: signoff gave no verdict (exit ${status})"
    return 1
  fi
  [ "${status}" -eq 0 ] && [[ "${last}" =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN) ]]
}

# Synthesize a level and run the early check on its netlist
early_on_netlist() {
  local level="$1"
  local target="$2"
  local netlist="$3"
  echo "make ${target}"
  if ! NUM_CORES=${synth_cores} make "${target}" > "build/ci/synth-${level}.log" 2>&1; then
    echo "Error: make ${target} failed, last lines of build/ci/synth-${level}.log:"
    tail -n 30 "build/ci/synth-${level}.log"
    return 1
  fi
  if [ ! -s "${netlist}" ]; then
    echo "Error: make ${target} left no netlist at ${netlist}"
    return 1
  fi
  echo "Netlist: ${netlist}"
  verdict "${synth_cores}" "build/ci/early-${level}" "signoff/${level}.toml" --early "${netlist}"
}

# Start the function checks of every level side by side, mutants and coverage included
function_lanes=()
for level in tcc_slice tcc_ingest tcc_top; do
  job "function-${level}" verdict "${function_cores}" "build/ci/function-${level}" "signoff/${level}.toml" \
    --only lock,design,bench,mutants,coverage &
  function_lanes+=($!)
done

# Start the early checks of the levels that CI does not place in another
(
  job early-tcc_ingest early_on_netlist tcc_ingest tcc_ingest-synth "${netlist_ingest}"
  job early-tcc_top early_on_netlist tcc_top top-blackbox-synth "${netlist_top}"
) &
synth_lane=$!

# Run the slice flow through global placement
if step flow-tcc_slice env NUM_CORES="${flow_cores}" FLOW_CORES="${flow_cores}" make ci-flow; then

  # Check constraints and taps of the placed slice
  step early-tcc_slice verdict "${flow_cores}" build/ci/early-tcc_slice signoff/tcc_slice.toml --early "${placed_slice}"

  # Hold the placed slice and every level's settings to the floorplan targets
  step floorplan-check env CHECK_DB_tcc_slice="${placed_slice}" make check-floorplan
  step floorplan-check-negative make check-floorplan-negative
else

  # Count the steps on the placed slice as failed, since an older database
  # in the build folder would otherwise pass them
  for name in early-tcc_slice floorplan-check floorplan-check-negative; do
    step "${name}" not_run "the slice flow failed"
  done
fi

# Collect the background checks
echo "=== waiting for the background checks at $((SECONDS - begin)) s"
wait "${function_lanes[@]}" "${synth_lane}"
for name in function-tcc_slice function-tcc_ingest function-tcc_top early-tcc_ingest early-tcc_top; do
  step "${name}" collect "${name}"
done

# Summary
echo "=== steps"
printf '%s\n' "${timings[@]}"
echo "=== CI steps took $((SECONDS - begin)) s"
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
