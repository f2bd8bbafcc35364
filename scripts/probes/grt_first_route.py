# ===========================================================================
# grt_first_route.py : the routing stage cut after its first route
# ===========================================================================
# Usage: python3 grt_first_route.py flow/top_global_route.tcl OUT.tcl
# Writes a copy of the stage that stops after its first route, tries it
# once, and prints "PROBE RESULT: routed" or "PROBE RESULT: crash ...".
# Before the stubs it sources $PROBE_PRE and before the route $PROBE_HOOK
# when they are set; $PROBE_ARGS are added to the route's options and
# $PROBE_STUB_DY sets the stubs' depth below the partitions in um; with
# $PROBE_SPREAD each rd_data stub goes to its bit's row (read_data_rows.tcl,
# which must be the PROBE_PRE hook then). A
# probe for run records, not a check. Run with FLOW_DIR set to the flow
# folder and the stage's own FLOW_* settings, on the stage script of the
# commit that built the database (top flow 15 ran it on b6056c1's).
import sys

source = open(sys.argv[1]).read()
marker = "pin_access\nroute_long_nets $reports/grt_first_route.rpt"
start = source.index(marker)
end = source.index("\n", source.index("grt_congestion_markers.rpt", start))
head = source[:start].replace("source [file dirname [info script]]/", "source $::env(FLOW_DIR)/")
head = head.replace("\npartition_stubs\n", "\nif {[info exists ::env(PROBE_PRE)]} { source $::env(PROBE_PRE) }\npartition_stubs\n", 1)
# The stub line of the stage with the routing band, or of the stage before it
stubs = {"set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $halo - 0.5}]": "$halo + 0.5",
         "set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - 1.5}]": "1.5"}
found = [line for line in stubs if line in head]
if len(found) != 1:
    sys.exit("grt_first_route: the stage's stub placement line was not found")
stub = found[0]
head = head.replace(stub, "set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - "
                    "([info exists ::env(PROBE_STUB_DY)] ? $::env(PROBE_STUB_DY) : " + stubs[stub] + ")}]\n"
                    "      if {[info exists ::env(PROBE_SPREAD)] && "
                    "[regexp {^rd_data\\[(\\d+)\\]$} [[$iterm getMTerm] getName] - bit]} {\n"
                    "        set y [ord::dbu_to_microns [read_data_y $bit [[$inst getBBox] yMin]]]\n"
                    "      }")
probe = """
proc route_long_nets {log args} {
  set long_nets [mark_long_nets]
  if {[info exists ::env(PROBE_HOOK)]} { source $::env(PROBE_HOOK) }
  if {[info exists ::env(PROBE_ARGS)]} { lappend args {*}$::env(PROBE_ARGS) }
  utl::teeFileBegin $log
  set failed [catch {global_route {*}$args} message]
  utl::teeFileEnd
  unmark_long_nets $long_nets
  if {$failed} { puts "PROBE RESULT: crash $message" } else { puts "PROBE RESULT: routed" }
  if {[info exists ::env(PROBE_SAVE)] && !$failed} { write_db $::env(PROBE_SAVE) }
}
"""
open(sys.argv[2], "w").write(head + probe + source[start:end] + "\n")
