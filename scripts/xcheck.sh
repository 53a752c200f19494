#!/bin/sh
# Four-state check: no control output is unknown after reset (Icarus Verilog)
set -e
cd "$(dirname "$0")/.."
out=${XCHECK_DIR:-build/xcheck}
mkdir -p "$out"

# the three kit cells that the wrappers name, read in place from the platform
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# compile the RTL with the macro models, package first
echo "xcheck: compiling with iverilog -g2012"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s fcj_xcheck_tb \
    rtl/fcj_pkg.sv $(ls rtl/*.sv | grep -v '/fcj_pkg.sv$') tb/models/*.sv $kit tb/fcj_xcheck_tb.sv \
    > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone\|sorry: constant selects' "$out/compile.log" | head -20
  echo "xcheck: FAIL (the design does not compile in Icarus)"
  exit 1
fi

# run, and pass only on the bench's own verdict
echo "xcheck: simulating"
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log"
if grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  exit 0
fi
echo "xcheck: FAIL"
exit 1
