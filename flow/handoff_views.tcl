# ===========================================================================
# handoff_views.tcl : top-level LEF abstract and timing model
# ===========================================================================

source [file dirname [info script]]/handoff_corner.tcl
source [file dirname [info script]]/derated_checks.tcl

set views $::env(HANDOFF_OUT)
file mkdir $views

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# set_driving_cell is skipped, because write_timing_model folds the clock
# port's driver into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set name [[ord::get_db_block] getName]
set view ${name}_[string tolower $corner]
write_timing_model -library_name $view $views/$view.lib
derate_check_arcs $views/$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
puts "handoff views: wrote $views/$view.lib"
