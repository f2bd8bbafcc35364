# ===========================================================================
# no_tree_rules.tcl : the tree builder's non-default rules taken off
# ===========================================================================
# PROBE_HOOK of grt_first_route.py. The trunk's own rule stays.
set count 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clk_trunk_3w3s"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "probe: $count non-default rules taken off"
