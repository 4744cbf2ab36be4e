# SS LIBRARIES
# The platform list WC_NLDM_LIB_FILES for ASAP7_USE_VT = LVT RVT SLVT, unless
# the flow environment passes its own. The caller defines fail.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir $flow_home/platforms/asap7

if {[info exists ::env(WC_NLDM_LIB_FILES)]} {
  set libraries $::env(WC_NLDM_LIB_FILES)
} else {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
      lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
  }
}

foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  if {[catch {read_liberty $library} message]} {
    fail "read_liberty: $message"
  }
}
