# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps serve the strip and the channels. M7 runs over the
# whole die and drops onto the tiles' M6 pins, and M8 and M9 carry power from
# the bumps. The M8 and M9 pitch puts a strap of each rail under every bump of
# the 50 um plan; at 25 um the straps fell between the bumps. With the denser
# M5 to M7 straps the top's worst drop, at the reorder-buffer SRAMs, fell from
# 6.7% to 1.5% on VDD and from 6.2% to 2.1% on VSS (placed estimate).
# M8 and M9 carry no signals, so their straps are as wide as the layers allow
# (2.0 um) at half the former 12.5 um pitch. With the grid made again this way
# on top-r4's routed database, the top's own drop (scripts/checks/ir_sum.tcl,
# busy activity, SRAMs at the specification's power, so an estimate) fell
# from 11.28 to 6.32 mV on VDD at the tiles and from 15.23 to 9.40 mV on VSS
# at the worst SRAM; the pitch alone gave 6.71 and 10.90 mV, the width alone
# 10.01 and 13.54 mV.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
define_pdn_grid -name tile -voltage_domains CORE -macro -cells anvil_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# Their supply pins are M4 bars, reached by M5 straps across each SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
