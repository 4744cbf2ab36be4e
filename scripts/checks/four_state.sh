#!/bin/bash
set -u

fail() {
  echo "FAIL four_state: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || fail "cannot enter $root"

rtl_dir=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/checks/four_state}
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/anvil_elab.v" "$out/sim.vvp" "$out/sim.log"

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# SOURCES
[ -r "$rtl_dir/anvil_pkg.sv" ] || fail "no $rtl_dir/anvil_pkg.sv"
sources="$rtl_dir/anvil_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/anvil_pkg\.sv$' | tr '\n' ' ')"
models="sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
for model in $models; do
  [ -r "$model" ] || fail "no $model"
done

# ELABORATE
# Icarus rejects assignment patterns with member names ('{data: ...}) and
# concurrent assertions, so the RTL goes through read_slang and comes out as
# plain Verilog. Assertions are dropped, and only proc runs, so every register
# keeps its X until reset. bwmuxmap turns the bitwise muxes of part-select
# writes into gates, because write_verilog leaves them as $bwmux cells.
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -lib $models
  read_slang --top anvil --ignore-assertions $sources
  hierarchy -top anvil
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/anvil_elab.v
" > /dev/null 2>&1 || fail "yosys elaboration failed, see $out/elaborate.log"

# SIMULATE
iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
  scripts/checks/four_state_tb.sv "$out/anvil_elab.v" $models \
  > "$out/compile.log" 2>&1 || fail "iverilog failed, see $out/compile.log"

timeout 1800 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^unknown:' "$out/sim.log" | head -10

result=$(grep -E '^(PASS|FAIL) four_state:' "$out/sim.log")
[ -n "$result" ] || fail "simulation ended without a result (status $status), see $out/sim.log"
echo "$result"
case "$result" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
