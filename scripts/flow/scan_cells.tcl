# LIBERTY FLOPS
# Reads the flops of the Liberty files and returns {cell {next_state outputs}}
# for every positive-edge flop on CLK without clear or preset.
proc liberty_flops {files} {
  set flops {}
  foreach file $files {
    if {[string match *.gz $file]} {
      set channel [open "|gzip -dc $file"]
    } else {
      set channel [open $file]
    }
    set text [read $channel]
    close $channel

    set starts {}
    foreach match [regexp -all -indices -inline {\n\s*cell\s*\(} $text] {
      lappend starts [lindex $match 1]
    }
    lappend starts [string length $text]

    foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
      set body [string range $text $start $end]
      if {![regexp {^\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $body -> name]} continue
      if {![regexp {\n\s*ff\s*\([^)]*\)\s*\{([^\}]*)\}} $body -> ff]} continue
      if {![regexp {clocked_on\s*:\s*"CLK"} $ff]} continue
      if {[regexp {clear|preset} $ff]} continue
      regexp {next_state\s*:\s*"([^"]*)"} $ff -> state
      set outputs {}
      foreach {match pin} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?direction\s*:\s*output} $body] {
        lappend outputs $pin
      }
      dict set flops $name [list $state $outputs]
    }
  }
  return $flops
}

# Evaluates a Liberty expression such as (!D * !SE) + (SE * !SI)
proc liberty_eval {expression values} {
  set tcl_expression [string map {* && + ||} $expression]
  dict for {pin value} $values {
    regsub -all "\\m$pin\\M" $tcl_expression $value tcl_expression
  }
  return [expr $tcl_expression]
}

# SCAN TWINS
# Maps each plain flop to the scan flop that behaves like it with SE low and
# loads SI through the same polarity with SE high. The twin keeps the drive
# and the Vt where the library has them, else it takes drive 1.
proc scan_twins {files} {
  set flops [liberty_flops $files]
  set plain {}
  set scan {}
  dict for {name info} $flops {
    lassign $info state outputs
    if {[regexp {\mSE\M} $state] && [regexp {\mSI\M} $state]} {
      dict set scan $name $info
    } elseif {$state ne ""} {
      dict set plain $name $info
    }
  }

  set twins {}
  dict for {name info} $plain {
    lassign $info state outputs
    regexp {x(\d+)_(\w+)$} $name -> drive vt
    set best ""
    dict for {candidate candidate_info} $scan {
      lassign $candidate_info scan_state scan_outputs
      if {$scan_outputs ne $outputs} continue
      if {![string match *_$vt $candidate]} continue
      set same 1
      foreach data {0 1} other {1 0} {
        set reference [liberty_eval $state [dict create D $data]]
        if {[liberty_eval $scan_state [dict create D $data SI $other SE 0]] != $reference} { set same 0 }
        if {[liberty_eval $scan_state [dict create D $other SI $data SE 1]] != $reference} { set same 0 }
      }
      if {!$same} continue
      regexp {x(\d+)_} $candidate -> candidate_drive
      if {$best eq "" || $candidate_drive == $drive || ($best_drive != $drive && $candidate_drive < $best_drive)} {
        set best $candidate
        set best_drive $candidate_drive
      }
    }
    dict set twins $name $best
  }
  return $twins
}

# Liberty files of the session's slow corner, or of its only corner
proc scan_liberty_files {} {
  if {[info exists ::env(SLOW_LIB_FILES)]} {
    return $::env(SLOW_LIB_FILES)
  }
  return $::env(LIB_FILES)
}
