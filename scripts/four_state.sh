#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_folder=$(realpath -m "${1:-$root/rtl}")
build=${FOUR_STATE_BUILD:-$root/build/four_state}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

# Check the tools and inputs
# Icarus 12 leaves the cell models' delayed clock undriven, so every gated clock would be unknown.
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | sed -nE '1s/.*version ([0-9]+)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus ${version:-of unknown version} found, 13 needed"
[ -d "$rtl_folder" ] || fail "no RTL folder $rtl_folder"
mkdir -p "$build" || fail "cannot create $build"
cell_models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# List the sources in the order of design.json
mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json") || fail "cannot read design.json"
[ "${#listed[@]}" -gt 0 ] || fail "design.json lists no files"
sources=()
for file in "${listed[@]}"; do
  sources+=("$rtl_folder/${file#rtl/}")
done
sources+=("$rtl_folder"/macros/*.sv "$root/scripts/four_state_tb.sv")
for file in "${sources[@]}" "${cell_models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
echo "Four-state: ${#listed[@]} RTL files from $rtl_folder"

# Compile with the library's clock gate model
echo "Four-state: compiling with Icarus"
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb "${sources[@]}" \
    -l "${cell_models[0]}" -l "${cell_models[1]}" > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  fail "compile failed, see $build/compile.log"
fi

# Run and read the verdict
vvp -n "$build/four_state.vvp" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exited with $status"
summary=$(grep -E "^Four-state: [0-9]+ passed, [0-9]+ failed$" "$build/run.log")
[ -n "$summary" ] || fail "no result line in $build/run.log"
read -r passed failed < <(sed -E 's/^Four-state: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/' <<< "$summary")
[ "$failed" -eq 0 ] && [ "$passed" -eq 9 ] || fail "$passed of 9 checks passed"
echo "PASS four-state: control outputs known after both resets, pass-through exact"
