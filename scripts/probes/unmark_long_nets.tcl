# ===========================================================================
# unmark_long_nets.tcl : every long net back on the signal layers
# ===========================================================================
# PROBE_HOOK of grt_first_route.py, run inside its route procedure.
foreach net $long_nets { $net setSigType SIGNAL }
puts "probe: [llength $long_nets] long nets back to the signal type"
