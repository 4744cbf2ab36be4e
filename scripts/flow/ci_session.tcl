# LIBRARIES AND DATABASE
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach file [expr {[info exists ::env(CI_LIBS)] ? $::env(CI_LIBS) : {}}] {
  read_liberty $file
}
if {![file exists $::env(CI_DB)]} {
  puts "FAIL cannot run: $::env(CI_DB) is missing"
  exit 1
}
read_db $::env(CI_DB)

# The committed modes are judged as sign-off reads them, with the test pins
# held by case analysis rather than left free as in the layout flow.
unset -nocomplain ::env(TEST_PINS_FREE)
