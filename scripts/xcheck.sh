#!/bin/sh
# Four-state check: no control output is unknown after reset (Icarus Verilog)
set -e
cd "$(dirname "$0")/.."
out=${XCHECK_DIR:-build/xcheck}
mkdir -p "$out"

# the design's own file list, in its order (package first)
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# the three kit cells that the wrappers name, read in place from the platform
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for cell in $kit; do
  if [ ! -f "$cell" ]; then
    echo "xcheck: FAIL (kit cell model $cell not found)"
    exit 1
  fi
done

# compile the whole design with the macro models
echo "xcheck: compiling $(echo $files | wc -w) design files with iverilog -g2012"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s fcj_xcheck_tb \
    $files tb/models/*.sv $kit tb/fcj_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone\|sorry: constant selects' "$out/compile.log" | head -20
  echo "xcheck: files with errors:"
  grep -o '^[^:]*\.sv:[0-9]*: error' "$out/compile.log" | cut -d: -f1 | sort | uniq -c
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
