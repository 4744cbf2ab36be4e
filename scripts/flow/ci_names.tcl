source [file join [file dirname [info script]] ci_session.tcl]

utl::teeStringBegin
read_sdc $::env(CI_SDC)
set log [utl::teeStringEnd]

set misses [regexp -all -inline -line {^.*\mnot found\.$} $log]
if {[llength $misses]} {
  puts "FAIL $::env(CI_SDC): [llength $misses] names match nothing"
  exit 1
}
puts "ok   $::env(CI_SDC): every name matches"
exit 0
