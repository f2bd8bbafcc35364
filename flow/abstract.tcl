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

source [file dirname [info script]]/derated_checks.tcl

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

# The model leaves the derates out of its check arcs, so they are added.
derate_check_arcs $abstract_dir/$view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$name.lef
}
