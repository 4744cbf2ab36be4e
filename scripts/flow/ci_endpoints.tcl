source [file join [file dirname [info script]] ci_session.tcl]

read_sdc $::env(CI_SDC)
utl::teeStringBegin
set clean [check_setup -verbose -unconstrained_endpoints]
set log [utl::teeStringEnd]

# check_setup returns 1 when it finds nothing
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $log -> count
if {!$clean || $count} {
  puts "FAIL $::env(CI_SDC): $count unconstrained endpoints"
  exit 1
}
puts "ok   $::env(CI_SDC): every endpoint constrained"
exit 0
