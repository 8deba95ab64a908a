#!/usr/bin/env bash
# CI steps
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
if [ "${CI:-}" = "true" ]; then
  export NUM_CORES="${NUM_CORES:-$(nproc)}"
fi
mkdir -p build/ci/jobs
passed=0
failed=0
failures=()
declare -A background

placed_slice=build/flow/tcc_slice/results/asap7/tcc_slice/base/3_3_place_gp.odb
netlist_ingest=build/flow/tcc_ingest/results/asap7/tcc_ingest/base/1_2_yosys.v
netlist_top=build/flow/tcc_top_blackbox/tcc_top.v

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "=== step ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== step ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Start a command in the background with its own log
start() {
  local name="$1"
  shift
  echo "=== ${name}: started in the background, log build/ci/jobs/${name}.log"
  "$@" > "build/ci/jobs/${name}.log" 2>&1 &
  background[${name}]=$!
}

# Wait for a background command and print its log
collect() {
  local name="$1"
  wait "${background[${name}]}"
  local status=$?
  cat "build/ci/jobs/${name}.log"
  return ${status}
}

# Run signoff and judge its verdict. PARTIAL is the best that --only and
# --early can give, and FAIL, ERROR or a missing verdict fails the step.
verdict() {
  local out="$1"
  shift
  signoff run "$@" --out "${out}" 2>&1 | tee "${out}.log"
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -E '^SIGNOFF ' "${out}.log" | tail -n 1)
  [ "${status}" -eq 0 ] && [[ "${last}" =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN) ]]
}

# Synthesize a level and run the early check on its netlist
early_on_netlist() {
  local level="$1"
  local target="$2"
  local netlist="$3"
  echo "make ${target}"
  if ! make "${target}" > "build/ci/synth-${level}.log" 2>&1; then
    echo "Error: make ${target} failed, last lines of build/ci/synth-${level}.log:"
    tail -n 30 "build/ci/synth-${level}.log"
    return 1
  fi
  echo "Netlist: ${netlist}"
  verdict "build/ci/early-${level}" "signoff/${level}.toml" --early "${netlist}"
}

# Start the function checks, and the early checks of the levels that CI
# does not place, beside the slice flow
for level in tcc_slice tcc_ingest tcc_top; do
  start "function-${level}" verdict "build/ci/function-${level}" "signoff/${level}.toml" \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench}"
done
start early-tcc_ingest early_on_netlist tcc_ingest tcc_ingest-synth "${netlist_ingest}"
start early-tcc_top early_on_netlist tcc_top top-blackbox-synth "${netlist_top}"

# Run the slice flow through global placement
step flow-tcc_slice make ci-flow

# Check constraints and taps of the placed slice
step early-tcc_slice verdict build/ci/early-tcc_slice signoff/tcc_slice.toml --early "${placed_slice}"

# Collect the background checks
for name in function-tcc_slice function-tcc_ingest function-tcc_top early-tcc_ingest early-tcc_top; do
  step "${name}" collect "${name}"
done

# Hold the placed slice and every level's settings to the floorplan targets
step floorplan-check make check-floorplan
step floorplan-check-negative make check-floorplan-negative

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
