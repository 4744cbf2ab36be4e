proc output_net {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "no instance $name"
    exit 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Names hold escaped brackets, which list commands would strip.
set names [regexp -all -inline {\S+} $::env(COPIES)]
set target [output_net $block [lindex $names 0]]
set moved 0

# The other copies hand their loads to the first, as if synthesis had merged them.
foreach name [lrange $names 1 end] {
  set net [output_net $block $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}

puts "moved $moved loads onto [$target getName]"
write_db $::env(OUT)
