# The platform estimates clock wires at 51 ohm/um. The trunk and the tree run
# on the upper layers, so they are estimated with M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of their registers. Their clock pins leave the clock net here and
# join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# TILE CLOCK PINS
# The tile pins get their own trunk in the channels after the tree is built,
# so the builder sees only the strip's registers and clock gates.
set ::tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "anvil_tile"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 964 "cts: [$inst getName]/clk has no net"
  }
  lappend ::tile_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 965 "cts: [llength $::tile_clock_pins] tile clock pins held off the tree"
