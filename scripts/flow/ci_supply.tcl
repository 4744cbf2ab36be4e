if {![file exists $::env(CI_DB)]} {
  puts "FAIL cannot run: $::env(CI_DB) is missing"
  exit 1
}
read_db $::env(CI_DB)
set block [ord::get_db_block]
set failures 0

# SUPPLY PINS
# Every supply pin of every instance sits on a supply net of its own kind.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open} {
  puts "FAIL supply: $open supply pins unconnected"
  incr failures
}

# GRID CONNECTIVITY
# Cells are not on their rows before legalization, so only the grid itself is
# traced here.
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    puts "FAIL supply: no net $net"
    incr failures
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL supply: $net grid: $message"
    incr failures
  }
}

if {$failures} {
  puts "ci_supply: $failures failures"
  exit 1
}
puts "ok   supply: every supply pin connected, VDD and VSS grids whole"
exit 0
