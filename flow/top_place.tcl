# ===========================================================================
# top_place.tcl : global placement of the top's own cells
# ===========================================================================

source [file dirname [info script]]/common.tcl

read_constraints $::env(FLOW_SDC)

# buffer_ports passes over an input held by case analysis, so the
# functional hold on scan_en is lifted for this stage.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# lite_clk clock gate
# ---------------------------------------------------------------------------

# lite_clken meets its budget only as the gate's clock gating setup check,
# so the gate is fixed on the row beside its pin before anything else.
set enable_pin [[$block findBTerm lite_clken] getBBox]
set gate ""
foreach iterm [[[$block findBTerm lite_clken] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
}
if {$gate eq ""} { error "top_place: lite_clken drives no clock gate" }

set pin_y [expr {([$enable_pin yMin] + [$enable_pin yMax]) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] == [$core xMin]} {
    set site_width [[$row getSite] getWidth]
    $gate setOrient    [$row getOrient]
    $gate setLocation  [expr {[$box xMin] + 4 * $site_width}] [$box yMin]
    $gate setPlacementStatus FIRM
  }
}
if {[$gate getPlacementStatus] ne "FIRM"} { error "top_place: no row beside lite_clken" }

# ---------------------------------------------------------------------------
# Channels between partitions
# ---------------------------------------------------------------------------

# The rows in the 9.7 um channels between partitions serve only repair
# buffers; soft blockages keep the placer from filling them.
set by_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdma_channel"} {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$core yMax]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# READ_LIMIT copy beside the tracker
# ---------------------------------------------------------------------------

# The register file keeps the clk-domain copy of READ_LIMIT (read_limit)
# with its fields at the west end, and the placer drew the tracker's
# in-flight count and limit check after it, 400 um from the beat ID in
# the spine: that path read -186.2 ps at SS on global routing parasitics
# (top flow 6) and -211.1 ps once the long nets ran on upper layers (top
# flow 7). The copy's flops are placed first, at the middle of the strip
# beside the tracker, with a full cycle from the field at the west end
# (a lite_clk to clk path), so that the check follows the tracker.
set limit_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.read_limit*_reg} [$inst getName]]} { lappend limit_flops $inst }
}
if {[llength $limit_flops] != 8} {
  error "top_place: found [llength $limit_flops] read_limit flops, want 8"
}
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$core yMin] + 30000} { lappend strip_rows [list [$box yMin] $row] }
}
set strip_rows [lmap entry [lsort -integer -index 0 $strip_rows] {lindex $entry 1}]

# Places flops side by side on a row from x (dbu) eastwards, clear of the
# cells already placed on it (taps), and fixes them there.
proc place_on_row {flops row x} {
  set block [ord::get_db_block]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    while {1} {
      set clear 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
          break
        }
      }
      if {$clear} break
    }
    if {$x + $width > [$row_box xMax]} { error "top_place: row at [$row_box yMin] full" }
    $flop setOrient    [$row getOrient]
    $flop setLocation  $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
}

set limit_row [lindex $strip_rows [expr {[llength $strip_rows] / 2}]]
place_on_row $limit_flops $limit_row \
  [expr {[[$limit_row getBBox] xMin] + ([$core xMax] - [$core xMin]) * 43 / 100}]
puts [format "top_place: read_limit flops placed from x %.3f um on the row at y %.3f um" \
  [ord::dbu_to_microns [lindex [[lindex $limit_flops 0] getLocation] 0]] \
  [ord::dbu_to_microns [[$limit_row getBBox] yMin]]]

# ---------------------------------------------------------------------------
# Descriptor word register at the middle of the partitions
# ---------------------------------------------------------------------------

# The dispatcher sits at the west end beside the register file, and its
# descriptor word register (desc_word, 32 flops) drives one bus into all
# eight partitions. Left to the placer, the register stayed in the
# dispatcher and the bus ran about 1,000 um to u_channel_7 in one cycle:
# -202.0 ps at SS on global routing parasitics with stubs at the partition
# inputs (top flow 7, trial S1), and -157.8 ps with the wire figures fitted
# to run T11's extraction (top flow 8, trial C1). The register is placed
# first, half way between the bus pins of u_channel_0 and u_channel_7, so
# that the word selection before it and the bus after it each cross about
# half of the strip in a cycle of their own: trial C2 then read -22.6 ps
# into the register and no desc_word path among the 20 worst out of it.
set word_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_dispatch.desc_word*_reg} $name] && ![string match *valid* $name]} {
    lappend word_flops $inst
  }
}
if {[llength $word_flops] != 32} {
  error "top_place: found [llength $word_flops] desc_word flops, want 32"
}
set pin_x {}
foreach partition {u_channel_0 u_channel_7} {
  set iterm [[$block findInst $partition] findITerm {desc_word[0]}]
  if {$iterm eq "NULL"} { error "top_place: no desc_word\[0\] on $partition" }
  set box [$iterm getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set word_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set word_flops [lsort -dictionary [lmap flop $word_flops {$flop getName}]]
set word_flops [lmap name $word_flops {$block findInst $name}]
# Sixteen flops a row, on two rows three quarters up the strip, nearer
# the partitions' pins, from 12 um west of the middle.
set upper [expr {[llength $strip_rows] * 3 / 4}]
set start [expr {$word_x - 12 * [$block getDbUnitsPerMicron]}]
place_on_row [lrange $word_flops 0 15]  [lindex $strip_rows $upper]              $start
place_on_row [lrange $word_flops 16 31] [lindex $strip_rows [expr {$upper + 1}]] $start
puts [format "top_place: desc_word flops placed from x %.3f um" [ord::dbu_to_microns $start]]

# ---------------------------------------------------------------------------
# Logic reset copies
# ---------------------------------------------------------------------------

# Each copy of the logic reset samples rst_n, whose 500 ps budget reaches
# about 430 um from the pin at the west end. Left to the placer, the
# copies followed their loads east, and the tree stage read -81.7 ps
# (hop_east_rst_n at x 593 um), -65.0 ps (tracker_rst_n, 553 um) and
# -48.5 ps (deliver_rst_n, 505 um) from rst_n (trial TW6, top flow 14).
# The copies that serve the middle and the east are fixed at a third of
# the core's width, on the middle row of the strip. The copy for the west
# (logic_rst_n) is left to the placer.
set reset_flops {}
foreach name {tracker_rst_n_reg deliver_rst_n_reg hop_east_rst_n_reg} {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} { error "top_place: no reset copy $name" }
  lappend reset_flops $flop
}
set reset_row [lindex $strip_rows [expr {[llength $strip_rows] / 2}]]
place_on_row $reset_flops $reset_row [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 3}]
puts [format "top_place: reset copies placed from x %.3f um" \
  [ord::dbu_to_microns [lindex [[lindex $reset_flops 0] getLocation] 0]]]

# ---------------------------------------------------------------------------
# Completion slots and arbiter
# ---------------------------------------------------------------------------

# Each completion slot register takes its channel's cpl_* outputs, and the
# arbiter selects one slot into the output register at the west end. Left
# to the placer, the slot registers followed their channels from x = 22 to
# 738 um while the arbiter sat at 385 um, so the select ran from there to
# the far slots and back to the output register, -163.7 ps at placement
# (run T17, top flow 15). The slots and the arbiter's state are fixed as
# one block at 28% of the core's width: the slot from u_channel_7 is then
# about 740 um from its pin within the 600 ps that the partition leaves
# outside, and the select about 300 um from the output register.
set completion_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_complete\.(slot_tag|slot_status|slot_valid|last_grant|winner_last|winner_onward|granted_last)} $name]} {
    lappend completion_flops $name
  }
}
if {[llength $completion_flops] != 109} {
  error "top_place: found [llength $completion_flops] completion slot and arbiter flops, want 109"
}
set completion_flops [lmap name [lsort -dictionary $completion_flops] {$block findInst $name}]
set completion_x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * 28 / 100}]
set first_row [expr {[llength $strip_rows] * 5 / 8}]
for {set index 0} {$index < 4} {incr index} {
  set row [lindex $strip_rows [expr {$first_row + $index}]]
  place_on_row [lrange $completion_flops [expr {$index * 28}] [expr {$index * 28 + 27}]] $row $completion_x
}
puts [format "top_place: completion flops placed from x %.3f um" [ord::dbu_to_microns $completion_x]]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The strip is about a fifth full, and its crowding comes from the buses,
# which cell inflation cannot relieve, so placement is timing driven only.
set density $::env(FLOW_PLACE_DENSITY)

# Buffers of x10 and up are kept out of the placer's long-wire repair. On
# the derated abstract (run T19) it left 19 BUFx10 repeaters of rd_data
# into u_channel_3 within 6 x 5 um under the routing band, and the first
# global route stopped there on GRT-0183 and GRT-0172 in every attempt.
set large_buffers {BUFx10_* BUFx12* BUFx16* BUFx24*}
set_dont_use $large_buffers
global_placement -timing_driven -density $density
unset_dont_use $large_buffers

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which sign-off's
# electrical check asks for. The clock input is left to the tree.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Write port buffers in the north band
# ---------------------------------------------------------------------------

# Each spw* buffer is placed in the band directly above the partition pin
# that drives it, in the band's rows by turns along the edge, so that
# neighbours in one row stand two pin steps apart. The buffer and its net
# to the port are dont_touch, so that repair never resizes, merges or
# removes it. Its input net stays free for hold repair after the tree.
set partition_top [$core yMin]
foreach partition $partitions {
  set partition_top [expr {max($partition_top, [[$partition getBBox] yMax])}]
}
set band_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $partition_top} { lappend band_rows [list [[$row getBBox] yMin] $row] }
}
set band_rows [lmap entry [lsort -integer -index 0 $band_rows] {lindex $entry 1}]

set write_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match spw* [$bterm getName]]} continue
  set output_net [$bterm getNet]
  set driver [lindex [$output_net getITerms] 0]
  if {[llength [$output_net getITerms]] != 1 || ![$driver isOutputSignal]} {
    error "top_place: [$bterm getName] is not driven by one buffer alone"
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  set source ""
  foreach iterm [$input_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set source $iterm }
  }
  if {$source eq "" || [llength [$input_net getITerms]] != 2} {
    error "top_place: the buffer of [$bterm getName] is not fed by a partition pin alone"
  }
  lappend write_buffers [list [[$source getBBox] xCenter] $buffer $output_net]
}

# Buffers take their supply before they become dont_touch, because
# global_connect passes over a dont_touch cell.
global_connect

set rank 0
set rows_used {}
foreach entry [lsort -integer -index 0 $write_buffers] {
  lassign $entry pin_x buffer output_net
  set rows {}
  foreach row $band_rows {
    if {[[$row getBBox] xMin] <= $pin_x && $pin_x <= [[$row getBBox] xMax]} { lappend rows $row }
  }
  if {![llength $rows]} { error "top_place: no band row above [$buffer getName] at $pin_x" }
  set row [lindex $rows [expr {$rank % [llength $rows]}]]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$buffer getMaster] getWidth]
  set x [expr {[$row_box xMin] + round(double($pin_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [$row_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $output_net setDoNotTouch 1
  dict incr rows_used [$row_box yMin]
  incr rank
}
dict for {y count} $rows_used {
  puts [format "top_place: %4d write port buffers on the band row at %.3f um" $count [ord::dbu_to_microns $y]]
}

write_db $out/3_1_global.odb
