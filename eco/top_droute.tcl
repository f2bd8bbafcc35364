# ===========================================================================
# top_droute.tcl : detailed routing of the ECO
# ===========================================================================

# The base's ECO routing attempt serves here unchanged. A router started in
# a new session on a routed top can stop on DRT-1231 at a pin that nothing
# touched (rehearsal 4: u_complete.slot_status[4]_reg/SE); the attempt then
# clears the nets of the named cells and writes a database, and the next
# attempt starts from it in a new session, four attempts at most.
set out   $::env(FLOW_OUT)
set input $::env(FLOW_INPUT)
set droute [file normalize [file dirname [info script]]/../flow/top_eco_droute.tcl]
file mkdir $out/logs

set routed $out/eco_5_route.odb
file delete -force $routed

# Attempts
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set log $out/logs/eco_5_route_$attempt.log
  set status [catch {
    exec env FLOW_INPUT=$input FLOW_ECO_ATTEMPT=$attempt \
      FLOW_ECO_RETRY=$out/eco_5_retry_$attempt.odb FLOW_ECO_ROUTED=$routed \
      openroad -no_init -exit $droute > $log 2>@1
  } message options]
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[string match "eco:*" $line]} { puts "route: [string range $line 5 end]" }
  }
  close $handle
  if {!$status} break
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 3} {
    set input $out/eco_5_retry_$attempt.odb
    continue
  }
  error "eco top_droute: attempt $attempt failed, see $log"
}
if {![file exists $routed]} {
  error "eco top_droute: routing still stopped on DRT-1231 after 4 attempts"
}
foreach retry [glob -nocomplain $out/eco_5_retry_*.odb] { file delete $retry }
puts "route: routed in $attempt attempts"
