#!/usr/bin/env bash
# Four-state reset simulation of a jbd_top netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
work=${WORK_DIR:-$root/build/scripts/xprop}
bench=$root/tests/xprop/jbd_xprop_tb.sv

# check inputs and tools
fail() {
  echo "xprop_sim: FAIL: $*"
  exit 1
}
[ -n "$netlist" ] || fail "usage: $0 NETLIST"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$bench" ] || fail "no bench $bench"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_files=$(ls "$cells"/asap7sc7p5t_*.v "$cells"/empty.v 2>/dev/null) || fail "no cell Verilog in $cells"
macro_files=$(ls "$root"/tb/models/fakeram*.sv 2>/dev/null) || fail "no macro models in tb/models"
[ -f "$root/tb/models/asap7_seq_delayed.v" ] || fail "no sequential cell wrappers in tb/models"
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
echo "Netlist: $netlist"
echo "Simulator: $(command -v iverilog), $(iverilog -V 2>&1 | head -n 1)"
mkdir -p "$work"

# Map LVT and SLVT cells to their RVT twins, because the kit ships Verilog for
# RVT alone and the flavours differ only in timing. Sequential cells take the
# delayed wrappers, so that no flop behind a clock gate races its neighbour.
echo "Mapping cells to the kit's RVT models"
sed -E -e 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' \
  -e 's/\b((DFF|SDF|DLL|DHL)[A-Za-z0-9]*_ASAP7_75t_R)\b/\1_delayed/g' \
  "$netlist" >"$work/netlist.v"
echo "Sequential cells: $(grep -cE '^\s*(DFF|SDF|DLL|DHL)[A-Za-z0-9]*_ASAP7_75t_R_delayed ' "$work/netlist.v" || true)"

# compile
echo "Compiling with Icarus"
iverilog -g2012 -o "$work/xprop.vvp" -s jbd_xprop_tb \
  "$bench" $kit_files "$root/tb/models/asap7_seq_delayed.v" $macro_files "$work/netlist.v" \
  >"$work/compile.log" 2>&1 || {
  grep -v -e warning -e sorry "$work/compile.log" | head -n 20
  fail "compilation failed (see $work/compile.log)"
}

# simulate
echo "Simulating"
vvp -n "$work/xprop.vvp" 2>&1 | tee "$work/sim.log" || fail "the simulator stopped"

# judge
if grep -q '^XPROP FAIL' "$work/sim.log" || ! grep -q '^XPROP PASS' "$work/sim.log"; then
  fail "control outputs unknown after reset, or the run did not finish"
fi
echo "xprop_sim: PASS"
