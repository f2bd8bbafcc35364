# ===========================================================================
# abstract.tcl : channel partition LEF and timing view at one corner
# ===========================================================================

# A view is written in a session that holds only its own corner. With
# both loaded, the fast view takes the slow clock-to-output and hides
# hold at the top, so this script does not use common.tcl.

# Results repeat exactly only at a fixed thread count
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

set corner       $::env(FLOW_CORNER)
set abstract_dir $::env(FLOW_OUT)
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $abstract_dir

# ---------------------------------------------------------------------------
# Design and Liberty
# ---------------------------------------------------------------------------

read_db $::env(FLOW_INPUT)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# set_driving_cell is skipped while the partition SDC is read, because
# write_timing_model folds the clock port's driver into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# ---------------------------------------------------------------------------
# Parasitics and clock
# ---------------------------------------------------------------------------

# A routed database comes with its extracted parasitics at each corner,
# written beside it by the final stage.
set spef [file rootname $::env(FLOW_INPUT)]_[string tolower $corner].spef
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} elseif {[file tail $::env(FLOW_INPUT)] eq "6_final.odb"} {
  if {![file exists $spef]} {
    error "abstract: $spef is missing for the routed database"
  }
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Once the tree is built, the views carry the latency from the clock pin
# to the flops, which the top's tree balances against.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set name [[ord::get_db_block] getName]
set view ${name}_[string tolower $corner]
write_timing_model -library_name $view $abstract_dir/$view.lib

# ---------------------------------------------------------------------------
# Derated input constraints
# ---------------------------------------------------------------------------

# write_timing_model leaves out set_timing_derate, so the setup and hold
# arcs of the inputs miss the partition's own OCV on the data path and on
# the tree behind the clock pin (rd_data[480] at SS: -54.1 ps written,
# -40.4 ps derated). The top derates the model's delay arcs but not its
# checks, so each check arc is moved by its pin's slack difference with
# and without the derates.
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

set derated [input_slacks]
unset_timing_derate
set plain [input_slacks]

set slack_index {setup_rising,rise 0 setup_rising,fall 1 hold_rising,rise 2 hold_rising,fall 3}
set library [open $abstract_dir/$view.lib]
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
      set index [dict get $slack_index $arc,$edge]
      set with    [lindex [dict get $derated $pin] $index]
      set without [lindex [dict get $plain $pin] $index]
      if {![string is double -strict $with] || ![string is double -strict $without] ||
          abs($with) > 1e9 || abs($without) > 1e9} {
        error "abstract: $pin has no finite $arc slack for its $edge arc"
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
set library [open $abstract_dir/$view.lib w]
puts $library [join $patched "\n"]
close $library
puts "abstract: $moved check arcs moved by the derates, at most [format %.1f $largest] ps"
if {$moved == 0} {
  error "abstract: no check arc of the timing model was found to derate"
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$name.lef
}
