# ===========================================================================
# top_route.tcl : incremental global routing of the ECO
# ===========================================================================

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/eco_common.tcl

set block [ord::get_db_block]

# Same layers and adjustments as the base's global routing, but for M2
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15
set_global_routing_layer_adjustment M6 0.10

# Under u_channel_3 (x = 480 to 520 um on run T14's copy) the base's own
# wires take 538 to 636 of M4's 697 tracks in the strip and 374 to 424
# of M6's 441, and 146 to 208 ECO nets cross there. M2 keeps 256 to 354
# free tracks, but 0.15 hides 130 of them, so the window saw 180 to 234
# tracks in all and sent 137 nets round over the partitions. The base's
# wires there are final, so M2 keeps 0.05 in the ECO's windows.
set_global_routing_layer_adjustment M2 0.05

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# A net is rerouted when one of its cells was added, resized or moved,
# or when the repair plan rewired it. Every read bus port net has such a
# cell, its port buffer.
set eco_insts [eco_cells [read_base_cells $out/base_cells.tsv]]
set names [dict create]
foreach inst $eco_insts { dict set names [$inst getName] $inst }
if {![file exists $out/plan_nets.txt]} {
  error "eco top_route: $out/plan_nets.txt from the plan replay is missing"
}
foreach name [split [string trim [exec cat $out/plan_nets.txt]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      dict set names [$inst getName] $inst
    }
  }
}
set eco_insts [dict values $names]
set touched [dict create]
foreach inst $eco_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "route: [dict size $touched] nets touched by the ECO, $wires routed wires removed"

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# The router makes a net resistance aware only when the timer gives it a
# slack, and a net without constraints keeps its via-minimizing layers,
# which are M2 and M3 for two buffer pins on M1. The constraints are
# therefore read before the window opens, with the placement estimate as
# the legalization stage times it.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer M4
estimate_parasitics -placement

# The incremental router reroutes a net only when its pins move while the
# window is open, and the edits were made in earlier sessions. The cells
# of the touched nets are therefore set 5 um aside before the window
# opens and put back inside it. Nets with wires are kept and count as
# blockages.
set aside [expr {5 * [$block getDbUnitsPerMicron]}]
foreach inst $eco_insts {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - $aside}] $y
}
global_route -start_incremental
foreach inst $eco_insts {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $aside}] $y
}

# The route is resistance aware, so that the critical hops take the upper
# layers where they have room. Given the clock type, which keeps a net on
# M4 to M7 as in the base's global routing, the 2,360 long nets of the
# ECO left an overflow of 44,637 on M4 and 12,860 on M6 on run T14's
# copy, because the base's own wires take those layers' tracks in the
# strip, so they stay plain signal nets.
#
# The windows take no congestion report file. On run T14's copy the
# report never reached the name given, and twice a report was written
# into the working folder under a name of garbage characters. The
# overflow table is kept from the log instead.
utl::teeFileBegin $eco_reports/eco_5_grt_overflow.rpt
global_route -end_incremental -verbose -allow_congestion -resistance_aware
utl::teeFileEnd

# ---------------------------------------------------------------------------
# Detoured nets
# ---------------------------------------------------------------------------

# A net whose route is over three times its pin box plus 100 um is routed
# again in a window of its own, as in the base's global routing. On run
# T14's copy some last hops of the read bus, into the crowded centre of
# the strip, took 700 to 800 um of M2, M3 and M5 for a 100 um pin box,
# and one such hop put 1,144 ps on axi_rdata[67]. The router reroutes only the nets it sees change, so
# each one is rebuilt under its own name with the same pins.
proc route_um {net} {
  set total 0
  foreach length [grt::route_layer_lengths $net] { set total [expr {$total + $length}] }
  return [ord::dbu_to_microns $total]
}
proc detoured {nets} {
  set found {}
  foreach net $nets {
    set box [$net getTermBBox]
    set pin_box [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {[route_um $net] > 3.0 * $pin_box + 100.0} { lappend found $net }
  }
  return $found
}
set found [detoured [dict values $touched]]
puts "route: [llength $found] detoured nets after the window"
if {[llength $found]} {
  global_route -start_incremental
  foreach net $found {
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set name [$net getName]
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms { $iterm connect $net }
    dict set touched $name $net
  }
  global_route -end_incremental -allow_congestion -resistance_aware
  puts "route: [llength [detoured [dict values $touched]]] detoured nets left"
}

# Route length of the touched long nets by layer
set long_net_span [expr {60 * [$block getDbUnitsPerMicron]}]
set layers [dict create]
dict for {name net} $touched {
  set box [$net getTermBBox]
  if {[$box dx] <= $long_net_span && [$box dy] <= $long_net_span} continue
  set index 0
  foreach length [grt::route_layer_lengths $net] {
    dict incr layers $index [expr {round([ord::dbu_to_microns $length])}]
    incr index
  }
}
set table [open $eco_reports/eco_5_grt_layers.rpt w]
dict for {index length} $layers {
  if {$length == 0} continue
  set layer [lindex [[ord::get_db_tech] getLayers] $index]
  puts $table [format "%-6s %10d um" [$layer getName] $length]
}
close $table

write_db $out/eco_5_grt.odb

estimate_parasitics -global_routing
report_read_ports $eco_reports/eco_5_grt_read_ports.rpt
