# ===========================================================================
# top_global_route.tcl : global routing, clock balance and repair of the top
# ===========================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/top_budgets.tcl

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# ---------------------------------------------------------------------------
# Wire figures of the routed top
# ---------------------------------------------------------------------------

# The kit's layer figures, fitted on small blocks, read the top's long
# nets far too fast: run T11 passed this stage at -104.4 ps and its first
# extraction read -307.0 ps on the same long nets, which fill M6. These
# are the figures of a least-squares fit of T11's extracted resistance and
# capacitance on each routed net's wire length per layer (9,049 signal
# nets with 20 um of wire or more; top flow 8, section 4.5). M3 keeps the
# kit's resistance and M5 the kit's raised as M4's, since their fitted
# figures take in the vias of short segments. The clock's trunk and groups, with
# their own rules, are read with the same figures, which overstates them.
set_layer_rc -layer M2 -resistance 0.0325 -capacitance 0.154
set_layer_rc -layer M3 -resistance 0.0363 -capacitance 0.179
set_layer_rc -layer M4 -resistance 0.0247 -capacitance 0.2225
set_layer_rc -layer M5 -resistance 0.0232 -capacitance 0.224
set_layer_rc -layer M6 -resistance 0.0142 -capacitance 0.265
set_layer_rc -layer M7 -resistance 0.0133 -capacitance 0.134
set_propagated_clock [all_clocks]

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock trunk rule and layers
# ---------------------------------------------------------------------------

# The trunk was balanced on M6 and M7 wire. Left to the default rule, the
# router put up to 110 um of a trunk net on M4 and M2 (top flow 4), which
# clocked the west partitions and their groups 60 ps later than the east
# ones once routed. A wider wire and double spacing on M6 and M7 cut the
# trunk's resistance there, and the balance below is made on the route
# itself. M5 keeps double spacing at the single width: the trunk only
# drops through it to its buffers, and with the double width there the
# detailed routing of run T10 ended with 120 Rect Only violations on M5,
# all on trunk nets (top flow 7).
#
# The kit's deck forbids an even multiple of the minimum width on these
# layers: run T14's sign-off found 38 markers of M6.W.3 ("M6 vertical
# width may not be an even integer multiple of its minimum width") on
# the trunk at x = 483.7 to 484.0 um, y = 20.43 um, in the fifth of the
# die that its deck ran on (top flow 11). The trunk therefore takes three
# times the width, which cuts its resistance there to a third. The LEF's
# spacing table asks 72 nm beside any M6 or M7 wire wider than 33 nm,
# more than the double spacing's 64 nm, and the same sign-off run found
# one M6 spacing violation between the trunk and rd_data[68] at
# (557.587, 20.648) um; the trunk therefore keeps three times the
# spacing (96 nm) on M6 and M7.
create_ndr -name clk_trunk_3w3s -spacing {M5 *2 M6:M7 *3} -width {M6:M7 *3}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_*_delay_*_net [$net getName]]} {
    assign_ndr -ndr clk_trunk_3w3s -net [$net getName]
  }
}
# The clock layers start at M4, so that the long signal nets routed on
# them below (M4 and M6 horizontally) fit the strip: on M5 to M7 alone,
# with M6 the only horizontal layer, the nets over 60 um took more than
# 13 extra passes and had not converged (top flow 7).
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# With 0.45, 0.35 and 0.25 on M2 to M4 the router was still removing
# overflow after 27 extra passes. The grid of the 2.0% drop takes a
# quarter to a third of M5 to M7, and with the kit's 0.25 on every layer
# the router had not removed its overflow after 50 passes (run T8), where
# 0.15 needed 8.
set_global_routing_layer_adjustment M2-$top_layer 0.15

# The closing route of top flow 6 left 2 overflow on M6 after 100 passes.
set_global_routing_layer_adjustment M6 0.10

# ---------------------------------------------------------------------------
# Long nets on M4 to M7
# ---------------------------------------------------------------------------

# The strip's long horizontal nets (side buses, descriptor words, status
# back to the register file) were routed on M2 in about 120 um repeater
# hops, at 46 ohm/um against 12 ohm/um on M6, even with the most critical
# third of the nets routed by resistance: a hop of the side bus to
# u_channel_0 took about 200 ps at SS and the path read -204.2 ps (top
# flow 7). The router has no layer range for a single signal net, but it
# routes every net of the clock type without a register clock pin within
# the clock layers (M4 to M7). Each signal net whose pins span more than
# long_net_span um is therefore given the clock type for the routing
# passes alone and its own type back right after them, so that timing,
# repair and the written database see it as the signal it is.
set long_net_span 60.0
proc mark_long_nets {} {
  set block [ord::get_db_block]
  set span [expr {round($::long_net_span * [$block getDbUnitsPerMicron])}]
  set marked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    # A net with a partition pin keeps the signal layers: one such net of
    # the descriptor bus, on the clock layers, stopped the router on
    # GRT-0183 (heap underflow in its 3D maze routing, top flow 7).
    set on_partition 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set on_partition 1; break }
    }
    if {$on_partition || [dict exists $::plain_nets [$net getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] > $span || [$box dy] > $span} {
      $net setSigType CLOCK
      lappend marked $net
    }
  }
  puts "grt: [llength $marked] signal nets over $::long_net_span um routed on the clock layers"
  return $marked
}
proc unmark_long_nets {marked} {
  foreach net $marked { $net setSigType SIGNAL }
}

# The router can still stop on GRT-0183 on a marked net with standard
# cells alone: in run T13 a three-pin stub net stopped the first route in
# its 35th extra pass. Such a net keeps the signal layers from then on,
# and the route starts again, at most four times in all.
set plain_nets [dict create]
proc route_long_nets {log args} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set long_nets [mark_long_nets]
    utl::teeFileBegin $log
    set failed [catch {global_route {*}$args} message]
    utl::teeFileEnd
    unmark_long_nets $long_nets
    if {!$failed} return
    set text [read [set handle [open $log]]]
    close $handle
    if {[regexp {GRT-0183\] Net (\S+): heap underflow} $text - name]} {
      dict set ::plain_nets $name 1
      puts "grt: route attempt $attempt stopped on GRT-0183 at $name, which keeps the signal layers from now on"
      continue
    }
    # GRT-0171 and GRT-0172 name a routing grid cell and no net: on trial
    # TT16 the second attempt stopped on
    #   [ERROR GRT-0172] Invalid index for position (1002, 56).
    # and the third on GRT-0171 at (997, 57).
    # Every marked net whose pins' box holds that cell keeps the signal
    # layers from then on.
    if {[regexp {GRT-017[12]\] Invalid index for position \((\d+), (\d+)\)} $text - gx gy]} {
      set block [ord::get_db_block]
      set grid [$block getGCellGrid]
      set xs [$grid getGridX]
      set ys [$grid getGridY]
      set x [lindex $xs $gx]
      set y [lindex $ys $gy]
      if {$x eq "" || $y eq ""} { error $message }
      set found 0
      foreach net $long_nets {
        set box [$net getTermBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict set ::plain_nets [$net getName] 1
          incr found
        }
      }
      if {!$found} { error $message }
      puts "grt: route attempt $attempt stopped on GRT-0171 or GRT-0172 at grid cell ($gx, $gy), $found marked nets over it keep the signal layers from now on"
      continue
    }
    error $message
  }
  error "top_global_route: the route still stopped after 4 attempts"
}

# ---------------------------------------------------------------------------
# Detoured nets
# ---------------------------------------------------------------------------

# Where the strip's centre is full, the router takes a marked net around
# it on the clock layers: on the delivery-target RTL (top flow 9, trials
# R2 and R2b) the nets whose route exceeded three times their pin box's
# half perimeter plus 100 um grew from 7 after the first route and 14
# after the closing route to 33 after the three sizing rounds, the worst
# 629 um of route for a 92 um net, and one of them put 786 ps on the
# stage's worst path. After each route below, such nets are routed again
# in an incremental window of their own as plain signal nets, so that
# the router may take M2 and M3 across the crowded stretch. The router
# reroutes in a window only the nets it sees change, so each net is
# rebuilt under its own name with the same pins. Nets with a port or a
# dont_touch flag are left as they are.
set detour_factor 3.0
set detour_extra_um 100.0
proc net_route_um {net} {
  set total 0
  foreach length [grt::route_layer_lengths $net] { set total [expr {$total + $length}] }
  return [ord::dbu_to_microns $total]
}
proc detoured_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    set hpwl [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set route [net_route_um $net]
    if {$route > $::detour_factor * $hpwl + $::detour_extra_um} {
      lappend found [list $net $route $hpwl]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}
proc describe_detours {found} {
  if {![llength $found]} { return "0 nets" }
  lassign [lindex $found 0] net route hpwl
  return [format "%d nets, worst %s with %.0f um of route for %.0f um of pin box" \
    [llength $found] [$net getName] $route $hpwl]
}
proc reroute_detours {label} {
  set found [detoured_nets]
  set line "$label: [describe_detours $found]"
  set rebuilt 0
  if {[llength $found]} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach entry $found {
      set net [lindex $entry 0]
      if {[$net isDoNotTouch] || [llength [$net getBTerms]]} continue
      set name [$net getName]
      set iterms [$net getITerms]
      foreach iterm $iterms { $iterm disconnect }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      foreach iterm $iterms { $iterm connect $net }
      incr rebuilt
    }
    global_route -end_incremental -allow_congestion -resistance_aware
    append line "; $rebuilt routed again as signal nets: [describe_detours [detoured_nets]] left"
  }
  puts "grt: $line"
  set file [open $::reports/grt_detours.rpt a]
  puts $file $line
  close $file
}
file delete $reports/grt_detours.rpt

# ---------------------------------------------------------------------------
# Stubs at the partition inputs of long nets
# ---------------------------------------------------------------------------

# A net with a partition pin keeps the signal layers (above), and the
# router put such hops of the side bus and the descriptor bus on M2 at 46
# ohm/um: the side bus into u_channel_0 read -123.7 ps at SS in run T10.
# Each partition input on a net over long_net_span um is given a buffer
# of its own in the top row below its pin, under the routing band that
# the grid stage keeps free of rows, so that the long net itself has no
# partition pin and reaches the clock layers, and only the short stub
# keeps the signal layers. On T10's tree this took global routing TNS at
# SS from -29,028.5 to -4,340.1 ps (top flow 7, trial S1).
proc partition_stubs {} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block strip_halo]
  if {$property eq "NULL"} { error "top_global_route: the database holds no strip_halo" }
  set halo [ord::dbu_to_microns [$property getValue]]
  set span [expr {round($::long_net_span * [$block getDbUnitsPerMicron])}]
  set count 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] <= $span && [$box dy] <= $span} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} { lappend pins $iterm }
    }
    if {[llength $pins]} { lappend nets [list $net $pins] }
  }
  foreach entry $nets {
    lassign $entry net pins
    foreach iterm $pins {
      set inst [$iterm getInst]
      set pin_box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $halo - 0.5}]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [get_pins $name] \
        -location [list $x $y] -buffer_name partition_stub_$count -net_name partition_stub_${count}_net
      incr count
    }
  }
  puts "grt: $count partition inputs on long nets given a stub buffer"
  detailed_placement
  global_connect
}
partition_stubs

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Overflow is allowed here only so that its map is written. The stage
# fails on it below.
# The descriptor and read data buses cross up to 500 um of the die to the
# east and west partitions. Without layer assignment by resistance they
# read 1.3 ns slews and -484.1 ps at SS on routing parasitics after repair
# (top flow 6), so the router puts the most critical nets on the layers of
# least resistance. With the most critical tenth, setup read -186.2 ps
# and TNS -63,343 ps at SS after repair, most of it in the tracker's ID
# table; with the most critical third, TNS was -14,643 ps (top flow 7).
pin_access
route_long_nets $reports/grt_first_route.rpt -verbose -allow_congestion -resistance_aware \
  -critical_nets_percentage 30 -congestion_report_file $reports/grt_congestion_markers.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Clock balance on routed clock wires
# ---------------------------------------------------------------------------

partition_latency
collect_keys
set incremental_route {
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_clock.rpt
  estimate_parasitics -global_routing
}
balance_clock {global_route -start_incremental} $incremental_route 4 $reports/grt_balance.rpt

# ---------------------------------------------------------------------------
# Repair on global routing parasitics
# ---------------------------------------------------------------------------

# The resizer routes every net it changes at once when it times on global
# routing parasitics, and each such route scanned the whole die's
# congestion map: repair_design had not passed its first group of nets
# after 20 minutes. Repair on the placement estimate alone missed the
# long nets of the descriptor and read data buses by up to 732.8 ps on
# routing parasitics (top flow 6). The routing estimate is therefore
# written out and read back over a placement estimate, so that the
# resizer times every net it leaves alone on its route and estimates the
# nets it changes, and one incremental routing window routes them all.
# Routed slews came out up to 10% above the estimate on the partition, so
# repair keeps a margin on slew and capacitance.
estimate_parasitics -global_routing -spef_file $out/5_1_grt_estimate.spef
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_1_grt_estimate_$corner.spef
}
lite_latency_alone [list ss $out/5_1_grt_estimate_ss.spef ff $out/5_1_grt_estimate_ff.spef]
use_lite_latency ss
# The scan enable's nets reached 365 ps against the 320 ps slew limit on
# run T13's first extraction (16 pins); the functional hold on scan_en
# is lifted while repair runs, as at detailed placement, so that they
# are repaired on their routes too.
global_route -start_incremental
source [file dirname [info script]]/top_fanout.tcl
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]

# Setup and hold repair are bounded in passes, because the top's setup
# repair at this stage had not finished its first pass over 2,595
# endpoints after 17 minutes when the tree was 150 ps off (top flow 3).
# What is left goes to the ECO stage on the routed database.
read_port_budgets $read_port_reserve
repair_timing -setup \
  -setup_margin   $::env(FLOW_SETUP_MARGIN) \
  -repair_tns     30 \
  -max_passes     3 \
  -max_iterations 200 \
  -skip_buffer_removal
read_port_budgets 0
use_lite_latency ff
repair_timing -hold \
  -setup_margin $::env(FLOW_SETUP_MARGIN) \
  -hold_margin  $::env(FLOW_HOLD_MARGIN) \
  -max_passes   3
use_lite_latency none
global_connect
detailed_placement
global_route -end_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Wide wires on the read side bus and the core reset
# ---------------------------------------------------------------------------

# The side bus (rd_valid, rd_slot, rd_meta, rd_err) runs from the lookup at
# the strip's centre to partitions up to 560 um away, in M6 hops of about
# 110 um that took 70 to 107 ps each at SS on run T14's extraction; of a
# hop's 28.9 fF, 23.7 fF was coupling. Timed again with the hops of
# rd_valid into u_channel_7 at a third of their resistance and 0.6 of
# their coupling, that path went from -160.2 to +12.8 ps. Its hop nets,
# and those of the core reset, which crosses 1,100 um to u_channel_7
# (-79.5 ps on run T15's global routing), therefore take three times the
# width and spacing on M6 and M7. Chosen by slack instead, 300 nets left
# 106 nets detoured and 150 still crowded the strip (top flow 12), so the
# rule goes to these 74 or so alone. The routing estimate does not know
# the rule, so the stage's own figures do not show the gain.
create_ndr -name sig_3w3s -spacing {M6:M7 *3} -width {M6:M7 *3}
proc side_bus_nets {} {
  set block [ord::get_db_block]
  set span [expr {round($::long_net_span * [$block getDbUnitsPerMicron])}]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdma_channel"} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^(rd_(valid|meta|err|slot\[\d+\])|rst_n)$} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set box [$net getTermBBox]
        if {[$box dx] > $span || [$box dy] > $span} { dict set found [$net getName] $net }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  # The logic reset's copies, from their flops through the repeaters to
  # the loads. Merged into one flop about 200 um from the west end, the
  # logic reset reached the request hops of partitions 6 and 7 through
  # eight repeaters, -93.7 ps at run T16's global routing (top flow 13).
  foreach root {logic_rst_n_reg tracker_rst_n_reg deliver_rst_n_reg hop_east_rst_n_reg} {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} { error "top_global_route: reset flop $root not found" }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} { set output [$inst findITerm Q] }
    if {$output eq "NULL"} { error "top_global_route: reset flop $root has no output pin" }
    set queue [list [$output getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set box [$net getTermBBox]
      if {[$box dx] > $span || [$box dy] > $span} { dict set found [$net getName] $net }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} { lappend queue [[$load findITerm Y] getNet] }
      }
    }
  }
  return [dict values $found]
}
set wide_rule [$block findNonDefaultRule sig_3w3s]
set side_nets [side_bus_nets]
foreach net $side_nets { $net setNonDefaultRule $wide_rule }
puts "grt: [llength $side_nets] side-bus, core reset and logic reset nets given the wide rule on M6 and M7"

# The incremental window routed the nets that repair made or changed with
# the signal layers, marked or not: on trial S1 of top flow 7 the
# repeater hops of the descriptor bus and of channel_enable that repair
# had rebuffered ran 100 to 215 um on M2, beside hops of the same nets on
# M6. The closing route is therefore a whole one, with every long net of
# the repaired netlist marked and the most critical third of the nets
# routed by resistance, as in the first route. Pin access is found again
# for the cells that legalization moved. On T10's tree with stubs, this
# took the stage's setup at SS from -202.0 to -16.3 ps and its TNS from
# -4,340.1 to -729.0 ps (top flow 8, trial R1).
proc closing_route {label} {
  pin_access
  route_long_nets $::reports/grt_overflow.rpt -verbose -allow_congestion -resistance_aware \
    -critical_nets_percentage 30 -congestion_iterations 100 \
    -congestion_report_file $::reports/grt_congestion_timing.rpt
  reroute_detours $label
}
closing_route "closing route"

# ---------------------------------------------------------------------------
# Sizing on the closing route
# ---------------------------------------------------------------------------

# The closing route gives the critical nets of its own moment the upper
# layers, and paths that repair had left with margin came out short: the
# read tracker's ID table read -104.4 ps in run T11 on the same cells
# that read +1.5 ps on trial R1's route. Rounds of setup repair by
# sizing and threshold voltage alone (no new nets) follow, each on the
# route as it stands; on T11's database three of them took -92.3 ps to
# -18.5 ps and TNS from -29,178 to -33 ps (top flow 8, trial P2).
#
# Each round ends with a whole route, as the closing route above, and not
# with an incremental one. The incremental routes that ended the rounds
# took one net of the slot lookup around the ID table in about 650 um of
# route for a pin box under 90 um, which no later route of that net in a
# window of its own undid: on run T15 in the third round (net20855, 636 um
# for 66 um; setup -124.1 to -731.2 ps) and on trial TW3 in the first
# (net18840, 654 um for 86 um; setup -667.5 ps), while the whole closing
# routes of T15 with the side-bus rule, TW1, TW2 and TW3 left no net
# detoured (top flow 12).
#
# The rounds size to a margin of their own. On run T16 the first
# extraction read the same classes of paths 60 to 80 ps below this
# stage's estimate (-172.0 against -93.7 ps, top flow 14), and the ECO
# stage's threshold voltage swaps alone then gained about 80 ps, so the
# rounds take such swaps and sizes here, where no wire moves for them.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing -spef_file $out/5_1_grt_sizing.spef
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out/5_1_grt_sizing_$corner.spef
  }
  use_lite_latency ss
  read_port_budgets $read_port_reserve
  repair_timing -setup \
    -setup_margin   $::env(FLOW_SIZING_MARGIN) \
    -repair_tns     100 \
    -max_passes     3 \
    -skip_buffering \
    -skip_buffer_removal \
    -skip_gate_cloning
  read_port_budgets 0
  use_lite_latency none
  detailed_placement
  closing_route "sizing round $round"
  estimate_parasitics -global_routing
  puts [format "grt: sizing round %d, setup %.1f ps at SS, TNS %.1f ps" $round \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max]]
}
file delete {*}[glob -nocomplain $out/5_1_grt_sizing*.spef]

check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
write_clock_balance $reports/grt_clock.rpt [clock_ranges] [clock_ranges]
set report_stage grt
report_with_lite_latency [file dirname [info script]]/report.tcl
report_check_types -max_slew -max_capacitance -violators > $reports/grt_electrical.rpt
report_clock_skew -scenes ss > $reports/grt_skew.rpt

# ---------------------------------------------------------------------------
# Overflow
# ---------------------------------------------------------------------------

# A database with overflow is kept under its own name for the map, and
# detailed routing never starts from it.
set overflow ""
foreach line [split [exec cat $reports/grt_overflow.rpt] \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line - total]} { set overflow $total }
}
if {$overflow eq ""} { error "top_global_route: no total overflow line in $reports/grt_overflow.rpt" }
puts "grt: total overflow $overflow"
if {$overflow > 0} {
  write_db $out/5_1_grt_overflow.odb
  error "top_global_route: $overflow overflow after global routing, see $out/5_1_grt_overflow.odb"
}

write_db $out/5_1_grt.odb
