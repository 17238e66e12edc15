#!/usr/bin/env bash
# Unit benches
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/unit
mkdir -p "$build"
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl=(rtl/sidelink_pkg.sv $(ls rtl/*.sv | grep -v sidelink_pkg.sv) rtl/macros/*.sv)
failures=0

# Build one bench and run it with each argument set
run_bench() {
  local top=$1
  shift
  echo "Unit bench $top: building"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module "$top" --Mdir "$build/$top" \
      "${rtl[@]}" -v "$cell_model" "tb/unit/$top.sv" > "$build/$top.build.log" 2>&1; then
    echo "Unit bench $top: build failed, see $build/$top.build.log"
    failures=$((failures + 1))
    return
  fi
  for arguments in "$@"; do
    local result
    result=$("$build/$top/V$top" $arguments 2>&1 | tee "$build/$top.run.log" | grep -E "[0-9]+ passed, [0-9]+ failed$" | tail -1)
    echo "Unit bench $top $arguments: ${result:-no result line}"
    [[ "$result" =~ [0-9]+\ passed,\ 0\ failed$ ]] || failures=$((failures + 1))
  done
}

run_bench wrappers_tb ""
run_bench ring_node_tb ""
run_bench re_ingress_tb ""
run_bench symbol_store_tb ""
run_bench correlator_lane_tb ""
run_bench decision_unit_tb "+case=tests/cases/workload.hex" "+case=tests/cases/mixed.hex" "+case=tests/cases/largest.hex" "+case=tests/cases/release.hex"
run_bench derate_matcher_tb ""
run_bench result_egress_tb ""
run_bench list_decoder_tb ""

echo "Unit benches: $failures failed"
[ "$failures" -eq 0 ]
