# The caller defines fail, corner (slow or fast) and out_dir.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir $flow_home/platforms/asap7

# LIBRARIES
# The platform list for ASAP7_USE_VT = LVT RVT SLVT, unless the flow
# environment passes its own.
set corner_tag [dict get {slow SS fast FF} $corner]
set list_name [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {[info exists ::env($list_name)]} {
  set libraries $::env($list_name)
} else {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner_tag] $group]
    }
  }
}
# Both corners read the SRAMs' typical view, the only one there is.
lappend libraries $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib

foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
}

# LIBERTY
# A clock gate held open by test_mode passes no rising edge in OpenSTA, because
# the condition on its falling arc disables the default arc, and every gated
# register would go untimed in shift mode. The condition is removed in a copy.
set mended 0
foreach library $libraries {
  if {[file extension $library] ne ".gz"} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count > 0} {
      file mkdir $out_dir/liberty
      set copy $out_dir/liberty/[file tail $library]
      set handle [open $copy.[pid] w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $copy.[pid] $copy
      set library $copy
      incr mended $count
    }
  }
  if {[catch {read_liberty $library} message]} {
    fail "read_liberty $library: $message"
  }
}
if {$mended == 0} {
  fail "no clock gate arc to mend in [llength $libraries] Liberty files"
}
