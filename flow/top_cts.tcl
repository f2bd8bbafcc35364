# ===========================================================================
# top_cts.tcl : top clock tree balanced to partition flop arrival
# ===========================================================================

source [file dirname [info script]]/common.tcl

read_constraints $::env(FLOW_SDC)

set block   [ord::get_db_block]
set reports $out/reports
file mkdir $reports

set insertion_limit 595.0

source [file dirname [info script]]/top_clock.tcl
top_clock_wire_rc
partition_latency

# ---------------------------------------------------------------------------
# Clock sinks off the clock net
# ---------------------------------------------------------------------------

# Every sink of clk is taken off the port's net. The trunk is built by
# hand from the clk pin and the sinks are hung on its taps below.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq "tdma_channel"} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
if {[llength $partition_pins] != 8} {
  error "top_cts: found [llength $partition_pins] partition clock pins on clk, want 8"
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# A binary tree of buffers along the middle of the strip ends in one tap
# below each partition clock pin, each node at the centre of the taps
# below it. Every tap sees the same stages from the clk pin, and the
# partition pins, whose flops come latest, hang on the taps without a
# buffer of their own. Sixteen taps at equal steps and a BUFx12 under
# each pin (top flow 2) put two more stages on the way to the partitions.
set core      [$block getCoreArea]
set strip_top [$core yMax]
foreach iterm $partition_pins {
  set strip_top [expr {min($strip_top, [[[$iterm getInst] getBBox] yMin])}]
}
set row_box    [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set trunk_y    [expr {([$core yMin] + $strip_top) / 2}]

set by_x {}
foreach iterm $partition_pins {
  lappend by_x [list [lindex [$iterm getAvgXY] 1] $iterm]
}
set partition_pins [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set tap_xs [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 0}]

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A wire from a node to its child longer than 150 um gets BUFx16f
# repeaters at equal steps, so both children of a node see the same
# stages. The resizer's own repair would use BUFx2 here, at 60 to 90 ps a
# stage. BUFx16f at 150 um reached the taps 65 ps sooner than BUFx12 at
# 80 um.
set trunk_buffer  BUFx16f_ASAP7_75t_L
set repeater_span 150.0

proc link {net from_x to_x name} {
  global trunk_y repeater_span trunk_buffer
  set span [expr {abs($to_x - $from_x) / 1000.0}]
  set segments [expr {max(1, int(ceil($span / $repeater_span)))}]
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $segments}]
    set repeater [clock_buffer ${name}_$index $trunk_buffer $x $trunk_y]
    set next [clock_net ${name}_${index}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    set net $next
  }
  return $net
}

# Builds the tree over a list of {x index} taps, and returns its root.
proc trunk {points name} {
  global trunk_y tap_nets trunk_buffer
  set xs [lmap point $points {lindex $point 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set buffer [clock_buffer $name $trunk_buffer $x $trunk_y]
  set net [clock_net ${name}_net]
  [$buffer findITerm Y] connect $net
  if {[llength $points] == 1} {
    dict set tap_nets [lindex $points 0 1] $net
  } else {
    set half [expr {[llength $points] / 2}]
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] side {w e} {
      set child [trunk $part $name$side]
      set child_x [lindex [$child getLocation] 0]
      [$child findITerm A] connect [link $net $x $child_x ${name}${side}_repeater]
    }
  }
  return $buffer
}

set tap_nets [dict create]
set points {}
foreach x $tap_xs {
  lappend points [list $x [llength $points]]
}
set trunk_root [trunk $points clk_trunk_]
[$trunk_root findITerm A] connect $clock_net

# A register joins the tap nearest to it.
proc tap_of {x} {
  global tap_xs
  set best 0
  for {set tap 1} {$tap < [llength $tap_xs]} {incr tap} {
    if {abs($x - [lindex $tap_xs $tap]) < abs($x - [lindex $tap_xs $best])} { set best $tap }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Sinks on the taps
# ---------------------------------------------------------------------------

foreach iterm $partition_pins tap [lsort -integer [dict keys $tap_nets]] {
  $iterm connect [dict get $tap_nets $tap]
}

# The top's registers join the tap nearest to them, through one group
# root buffer a tap, which the tree builder then drives its local tree
# from.
#
# The registers of a cluster join one tap together, the one nearest to
# their mean position. The read tracker lies across the middle of the
# strip, where the trunk splits west and east at the clk pin, and on the
# global routing of runs T14 and TW7 its worst paths ran from a group_3
# register to a group_4 one a few micrometres away: the two clock paths
# share only the trunk's first buffer, so 5% derating on each side of
# about 530 ps of tree took about 50 ps of T14's 107.0 ps miss, and the
# clocks of TW7's worst path (-94.3 ps) differed by 131.5 ps, which the
# reconvergence credit cannot give back (top flows 11 and 14). The read
# tracker is therefore one cluster. Trials TT16 and TW8 with the cluster
# stopped in their first global route on GRT-0171, as did TW9 without it
# (top flow 14), so the cluster is not what sets the router off.
set tap_clusters {u_read_tracker}
set cluster_taps [dict create]
set cluster_median [dict create]
foreach prefix $tap_clusters {
  set sum 0.0
  set count 0
  foreach iterm $register_pins {
    if {![string match "${prefix}*" [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    set sum [expr {$sum + $x}]
    incr count
  }
  if {$count == 0} { error "top_cts: no register in the cluster $prefix" }
  dict set cluster_taps $prefix [tap_of [expr {round($sum / $count)}]]
  set xs [lsort -integer [lmap iterm $register_pins {
    if {![string match "${prefix}*" [[$iterm getInst] getName]]} continue
    lindex [$iterm getAvgXY] 1
  }]]
  dict set cluster_median $prefix [lindex $xs [expr {[llength $xs] / 2}]]
  puts "top_cts: cluster $prefix, $count registers, on tap [dict get $cluster_taps $prefix]"
}
# A cluster's registers east of its median join a second group root on
# the same tap, numbered eight above it, so that neither tree is deeper
# than the others.
proc register_tap {iterm x} {
  set name [[$iterm getInst] getName]
  dict for {prefix tap} $::cluster_taps {
    if {[string match "${prefix}*" $name]} {
      if {$x > [dict get $::cluster_median $prefix]} { return [expr {$tap + 8}] }
      return $tap
    }
  }
  return [tap_of $x]
}
set group_pins [dict create]
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] - x y
  if {[string match {ICG*} [[[$iterm getInst] getMaster] getName]]} {
    # Below a group root, the gate and its own tree clocked the lite_clk
    # registers 60 to 75 ps after the rest of their group. The gate takes
    # the tap itself, and the balance treats its tree as a key of its own.
    $iterm connect [dict get $tap_nets [tap_of $x]]
    continue
  }
  dict lappend group_pins [register_tap $iterm $x] $iterm
}
set group_roots [dict create]
set group_nets {}
dict for {tap members} $group_pins {
  set x [lindex $tap_xs [expr {$tap % 8}]]
  set root [clock_buffer clk_group_$tap BUFx12_ASAP7_75t_L $x $trunk_y]
  set net [clock_net clk_group_${tap}_net]
  [$root findITerm Y] connect $net
  [$root findITerm A] connect [dict get $tap_nets [expr {$tap % 8}]]
  foreach iterm $members { $iterm connect $net }
  dict set group_roots $tap $root
  lappend group_nets [$net getName]
}

# ---------------------------------------------------------------------------
# Local trees
# ---------------------------------------------------------------------------

# The lite_clk gate's output gets its own tree, which the tree builder
# builds only when its net is listed. Dummy loads are left out, because
# the builder picks an INVx6 for them that has no physical view (CTS-0118).
set gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*"] 0]
set gated_net [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]

clock_tree_synthesis \
  -clk_nets       [concat $group_nets [list [$gated_net getName]]] \
  -root_buf       BUFx12_ASAP7_75t_L \
  -buf_list       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load

# ---------------------------------------------------------------------------
# Balance to flop arrival
# ---------------------------------------------------------------------------

set_propagated_clock [all_clocks]
collect_keys
estimate_parasitics -placement
balance_clock {} {estimate_parasitics -placement} 8 $reports/cts_balance.rpt

# ---------------------------------------------------------------------------
# Constraints with the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------

estimate_parasitics -placement
lite_latency_alone {}
use_lite_latency ss
source [file dirname [info script]]/top_fanout.tcl
repair_design

# One tie cell drove the buffers of every constant output across the die
# and gave the routed top its worst slews (622 ps at SS, top flow 4). Each
# load gets a tie cell of its own.
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# Setup repair is bounded in iterations, so that paths that only the RTL
# can shorten do not hold the stage for long. Buffers stay: the resizer
# removed 31 placement buffers from the long nets into the partition pins
# and left u_channel_7/rd_valid on one 99.5 fF net with a 2 ns slew
# (-388.3 ps, against -63.5 ps before the repair).
source [file dirname [info script]]/top_budgets.tcl
read_port_budgets $read_port_reserve
repair_timing -setup \
  -setup_margin   $::env(FLOW_SETUP_MARGIN) \
  -repair_tns     30 \
  -max_iterations 100 \
  -skip_buffer_removal
read_port_budgets 0
use_lite_latency ff
repair_timing -hold \
  -setup_margin $::env(FLOW_SETUP_MARGIN) \
  -hold_margin  $::env(FLOW_HOLD_MARGIN)
use_lite_latency none

global_connect

# ---------------------------------------------------------------------------
# Legalization and reports
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# The trunk's buffers keep their legal places from here on, so that the
# trunk routed later is the one that the balances were made on.
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

estimate_parasitics -placement
set report_stage cts
report_with_lite_latency [file dirname [info script]]/report.tcl
report_clock_skew -scenes ss > $reports/cts_skew.rpt
report_clock_latency -scenes ss > $reports/cts_latency_ss.rpt
report_clock_latency -scenes ff > $reports/cts_latency_ff.rpt

write_db $out/4_cts.odb
