# ===========================================================================
# partition_delay.tcl : partition pin slack with or without delay buffers
# ===========================================================================

source [file dirname [info script]]/../../flow/common.tcl

# Delay buffers of the partitions named in PROBE_UNDELAY go first, and each
# clock pin goes back onto the trunk net that drove its buffer. No wire
# moves, so those trunk nets keep the SPEF's parasitics up to the buffer.
set ::clock_tree_built 1
set block [ord::get_db_block]
foreach n [expr {[info exists ::env(PROBE_UNDELAY)] ? $::env(PROBE_UNDELAY) : ""}] {
  set buffer [$block findInst clk_u_channel_${n}_delay_1]
  if {$buffer eq "NULL"} { error "partition_delay: u_channel_$n has no delay buffer" }
  set upstream [[$buffer findITerm A] getNet]
  set between  [[$buffer findITerm Y] getNet]
  set input    [[$block findInst u_channel_$n] findITerm clk]
  $input disconnect
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $between
  $input connect $upstream
  puts "partition_delay: u_channel_$n/clk on [$upstream getName]"
}

read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(PROBE_SPEF_SS)
read_spef -corner ff $::env(PROBE_SPEF_FF)

# Worst slack at each partition's pins
puts [format "%-12s %9s %9s %9s %9s" partition setup_in setup_out hold_in hold_out]
foreach n {0 1 2 3 4 5 6 7} {
  set inputs  [get_pins u_channel_$n/* -filter "direction == input"]
  set outputs [get_pins u_channel_$n/* -filter "direction == output"]
  set row {}
  foreach {side pins scene kind} [list to $inputs ss max from $outputs ss max to $inputs ff min from $outputs ff min] {
    set paths [find_timing_paths -$side $pins -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "partition_delay: no timed path $side u_channel_$n" }
    lappend row [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts [format "%-12s %9s %9s %9s %9s" u_channel_$n {*}$row]
}
