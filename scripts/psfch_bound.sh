#!/usr/bin/env bash
# PSFCH readiness bound
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
jobs=${JOBS:-8}
build=${PSFCH_BOUND_BUILD:-build/psfch_bound}
time_limit=${PSFCH_BOUND_TIMEOUT:-3600}
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tb/psfch_bound_tb.sv
lane_counts=(8 7 6 5 4 3 2)

fail() {
  echo "FAIL psfch bound: $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "JOBS must be a positive number, not $jobs"
mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  design.json) || fail "cannot read design.json"
[ "${#listed[@]}" -gt 0 ] || fail "design.json lists no files"
sources=("${listed[@]}" rtl/macros/*.sv)
for file in "${sources[@]}" "$cell_model" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build" || fail "cannot create $build"
echo "PSFCH bound: ${#listed[@]} RTL files, $jobs jobs, logs in $build"

# Hold a new background job until fewer than $jobs are running
wait_for_free_job() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# Build one bench per lane count
start=$SECONDS
for lanes in "${lane_counts[@]}"; do
  wait_for_free_job
  echo "PSFCH bound L $lanes: building"
  {
    rm -rf "$build/lanes$lanes" "$build/lanes$lanes.build.status"
    verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module psfch_bound_tb -GNUM_LANES="$lanes" \
      --Mdir "$build/lanes$lanes" "${sources[@]}" -v "$cell_model" "$bench" \
      > "$build/lanes$lanes.build.log" 2>&1
    echo $? > "$build/lanes$lanes.build.status"
  } &
done
wait
for lanes in "${lane_counts[@]}"; do
  [ "$(cat "$build/lanes$lanes.build.status" 2> /dev/null)" = 0 ] && [ -x "$build/lanes$lanes/Vpsfch_bound_tb" ] \
    || fail "build of L $lanes failed, see $build/lanes$lanes.build.log"
done
echo "PSFCH bound: built ${#lane_counts[@]} benches in $((SECONDS - start)) s"
start=$SECONDS

# Run one sweep per lane count and antenna count, the longest first
for antennas in 2 1; do
  for lanes in "${lane_counts[@]}"; do
    wait_for_free_job
    name=lanes${lanes}_antennas$antennas
    echo "PSFCH bound L $lanes R $antennas: running"
    {
      run_start=$SECONDS
      rm -f "$build/$name.status"
      timeout "$time_limit" "$build/lanes$lanes/Vpsfch_bound_tb" +antennas="$antennas" \
        +seed=$((10 * lanes + antennas)) "$@" > "$build/$name.log" 2>&1
      status=$?
      echo "$status" > "$build/$name.status"
      echo "PSFCH bound L $lanes R $antennas: finished in $((SECONDS - run_start)) s with status $status," \
        "$(grep -E '^PSFCH BOUND (PASS|FAIL)' "$build/$name.log" || echo 'no verdict')"
    } &
  done
done
wait
echo "PSFCH bound: sweeps took $((SECONDS - start)) s"

# Collect the summary lines
failed=0
for lanes in "${lane_counts[@]}"; do
  for antennas in 1 2; do
    name=lanes${lanes}_antennas$antennas
    log=$build/$name.log
    status=$(cat "$build/$name.status" 2> /dev/null || echo none)
    summary=$(grep -E "^PSFCH bound L $lanes R $antennas: [0-9]+ slots" "$log" 2> /dev/null)
    echo "${summary:-PSFCH bound L $lanes R $antennas: no summary line}"
    grep -E "^(ERROR|OVER) " "$log" 2> /dev/null | head -10
    if [ "$status" = 124 ]; then
      echo "PSFCH bound L $lanes R $antennas: timed out after $time_limit s, see $log"
      failed=$((failed + 1))
    elif [ "$status" != 0 ]; then
      echo "PSFCH bound L $lanes R $antennas: exited with status $status, see $log"
      failed=$((failed + 1))
    elif [ -z "$summary" ] || ! grep -qx "PSFCH BOUND PASS" "$log"; then
      echo "PSFCH bound L $lanes R $antennas: did not pass, see $log"
      failed=$((failed + 1))
    fi
  done
done

[ "$failed" -eq 0 ] || fail "$failed of $((2 * ${#lane_counts[@]})) runs failed"
echo "PASS psfch bound: every slot ready within the documented bound for L 2 to 8"
