# Usage: CORNER=slow|fast ODB=... SDC=... [SPEF=... | GUIDES=...] openroad -exit -no_init scripts/flow/clock_spread.tcl
# Without SPEF or GUIDES the wires are placement estimates, with M5 clock wires
# as in the tile's tree hook.

# DESIGN
set corner $::env(CORNER)
set flavor [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The fast SIMPLE_RVT set has a second, later file, which the flow does not read.
    foreach file [lsearch -all -inline -not [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${flavor}_nldm_*] *250407*] {
      read_liberty $file
    }
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires extracted
} elseif {[info exists ::env(GUIDES)]} {
  read_guides $::env(GUIDES)
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  set wires "placement wires"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_split.tcl
source [file dirname [info script]]/clock_balance.tcl

# ARRIVALS
# Midway between the early and the late arrival, as the flat clock check
# takes them. A register belongs to the innermost clock gate on its path.
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set port_cells [port_registers]
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [midway $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set gate ungated
  foreach name [clock_path $pin] {
    if {[string match */u_icg $name]} {
      set gate [regsub -all {\\?\[[0-9]+\\?\]} [regsub {^u_pe[0-9]} [regsub {/u_icg$} $name ""] u_pe*] {[*]}]
      break
    }
  }
  dict lappend groups all $time
  dict lappend groups [expr {[dict exists $port_cells $cell] ? "port registers" : "other registers"}] $time
  if {[string match {u_switch/g_input*} $cell]} {
    dict lappend groups "link inputs" $time
  }
  dict lappend groups "gate $gate" $time
}

# REPORT
puts "clock spread at $flavor ($wires)"
puts [format "%-48s %6s %8s %8s %8s %8s" group flops mean_ps min_ps max_ps spread_ps]
foreach name [lsort [dict keys $groups]] {
  set values [dict get $groups $name]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%-48s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $mean $low $high [expr {$high - $low}]]
}
