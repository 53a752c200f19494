#!/bin/bash
# Scan shift simulation through every chain (Icarus Verilog, cells from Liberty)
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/fcj/4_2_scan.v}
chain_list=${2:-build/fcj/scan_chains.json}
work=${SCAN_SHIFT_DIR:-build/scan_shift}

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# check tools and inputs
for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for file in "$netlist" "$chain_list" tests/scan/fcj_scan_tb.sv tests/scan/clock_gate_cells.v \
  tests/scan/write_chain_checks.py tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  tb/models/fakeregfile_32x46.sv; do
  [ -f "$file" ] || fail "missing file $file"
done
echo "scan_shift: netlist $netlist, chains $chain_list"
rm -rf "$work"
mkdir -p "$work"

# Write the cell models from the typical Liberty files of all three thresholds. Functions are the same at every
# corner; the clock gates' state tables are skipped here and modelled in tests/scan/clock_gate_cells.v.
echo "scan_shift: writing cell models from Liberty"
script=$work/cells.ys
: > "$script"
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$library" ] || fail "missing Liberty file for $group $vt at TT in $library_dir"
    echo "read_liberty -ignore_miss_func $library" >> "$script"
  done
done
echo "write_verilog -noattr $work/cells.v" >> "$script"
yosys -q -l "$work/cells.log" "$script" > /dev/null || fail "yosys could not write the cell models (see $work/cells.log)"

# chain checks, and empty models of the physical cells
echo "scan_shift: reading the chain list"
models="$work/cells.v tests/scan/clock_gate_cells.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_32x46.sv"
python3 tests/scan/write_chain_checks.py --chains "$chain_list" --netlist "$netlist" --models $models \
  --header "$work/scan_chains.svh" --stubs "$work/physical_cells.v" || fail "chain list and netlist do not agree"

# compile
echo "scan_shift: compiling with iverilog"
iverilog -g2012 -o "$work/scan.vvp" -s fcj_scan_tb -I "$work" \
  $models "$work/physical_cells.v" "$netlist" tests/scan/fcj_scan_tb.sv > "$work/compile.log" 2>&1
status=$?
grep -v "warning: Some design elements\|: sorry:" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped (see $work/compile.log)"

# shift
echo "scan_shift: simulating"
vvp -n "$work/scan.vvp" | tee "$work/scan.log"
if ! grep -q '^SCAN SHIFT PASS' "$work/scan.log" || grep -q '^SCAN SHIFT FAIL' "$work/scan.log"; then
  fail "shift simulation failed (see $work/scan.log)"
fi
echo "scan_shift: PASS"
