#!/bin/bash
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

base=build/flow/anvil_tile/results/asap7/anvil_tile/base
odb=${ODB:-$base/3_place.odb}
out=build/checks/faults
mkdir -p "$out"

# STAGE SLACK
ODB=$odb OUT=$out/stage_moved.odb PREFIX=${STAGE_PREFIX:-u_pe0/u_execute/e3_} \
  openroad -exit -no_init tests/cases/faults/move_stage.tcl

# REGISTER SINKS
copies=${COPIES:-'u_pe0/u_execute/e2_larger_copy/q\[0\]$_DFF_P_ u_pe0/u_execute/e2_larger_copy/q\[1\]$_DFF_P_ u_pe0/u_execute/e2_larger_copy/q\[2\]$_DFF_P_ u_pe0/u_execute/e2_larger_copy/q\[3\]$_DFF_P_'}
ODB=$odb OUT=$out/copies_merged.odb COPIES=$copies \
  openroad -exit -no_init tests/cases/faults/merge_copies.tcl

# VT SHARE
echo "read_db $odb
write_verilog $out/placed.v" > "$out/write_netlist.tcl"
openroad -exit -no_init "$out/write_netlist.tcl"
sed -E 's/_ASAP7_75t_L([[:space:]])/_ASAP7_75t_SL\1/' "$out/placed.v" > "$out/slvt_netlist.v"

# FOUR STATE
# The read address valid of the AXI master loses its reset value.
rm -rf "$out/rtl"
cp -r rtl "$out/rtl"
sed -i '/^      ar_out_vld <= 1.b0;$/d' "$out/rtl/anvil_axi_master.sv"
if cmp -s rtl/anvil_axi_master.sv "$out/rtl/anvil_axi_master.sv"; then
  echo "anvil_axi_master.sv has no ar_out_vld reset line to remove"
  exit 1
fi

# CUT PERIOD
sed 's/-period 1066.6 /-period 700 /' constraints/anvil_tile.func.sdc > "$out/cut_period.sdc"
if cmp -s constraints/anvil_tile.func.sdc "$out/cut_period.sdc"; then
  echo "anvil_tile.func.sdc has no period of 1066.6 to cut"
  exit 1
fi
