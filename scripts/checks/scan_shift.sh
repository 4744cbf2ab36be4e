#!/bin/bash
set -u

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || fail "cannot enter $root"

[ $# -ge 2 ] || fail "usage: scan_shift.sh LEVEL NETLIST [NETLIST ...]"
level=$1
shift
netlists="$*"
for netlist in $netlists; do
  [ -r "$netlist" ] || fail "no netlist $netlist"
done

for tool in python3 yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

out=${OUT_DIR:-build/scan/$level}
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/cells.v "$out"/cells.json "$out"/flat.json "$out"/scan_*.svh "$out"/chain_*.txt "$out"/sim.vvp "$out"/*.log

# CELL MODELS
# Cell functions come from the typical Liberty of each Vt. A cell that has a
# model in sim/ takes that model instead.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=${SCAN_LIBERTY:-$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2> /dev/null)}
[ -n "$liberty" ] || fail "no Liberty files under $flow_home/platforms/asap7/lib/NLDM"
models=$(ls sim/*.v | tr "\n" " ")

python3 scripts/checks/scan_chains.py models --cells "$out/cells.v" --info "$out/cells.json" \
  --liberty $liberty --model $models --netlist $netlists || exit 1

# FLATTEN
yosys -q -l "$out/flatten.log" -p "
  read_verilog -lib $out/cells.v $models
  read_verilog $netlists
  hierarchy -top $level
  flatten
  opt_clean
  write_json $out/flat.json
" > /dev/null 2>&1 || fail "yosys could not flatten $level, see $out/flatten.log"

# TRACE
# The trace prints a FAIL line for each broken chain, and the simulation
# still runs on the others.
python3 scripts/checks/scan_chains.py trace --design "$out/flat.json" --info "$out/cells.json" \
  --level "$level" --out "$out" | tee "$out/trace.log"
traced=${PIPESTATUS[0]}
[ -r "$out/scan_setup.svh" ] || fail "the trace wrote no testbench setup"

# SIMULATE
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -I "$out" \
  -P scan_shift_tb.MARGIN=${MARGIN:-64} -P scan_shift_tb.SEED=${SEED:-1} \
  scripts/checks/scan_shift_tb.sv $netlists "$out/cells.v" $models \
  > "$out/compile.log" 2>&1 || fail "iverilog failed, see $out/compile.log"

timeout ${SIM_TIMEOUT:-1800} vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) scan_shift' "$out/sim.log"
grep -q '^scan_shift: .* 0 chains failed' "$out/sim.log" || {
  grep -q '^scan_shift: ' "$out/sim.log" || fail "simulation ended without a result (status $status), see $out/sim.log"
  exit 1
}
[ "$traced" -eq 0 ] || exit 1
grep -q '^PASS scan_shift' "$out/sim.log" || fail "no chain was simulated"
exit 0
