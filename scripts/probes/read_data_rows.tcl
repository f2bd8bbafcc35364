# ===========================================================================
# read_data_rows.tcl : each read data bit's repeaters in a row of its own
# ===========================================================================
# PROBE_PRE hook of grt_first_route.py: moves the buffers between the
# spine and every partition's rd_data[bit] pin to one of 16 rows from 2.5
# um below the partitions, by bit, then legalizes.
proc read_data_y {bit south} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$south - round((2.5 + ($bit % 16) * 1.08) * $dbu)}]
}
set block [ord::get_db_block]
set south 1000000000
set repeaters [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set south [expr {min($south, [[$inst getBBox] yMin])}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^rd_data\[(\d+)\]$} [[$iterm getMTerm] getName] - bit]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      dict set repeaters [[$driver getInst] getName] $bit
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
dict for {name bit} $repeaters {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setLocation [lindex [$inst getLocation] 0] [read_data_y $bit $south]
}
puts "probe: [dict size $repeaters] read data repeaters moved to their bit's row"
detailed_placement
check_placement
