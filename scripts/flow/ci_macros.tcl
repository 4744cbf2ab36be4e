if {![file exists $::env(CI_DB)]} {
  puts "FAIL cannot run: $::env(CI_DB) is missing"
  exit 1
}
read_db $::env(CI_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
if {$row eq ""} {
  puts "FAIL cannot run: $::env(CI_DB) has no rows"
  exit 1
}
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# PLACEMENT OF EACH MACRO
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macros: $name at ($x, $y) is off the manufacturing grid"
  } elseif {$x % $site_width || $y % $row_height} {
    fail "macros: $name at ($x, $y) is off the site and row grid"
  }
  lappend macros $inst
}

# OVERLAPS
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros: [$first getName] overlaps [$second getName]"
    }
  }
}

if {$failures} {
  puts "ci_macros: $failures failures"
  exit 1
}
puts "ok   macros: [llength $macros] placed, fixed, inside the core and apart"
exit 0
