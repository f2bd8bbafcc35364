# ===========================================================================
# top_eco_droute.tcl : detailed routing of the top's repaired nets
# ===========================================================================

# One attempt of the ECO stage's detailed routing, in a session of its own
# (top_eco_route.tcl starts it). The database that it reads holds the
# routed wires of every net that the repair left alone, and the global
# routes of those it changed, which have lost their wires. The router keeps
# the routed nets in its first three passes and routes only the others.
#
# Exit status 0: the routed database is written to FLOW_ECO_ROUTED.
# Exit status 3: the routing stopped on DRT-1231; the nets of each named
# cell have lost their wires and the database is written to FLOW_ECO_RETRY
# for another attempt in a new session. A router whose run stopped keeps
# its state in the session: on run T13, attempts made in one session
# started where the stopped pass had left its wires, and the third attempt
# read 65,995 violations after its first pass (top flow 10).

source [file dirname [info script]]/common.tcl

set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set attempt $::env(FLOW_ECO_ATTEMPT)

# Twelve passes. On run T18 the repair's routing kept 11 markers from pass
# 10 to pass 17, five of them on net15475's wide wire, which
# sign-off's routing check passes on the routed database, and its last two
# passes ended at 33 and 12 (top flow 16).
set log $reports/eco_route_attempt_$attempt.log
utl::teeFileBegin $log
set failed [catch {
  detailed_route \
    -output_drc           $reports/eco_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter      12 \
    -verbose 1
} message]
utl::teeFileEnd

if {$failed} {
  set text [read [set handle [open $log]]]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { error $message }
  set cleared 0
  foreach {- pin} $pins {
    # The router prints the name as the database holds it, brackets
    # escaped (u_req_hop_2.own_entry\[0\]\[34\]_reg).
    set cut  [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "top_eco_droute: no cell for $pin after DRT-1231" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "eco: attempt $attempt: DRT-1231 on $pin"
  }
  puts "eco: attempt $attempt stopped on DRT-1231 at [expr {[llength $pins] / 2}] pins, $cleared nets lose their wires"
  write_db $::env(FLOW_ECO_RETRY)
  exit 3
}

# The kit's technology LEF carries no antenna rules and no diode cell, so
# a violation can only be repaired by jumpers and another routing pass.
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
}
puts "eco: attempt $attempt leaves $antenna_nets nets breaking an antenna rule"
puts "eco: attempt $attempt leaves [detailed_route_num_drvs] routing violations"
write_db $::env(FLOW_ECO_ROUTED)
if {![design_is_routed]} {
  error "top_eco_droute: some nets are not routed"
}
