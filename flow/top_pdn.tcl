# ===========================================================================
# top_pdn.tcl : taps, bumps and power grid of the top
# ===========================================================================

source [file dirname [info script]]/common.tcl

# ---------------------------------------------------------------------------
# Tap cells
# ---------------------------------------------------------------------------

tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   2 \
  -halo_width_y   2

# ---------------------------------------------------------------------------
# Routing band under the partitions
# ---------------------------------------------------------------------------

# The partitions' south pins (512 of rd_data each, beside the side bus and
# the control inputs) drop into the strip, and the repeaters of those
# buses settled in the rows right under them. On run T17's first global
# route the rows from 32 to 34.8 um held 203,485 um of rd_data's
# horizontal route, about twice their tracks, and the router's maze
# stopped there on GRT-0183 and GRT-0171 in every attempt (top flow 15).
# The rows within 7 um of the partitions' south edge are removed with
# their taps, so that the buses run lower with free tracks above them.
# On a copy of T17's tree stage legalized so, the route ended with no
# overflow after two extra passes, where a band of 5 um still stopped.
set strip_halo 7.0
set block [ord::get_db_block]
set partition_south [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_south [expr {min($partition_south, [[$inst getBBox] yMin])}]
  }
}
set band_south [expr {$partition_south - [ord::microns_to_dbu $strip_halo]}]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_south && [$box yMin] < $partition_south} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  if {[$box yMax] > $band_south && [$box yMin] < $partition_south} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
odb::dbIntProperty_create $block strip_halo [ord::microns_to_dbu $strip_halo]
puts "top_pdn: $removed_rows rows and $removed_taps taps removed within $strip_halo um of the partitions' south edge"

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bump plan
# ---------------------------------------------------------------------------

# A regular grid of 16 um bumps at 40 um pitch, centred on the die, VDD
# and VSS in a checkerboard.
set bump_pitch 40.0
set bump_size  16.0

set block      [ord::get_db_block]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_y     [ord::dbu_to_microns [$core yMin]]

set columns [expr {int($die_width / $bump_pitch)}]
set rows    [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps $net [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]
  }
}

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdma_channel"} {
    lappend partitions [lmap edge {xMin yMin xMax} { ord::dbu_to_microns [[$inst getBBox] $edge] }]
  }
}
set partitions       [lsort -real -index 0 $partitions]
lassign [lindex $partitions 0] partition_west partition_south partition_east
set partition_pitch  [expr {[lindex $partitions 1 0] - $partition_west}]
set partition_centre [expr {($partition_west + $partition_east) / 2}]

# The strip's rails and M5 and M6 straps follow the partition's grid.
# The buffer clusters of the side buses draw as much per area as a
# partition, so M5 repeats every 5.4 um here too. The M6 pairs are
# counted down from the partitions' south edge, so that the strip's top
# rows get a pair 0.2 um below it. A pair that falls on the edge is
# dropped by pdngen, and the rows under it are then fed by M5 alone.
set rail_width 0.018
set m5_width   0.120
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.300
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_top     [expr {$partition_south - 0.2}]
set m6_offset  [expr {fmod($m6_top - $m6_width - $m6_spacing - $m6_width / 2 - $core_y, $m6_pitch)}]

# M7 straps run the full height and land on the partitions' M6 supply
# pins. They come in VDD and VSS pairs at a whole fraction of the
# partition pitch, so that one pair straddles every partition's centre
# line. Sign-off draws a partition's current at the middle of each of its
# M6 pins, and a pin without a strap there carries 4 mA along the 0.288 um
# pin to the next one. The pairs take as many M7 tracks as before.
set m7_width   0.544
set m7_spacing 0.096
set m7_pitch   [expr {$partition_pitch / round($partition_pitch / 5.4)}]
set m7_offset  [expr {fmod($partition_centre - ($m7_width + $m7_spacing) / 2 - $core_x, $m7_pitch)}]

# Eight pairs repeat in each bump pitch, and the VDD and VSS straps of a
# pair lie on either side of the bump centres, so every pad covers exactly
# three straps of its own rail on M9 and three crossings on each of them.
# The straps stay under the deck's 2 um maximum width and keep its 1 um
# spacing between wide wires.
set mesh_width   1.5
set mesh_spacing 1.0
set mesh_pitch   [expr {$bump_pitch / 8}]
set mesh_gap     [expr {$mesh_width + $mesh_spacing}]
set m8_offset    [expr {fmod($bump_y0 - $mesh_gap / 2 - $core_y, $mesh_pitch)}]
set m9_offset    [expr {fmod($bump_x0 - $mesh_gap / 2 - $core_x, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset \
  -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default via arrays break the deck's V6 and V8 spacing, so both
# connections take an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------------------

# pdngen reports PDN-0110 where an M7 strap overlaps a partition's west or
# east edge by a few nanometres. Such a strap lies over the channel, and
# the partition's pins are reached by the straps that cross them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells tdma_channel \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------------------
# Bump sources
# ---------------------------------------------------------------------------

# A pad feeds the M9 straps of its rail that lie wholly under it, at
# their crossings with M8 straps of the same rail, where the V8 arrays
# take the current down. Sign-off reads these points as power sources.
proc straps {net layer} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend found [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
    }
  }
  return $found
}

set mesh [dict create]
foreach net {VDD VSS} {
  foreach layer {M8 M9} { dict set mesh $net $layer [straps $net $layer] }
}

set sources [dict create VDD {} VSS {}]
set half    [expr {$bump_size / 2}]
set report  [open $out/reports/bumps.txt w]
puts $report [format "%-4s %9s %9s %8s" net x_um y_um sources]
foreach {net x y} $bumps {
  set points {}
  foreach m9 [dict get $mesh $net M9] {
    lassign $m9 m9_left m9_low m9_right m9_high
    if {$m9_left < $x - $half || $m9_right > $x + $half} continue
    foreach m8 [dict get $mesh $net M8] {
      lassign $m8 m8_left m8_low m8_right m8_high
      if {$m8_low < $y - $half || $m8_high > $y + $half} continue
      set point_x [expr {($m9_left + $m9_right) / 2}]
      set point_y [expr {($m8_low + $m8_high) / 2}]
      if {$point_x < $m8_left || $point_x > $m8_right || $point_y < $m9_low || $point_y > $m9_high} continue
      lappend points [format {["M9", %.3f, %.3f]} $point_x $point_y]
    }
  }
  if {![llength $points]} {
    error "top_pdn: the $net bump at ($x, $y) covers no crossing of its straps"
  }
  dict lappend sources $net {*}$points
  puts $report [format "%-4s %9.3f %9.3f %8d" $net $x $y [llength $points]]
}
close $report

# The same points as a [power] table, which the sign-off configurations
# include as signoff/tdma_power.toml.
set table [open $out/reports/power_sources.toml w]
puts $table "# [string repeat = 75]"
puts $table "# tdma_power.toml : bump power sources of the top"
puts $table "# [string repeat = 75]"
puts $table ""
puts $table "# Generated by flow/top_pdn.tcl from its bump plan and the grid it built."
puts $table "# Each bump feeds the crossings of its rail's M8 and M9 straps that lie"
puts $table "# wholly under its pad."
puts $table "\[power\]"
dict for {net points} $sources {
  puts $table "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $table

# ---------------------------------------------------------------------------
# Supply check
# ---------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis (PSM-0021), so they take the extraction rules' figures here.
# Sign-off ignores them and takes 0.401 ohm/sq for both, as for M7.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $out/reports/grid_$net.rpt]} {
    error "top_pdn: $net has unconnected shapes or pins, see $out/reports/grid_$net.rpt"
  }
}

write_db $out/2_4_pdn.odb
