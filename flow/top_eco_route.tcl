# ===========================================================================
# top_eco_route.tcl : timing and slew repair of the routed top on extraction
# ===========================================================================

# The top's copy of the ECO stage of eco_route.tcl, with lite_clk's latency
# read one corner at a time. The channel keeps eco_route.tcl, so that its
# signed-off databases stay as they are.

source [file dirname [info script]]/common.tcl

set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# At the top, lite_clk's source latency is read one corner at a time
# (top_clock.tcl): setup is judged and repaired with the SS figures, hold
# with the FF ones.
set lite 1
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/top_budgets.tcl
proc use_lite {corner} {
  if {$::lite} { use_lite_latency $corner }
}

# ---------------------------------------------------------------------------
# State of cells and nets
# ---------------------------------------------------------------------------

# Every cell's footprint and place, and every net's pins, are kept before a
# repair, so that the nets it changes lose their wires and are routed again.
# A cell's footprint is its master without the threshold voltage flavour:
# the kit's LVT and SLVT cells of one size have the same outline and pins,
# so a swap between them keeps the cell's wires, and its nets, which may
# be long nets on the upper layers, are not routed again.
proc inst_footprint {inst} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
}
proc inst_state {inst} {
  return [list [inst_footprint $inst] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

set_global_routing_layer_adjustment M2-$top_layer 0.25

# ---------------------------------------------------------------------------
# Long nets on the clock layers
# ---------------------------------------------------------------------------

# The global routing stage routes every signal net whose pins span more
# than 60 um, and that has no partition pin, on the clock layers (M4 to
# M7) by giving it the clock type for its routing passes. The incremental
# route that closes a round reads a net's type when it routes it: on
# T11's global routing, six such nets of 102 to 146 um, on M6 and M7,
# whose drivers were moved by 5.4 um inside a window, were routed again
# wholly on M2 when left unmarked, and on M4 when marked before the
# window's end (top flow 8). The rule is the global routing stage's.
# Marked alone, the incremental route put such nets mostly on M4: of 599
# long nets whose drivers moved in one window on T11's global routing,
# 37,071 um went on M4, 24,949 um on M6 and 4,091 um on M2. With the
# route's resistance-aware option as well, 64,799 um went on M6, 1,339 um
# on M4 and none on M2, as in the stage's first route. T11's ECO round,
# routed without that option, left most of its 15,988 violations as
# shorts and keep-outs on M2 and M4.
set long_net_span 60.0
proc mark_long_nets {} {
  set block [ord::get_db_block]
  set span [expr {round($::long_net_span * [$block getDbUnitsPerMicron])}]
  set marked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set on_partition 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set on_partition 1; break }
    }
    if {$on_partition} continue
    set box [$net getTermBBox]
    if {[$box dx] > $span || [$box dy] > $span} {
      $net setSigType CLOCK
      lappend marked $net
    }
  }
  puts "eco: [llength $marked] signal nets over $::long_net_span um routed on the clock layers"
  return $marked
}
proc unmark_long_nets {marked} {
  foreach net $marked { $net setSigType SIGNAL }
}

# ---------------------------------------------------------------------------
# Extraction, repair and routing
# ---------------------------------------------------------------------------

# Routing the repaired nets moves their neighbours too: on channel flow run
# 8 one round repaired setup to +11.0 ps on the first extraction and the
# next extraction read -10.7 ps. At the top, a round's extraction, repair
# and detailed routing take most of an hour, so the stage makes one round,
# with a margin on setup, and the final stage's extraction reads what it
# leaves.
set eco_setup_margin [expr {2 * $::env(FLOW_SETUP_MARGIN)}]
# Hold is repaired on the extraction that sign-off times, so the routed
# database needs only a small margin: with the stages' 10 ps, T13's round
# found 351 endpoints below it (worst -0.9 ps) and inserted 355 hold
# buffers, whose nets are all routed again (probe E8, top flow 11).
set eco_hold_margin 2
set spef $out/5_3_eco_input.spef

# Extraction drops the router's patch wires, and a detailed route after
# it saw 528,659 violations 30% into its first pass on the channel. It
# runs in a session of its own, on the routed database.
exec env FLOW_INPUT=$::env(FLOW_INPUT) FLOW_SPEF=$spef \
  openroad -no_init -exit [file dirname [info script]]/extract.tcl \
  > $out/logs/5_3_eco_extract.log 2>@1
# The nets that the repair changes are timed on wire load models, which
# the kit does not have (EST-0027), that is without wires, until the
# final stage's extraction. A placement estimate under the extraction
# would time them, but the incremental route that closes the repair then
# stops on EST-0104 (inconsistent parasitics state; probe E6, top flow 11).
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
if {$lite} { lite_latency_alone [list ss $spef ff $spef] }

set report_stage eco_round_1
source [file dirname [info script]]/report.tcl
report_check_types -max_slew -max_capacitance -violators > $reports/eco_round_1_electrical.rpt
proc eco_state {label} {
  use_lite ss
  set setup [sta::worst_slack -max -scene ss]
  use_lite ff
  set hold  [sta::worst_slack -min -scene ff]
  use_lite ss
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
    $label $setup $hold $electrical]
  set ::eco_setup $setup
  return [expr {$setup >= 0 && $hold >= 0 && $electrical == 0}]
}
set clean [eco_state extracted]

# The routing stage's own violations, which only another detailed routing
# pass can remove (T13 left 3 shorts after its 20 passes).
set handle [open $out/logs/5_2_route.log]
set route_text [read $handle]
close $handle
if {![regexp {route: (\d+) routing violations} $route_text -> base_violations]} {
  error "top_eco_route: no violation count in the routing stage's log"
}
puts "eco: the routed database has $base_violations routing violations"

# First, threshold voltage swaps alone: an SLVT cell has the outline and
# pins of its LVT twin (the kit's two LEF views differ only in the implant
# layer), so a swap keeps every wire, and nothing is routed again for it.
# The resizer's own swap move (repair_timing -sequence vt_swap) changed no
# cell in 8 minutes on T13's database: the kit's Liberty views carry no
# threshold voltage group. Each round therefore swaps every LVT cell on
# the data path of each violating endpoint's worst path to its SLVT twin.
# Clock tree cells, the partitions and the lite clock gate keep theirs.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} { return "" }
  if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
  return $twin
}
proc swap_violating_paths {} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} continue
      set name [get_full_name $inst]
      if {[string match clk* $name] || [string match u_lite_clock_gate* $name]} continue
      dict set cells $name [get_property $inst ref_name]
    }
  }
  set swapped 0
  dict for {name master} $cells {
    set twin [slvt_twin $master]
    if {$twin eq ""} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    dict set ::slvt_swapped $name $master
    incr swapped
  }
  return $swapped
}

# A swapped cell that lies on a path missing hold at FF goes back to LVT:
# on T13's database the swaps took hold from -1.1 to -7.1 ps, and the
# hold buffers for that changed 372 cells and 744 nets (probe E7).
proc unswap_hold_paths {} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} continue
      set name [get_full_name $inst]
      if {[dict exists $::slvt_swapped $name]} { dict set cells $name [dict get $::slvt_swapped $name] }
    }
  }
  dict for {name master} $cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    dict unset ::slvt_swapped $name
  }
  return [dict size $cells]
}
set slvt_swapped [dict create]
set vt_swapped 0
if {!$clean} {
  # The router's database callback marks the nets of a swapped cell and
  # dies outside an incremental window (signal 11 in
  # GlobalRouter::addDirtyNet on T13's database), so the swaps run in one.
  # The window's end routes those nets again globally; their wires stay.
  global_route -start_incremental
  read_port_budgets $read_port_reserve
  for {set swap_round 1} {$swap_round <= 4} {incr swap_round} {
    use_lite ss
    set count [swap_violating_paths]
    incr vt_swapped $count
    puts "eco: swap round $swap_round: $count cells to SLVT"
    if {$count == 0} break
  }
  read_port_budgets 0
  for {set unswap_round 1} {$unswap_round <= 2} {incr unswap_round} {
    use_lite ff
    set count [unswap_hold_paths]
    puts "eco: hold round $unswap_round: $count cells back to LVT"
    if {$count == 0} break
  }
  use_lite none
  set vt_swapped [dict size $slvt_swapped]
  global_route -end_incremental -allow_congestion
  puts "eco: $vt_swapped cells swapped in threshold voltage, no wire changed"
  set clean [eco_state "after threshold voltage swaps"]
}
# Partition delay buffers taken out on extraction (FLOW_ECO_UNDELAY). The
# balance at global routing delayed four partitions of run T18 by one
# buffer each on wire figures that read group 3 about 80 ps late, and the
# extraction then clocked their latest flops at up to 582.6 ps against
# 536.5 ps for the top's latest (skew 98.6 ps). Timed without those
# buffers on the same extraction, setup into the partitions lost at most
# 13 ps and hold kept +25.8 ps (probe P1, top flow 16). A buffer goes while
# its partition's latest flop stays later than the top's latest; the
# trunk net that drove it is then routed again with the repair.
set undelay [expr {[info exists ::env(FLOW_ECO_UNDELAY)] && $::env(FLOW_ECO_UNDELAY)}]
proc late_partitions {} {
  global partition_keys
  partition_latency
  collect_keys
  set ranges [clock_ranges]
  set top_latest 0.0
  dict for {key range} $ranges {
    if {[string match group_* $key]} { set top_latest [expr {max($top_latest, [lindex $range 1])}] }
  }
  set late {}
  foreach key $partition_keys {
    if {[delay_buffers $key] > 0 && [lindex [dict get $ranges $key] 1] > $top_latest} { lappend late $key }
  }
  return [list $top_latest $late]
}
proc undelay_partitions {} {
  lassign [late_partitions] top_latest late
  foreach key $late {
    set before [lindex [dict get [clock_ranges] $key] 1]
    remove_delay_buffer $key
    puts [format "eco: %s delay buffer out, latest flop %.1f to %.1f ps (top's latest %.1f ps)" \
      $key $before [lindex [dict get [clock_ranges] $key] 1] $top_latest]
  }
  return [llength $late]
}
if {$undelay} {
  use_lite ss
  set late [lindex [late_partitions] 1]
  puts "eco: [llength $late] partitions clocked after the top's latest flop: $late"
  if {[llength $late]} { set clean 0 }
}

if {$clean} {
  if {$base_violations == 0} {
    puts "eco: no cell moved and no net routed again"
    write_db $out/5_3_eco.odb
    exit
  }
  write_db $out/5_3_eco_repaired.odb
  set changed {}
  set swapped 0
} else {
# Then sizing, pin swaps and hold buffers, whose nets are routed again
# (to the end of this block).
set before_insts [dict create]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_insts   [$inst getName] [inst_state $inst]
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair inside an incremental routing window, which routes again every
# net that the repair changes. The resizer rebuilds a buffered or
# unbuffered net from the global routes of the routed database, some of
# which reach only part of the net's pins (RSZ-0074 on the channel, from
# the buffering and the buffer removal moves), so setup is repaired by
# sizing, threshold voltage and pin swaps alone.
#
# Every net that this repair changes is routed again, and on T13's
# database a round that changed about 500 cells and 1,000 nets left more
# than 13,000 violations 40% into its routing's first pass (probes E2 and
# E5, top flow 11): the routing of such a round costs about as much as the
# routing stage. Setup sizing therefore runs only when the swaps leave
# setup within the limit below, where sizing can close it; a larger miss
# is bound by wires, the tree or the logic depth, and is left to the
# next stages' causes and recorded. Electrical and hold repair always run.
set sizing_limit -50.0
global_route -start_incremental
if {$undelay} { undelay_partitions }
repair_design
if {$::eco_setup >= $sizing_limit} {
  read_port_budgets $read_port_reserve
  repair_timing -setup \
    -setup_margin   $eco_setup_margin \
    -repair_tns     100 \
    -max_passes     5 \
    -skip_buffering \
    -skip_buffer_removal \
    -skip_gate_cloning
  read_port_budgets 0
} else {
  puts [format "eco: setup sizing left out, %.1f ps after the swaps is beyond %.1f ps" $::eco_setup $sizing_limit]
}
use_lite ff
repair_timing -hold \
  -setup_margin $eco_setup_margin \
  -hold_margin  $eco_hold_margin \
  -max_passes   5
use_lite none
global_connect

# Only new and resized cells move in legalization. The rest stay locked
# where they were routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of the changed cells lose their wires
set touched [dict create]
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]} {
    if {[dict get $before_masters $name] ne [[$inst getMaster] getName]} { incr swapped }
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# Scan enable nets are routed again with the repair's nets. Every
# DRT-1231 stop of this stage's detailed routing (runs T10, T14, T18 and
# T20, ECO rehearsal 4) named a flop's SE pin whose net the repair had
# left routed and whose cell it had not touched; on run T20 the second
# attempt cleared the first pin's nets and then stopped in its third pass
# on another SE pin (top flow 18).
set se_nets 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr se_nets
    }
  }
}
puts "eco: $se_nets scan enable nets routed again"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: routes [dict size $touched] nets again, [llength $changed] cells new, resized or moved, $swapped cells swapped in threshold voltage in place"

set long_nets [mark_long_nets]
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file $reports/eco_congestion.rpt
unmark_long_nets $long_nets
write_db $out/5_3_eco_repaired.odb
}

# ---------------------------------------------------------------------------
# Detailed routing, one session for each attempt
# ---------------------------------------------------------------------------

# Run T10's round stopped in its detailed routing on
#   [ERROR DRT-1231] Pin u_req_hop_2.own_entry\[0\]\[34\]_reg/SE does not
#   have access point
# on a cell that the round had not touched. The attempt that stops clears
# the nets of the named cells and writes its database, and the next attempt
# starts from it in a new session, four attempts at most.
set route_input $out/5_3_eco_repaired.odb
file delete -force $out/5_3_eco.odb
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set route_log $out/logs/5_3_eco_route_$attempt.log
  set status [catch {
    exec env FLOW_INPUT=$route_input FLOW_ECO_ATTEMPT=$attempt \
      FLOW_ECO_RETRY=$out/5_3_eco_retry_$attempt.odb FLOW_ECO_ROUTED=$out/5_3_eco.odb \
      openroad -no_init -exit [file dirname [info script]]/top_eco_droute.tcl \
      > $route_log 2>@1
  } message options]
  set handle [open $route_log]
  foreach line [split [read $handle] \n] {
    if {[string match "eco:*" $line]} { puts $line }
  }
  close $handle
  if {!$status} break
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 3} {
    set route_input $out/5_3_eco_retry_$attempt.odb
    continue
  }
  error "top_eco_route: detailed routing attempt $attempt failed, see $route_log"
}
if {![file exists $out/5_3_eco.odb]} {
  error "top_eco_route: detailed routing still stopped on DRT-1231 after 4 attempts"
}
foreach retry [glob -nocomplain $out/5_3_eco_retry_*.odb] { file delete $retry }
puts "eco: $vt_swapped cells swapped in threshold voltage first; then [llength $changed] cells new, resized or moved and $swapped swapped in place; routed in $attempt attempts"
