#!/bin/bash
# Four-state reset simulation in Icarus
set -euo pipefail

build=${1:-build/xcheck}
rtl_dir=${2:-rtl}
mkdir -p "$build"
command -v iverilog > /dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }

# compile the RTL with the own SRAM and clock-gate models
files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl_dir/', 1) for f in json.load(open('design.json'))['files']))")
echo "compiling $(echo $files | wc -w) RTL files from $rtl_dir"
iverilog -g2012 -o "$build/xcheck.vvp" -I "$rtl_dir" $files sim/*.sv tb/rsm_xcheck_tb.sv > "$build/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$build/compile.log" | tail -20; echo "XCHECK FAIL: compile"; exit 1; }

# run and read the verdict
echo "simulating"
timeout 600 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
cat "$build/run.log" | grep -v "^VCD\|^warning: ce_in" | tail -12
grep -q "XCHECK PASS" "$build/run.log" || { echo "XCHECK FAIL: no pass verdict"; exit 1; }
