#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/spey_dfe/base
odb=${1:-}
top=${2:-spey_dfe}
if [ -z "$odb" ]; then
  odb=$results/6_final.odb
  [ -f "$odb" ] || odb=$results/3_place.odb
fi
out=build/checks/scan
chains=9
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "check-scan: FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$odb" ] || fail "no database $odb"
mkdir -p $out

# CHAINS AND NETLIST
echo "check-scan: tracing $chains chains in $odb"
SCAN_ODB=$odb SCAN_OUT=$out SCAN_CHAINS=$chains \
  openroad -threads 3 -no_init -no_splash -exit scripts/scan_chains.tcl >$out/trace.log 2>&1 \
  || { grep -E 'ERROR|Error' $out/trace.log; fail "chain trace failed, see $out/trace.log"; }
grep '^scan_chains:' $out/trace.log

# CELL MODELS
# The kit's flops switch Q in zero time, so a flop late on the clock tree would take its neighbour's new bit.
# A copy of the models with 0.1 ns on every flop's state keeps the shift in order.
sed -E 's/^(\s*ihp_dff_[a-z0-9_]*) \(/\1 #0.1 (/' $cells/sg13g2_stdcell.v >$out/sg13g2_stdcell_qdelay.v
grep -q 'ihp_dff_[a-z0-9_]* #0.1' $out/sg13g2_stdcell_qdelay.v || fail "no flop found in $cells/sg13g2_stdcell.v"

# SHIFT
sources=(tests/scan/scan_tb.v $out/netlist.v $out/sg13g2_stdcell_qdelay.v $cells/sg13g2_udp.v)
for macro in $(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' $out/netlist.v | sort -u); do
  sources+=($srams/$macro.v)
done
if grep -q 'RM_IHPSG13_1P' $out/netlist.v; then sources+=($srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v); fi
if grep -q 'RM_IHPSG13_2P' $out/netlist.v; then sources+=($srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v); fi
echo "check-scan: iverilog -DDUT=$top on ${sources[*]}"
rm -f $out/scan.vvp
iverilog -g2012 -DDUT=$top -s scan_tb -o $out/scan.vvp "${sources[@]}" >$out/compile.log 2>&1 \
  || { grep -v 'sorry: ifnone' $out/compile.log | head; fail "compilation failed, see $out/compile.log"; }
vvp -n $out/scan.vvp +chains=$out/chains.txt | tee $out/shift.log
grep -q '^SCAN PASS' $out/shift.log || fail "a chain does not shift as traced, see $out/shift.log"
echo "check-scan: PASS, $(grep -c ': ok,' $out/shift.log) chains"
