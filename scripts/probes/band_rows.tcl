# ===========================================================================
# band_rows.tcl : rows and taps removed under the partitions, then legalized
# ===========================================================================
# PROBE_PRE hook of grt_first_route.py: removes the rows and taps within
# $PROBE_HALO um of the partitions' south edge from a placed database.
set block [ord::get_db_block]
set south 1000000000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set south [expr {min($south, [[$inst getBBox] yMin])}] }
}
set limit [expr {$south - round($::env(PROBE_HALO) * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $limit && [$box yMin] < $south} { odb::dbRow_destroy $row }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match TAP* [[$inst getMaster] getName]] && [$box yMax] > $limit && [$box yMin] < $south} {
    odb::dbInst_destroy $inst
  }
}
detailed_placement
check_placement
