read_db $::env(ODB)
set block [ord::get_db_block]
set corner [[$block getCoreArea] ll]
set moved 0

# Every path into and out of the stage gets a wire across the core.
foreach inst [$block getInsts] {
  if {[string match "$::env(PREFIX)*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setLocation [lindex $corner 0] [lindex $corner 1]
    incr moved
  }
}

puts "moved $moved registers to $corner"
if {$moved == 0} {
  exit 1
}
write_db $::env(OUT)
