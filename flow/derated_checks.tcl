# ===========================================================================
# derated_checks.tcl : OCV derates in a timing model's check arcs
# ===========================================================================

# write_timing_model leaves set_timing_derate out, so the setup and hold
# arcs of the inputs miss the block's own OCV on the data path and on the
# tree behind the clock pin (the channel's rd_data[480] at SS: about 19 ps).
# The level above derates the model's delay arcs but not its checks, so
# each check arc is moved by its pin's slack difference with and without
# the derates. The derates are removed from the session on the way.

proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

proc derate_check_arcs {library_file} {
  set derated [input_slacks]
  unset_timing_derate
  set plain [input_slacks]

  set slack_index {setup_rising,rise 0 setup_rising,fall 1 hold_rising,rise 2 hold_rising,fall 3}
  set library [open $library_file]
  set lines [split [read -nonewline $library] "\n"]
  close $library

  set pin  ""
  set arc  ""
  set edge ""
  set moved 0
  set largest 0.0
  set patched {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc ""
    }
    regexp {timing_type\s*:\s*(\w+)\s*;} $line -> arc
    regexp {^\s*(rise|fall)_constraint} $line -> edge
    if {$edge ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
      if {[dict exists $slack_index $arc,$edge] && [dict exists $derated $pin]} {
        set index   [dict get $slack_index $arc,$edge]
        set with    [lindex [dict get $derated $pin] $index]
        set without [lindex [dict get $plain $pin] $index]
        if {![string is double -strict $with] || ![string is double -strict $without] ||
            abs($with) > 1e9 || abs($without) > 1e9} {
          error "derated_checks: $pin has no finite $arc slack for its $edge arc"
        }
        set delta [expr {$without - $with}]
        set numbers [join [lmap value [split $numbers ","] {
          format %.5f [expr {[string trim $value] + $delta}]
        }] ", "]
        set line "$head$numbers$tail"
        incr moved
        set largest [expr {max($largest, abs($delta))}]
      }
      set edge ""
    }
    lappend patched $line
  }

  set library [open $library_file w]
  puts $library [join $patched "\n"]
  close $library
  puts "derated_checks: $moved check arcs of $library_file moved, at most [format %.1f $largest] ps"
  if {$moved == 0} {
    error "derated_checks: no check arc of $library_file was found"
  }
}
