# ===========================================================================
# top_plan.tcl : timing repair plan for the read bus paths
# ===========================================================================

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/eco_common.tcl

# The moved read bus runs on M4 to M6, so wires are estimated as M4 in
# place of the kit's average figure, which is near M2 and M3.
set_wire_rc -signal -layer M4

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

set block [ord::get_db_block]
global_connect
estimate_parasitics -placement
report_read_ports $eco_reports/eco_4_before_repair.rpt

# ---------------------------------------------------------------------------
# Repair scope
# ---------------------------------------------------------------------------

# This session only finds the plan and is never written. Every path that
# does not start or end at a read bus port is set false here, so that
# repair works on the ECO's paths and leaves the base's own misses alone.
set other_inputs  {}
set other_outputs {}
foreach port [all_inputs] {
  if {![regexp {^axi_a?r} [get_full_name $port]]} { lappend other_inputs $port }
}
foreach port [all_outputs] {
  if {![regexp {^axi_a?r} [get_full_name $port]]} { lappend other_outputs $port }
}
set_false_path -from $other_inputs
set_false_path -to   $other_outputs
set_false_path -from [all_registers] -to [all_registers]
set_false_path -from [get_cells u_channel_*]
set_false_path -to   [get_cells u_channel_*]

# The clock network stays as it is. Only the nets of the ECO's cells and
# those between each read bus pin and its port flop may gain or lose a
# buffer, which keeps the plan on the moved read bus. The flags are set in
# the database, because names with escaped brackets do not pass through
# get_nets reliably. Registers are not held: the flow's dont-use list
# already bars every scan flop and clock gate as a target, and a held
# register stops buffering in front of it (RSZ-3006).
set eco_nets [dict create]
if {![file exists $out/port_nets.txt]} {
  error "eco top_plan: $out/port_nets.txt from the flop stage is missing"
}
foreach name [split [string trim [exec cat $out/port_nets.txt]] \n] { dict set eco_nets $name 1 }
foreach inst [eco_cells [read_base_cells $out/base_cells.tsv]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set eco_nets [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $eco_nets [$net getName]]} { $net setDoNotTouch 1 }
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
    }
  }
}
puts "plan: [dict size $eco_nets] nets of the ECO and the port paths open to buffering"

report_checks -path_delay max -scenes ss -group_path_count 10 -format end

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y $pins]
  }
  return $state
}

set before [cell_state]
set nets_before [dict create]
foreach net [$block getNets] { dict set nets_before [$net getName] 1 }

# The base put hold buffers between each R pin and its port register,
# because its pins were close to the registers. The moved bus's own wire
# and repeaters now delay those paths by more than the buffers did, so
# the buffers inside the port paths are taken out, and the hold repair
# below puts back what the fast corner still needs. The buffer at the pin
# stays: it is the port buffer.
set port_net_names [dict create]
foreach name [split [string trim [exec cat $out/port_nets.txt]] \n] { dict set port_net_names $name 1 }
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getNet] : ""}
  }] ""]
  set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getNet] : ""}
  }] ""]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
  set in_net [lindex $inputs 0]
  set out_net [lindex $outputs 0]
  if {$in_net eq "NULL" || $out_net eq "NULL"} continue
  if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} continue
  if {![dict exists $port_net_names [$in_net getName]]} continue
  if {![dict exists $port_net_names [$out_net getName]]} continue
  lappend hold_buffers $inst
}
# Each buffer is taken out in the database itself: its loads move to its
# input net, and the buffer and its output net go. remove_buffers with a
# list of these cells took out every buffer on the open nets (ECO rehearsal
# 5), the ECO's repeaters and the port buffers too.
foreach inst $hold_buffers {
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
puts "plan: [llength $hold_buffers] hold buffers of the base taken out of the port paths"

# The edits bypass the estimator, whose state is rebuilt for them.
estimate_parasitics -placement

repair_design -slew_margin 15 -cap_margin 15

# Pin swaps and gate clones rewire nets, which the database refuses on
# the nets held above (ODB-0372).
# The ECO's repeaters stand at their spacing on the new wire, which the
# placement estimate undervalues, so setup repair keeps every buffer.
repair_timing -setup -setup_margin $::env(FLOW_ECO_PLAN_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose

# The new wire delays the read data by more than the hold buffers that the
# base put behind its pins, and setup repair may take some of them out,
# so hold is repaired again at FF.
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose

set after [cell_state]
report_read_ports $eco_reports/eco_4_plan_estimate.rpt

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_pins {pins} {
  set fields {}
  foreach {pin net} $pins { lappend fields "[json_string $pin]: [json_string $net]" }
  return "\{[join $fields {, }]\}"
}

set steps {}
set new_nets {}
dict for {name state} $after {
  lassign $state master x y pins
  foreach {pin net} $pins {
    if {![dict exists $nets_before $net]} { dict set new_nets $net 1 }
  }
  if {![dict exists $before $name]} {
    lappend steps "{\"step\": \"add\", \"inst\": [json_string $name], \"master\": [json_string $master],\
 \"x\": $x, \"y\": $y, \"pins\": [json_pins $pins]}"
    continue
  }
  lassign [dict get $before $name] base_master base_x base_y base_pins
  if {$master ne $base_master} {
    lappend steps "{\"step\": \"resize\", \"inst\": [json_string $name], \"master\": [json_string $master]}"
  }
  set changed {}
  foreach {pin net} $pins {
    if {[dict exists $base_pins $pin] && [dict get $base_pins $pin] eq $net} continue
    lappend changed $pin $net
  }
  if {[llength $changed]} {
    lappend steps "{\"step\": \"connect\", \"inst\": [json_string $name], \"pins\": [json_pins $changed]}"
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend steps "{\"step\": \"remove\", \"inst\": [json_string $name]}"
  }
}
set net_steps [lmap net [dict keys $new_nets] {
  format "{\"step\": \"net\", \"name\": %s}" [json_string $net]
}]

set plan [open $out/eco_4_plan.json w]
puts $plan "{\"design\": \"[$block getName]\", \"steps\": \["
puts $plan "  [join [concat $net_steps $steps] ",\n  "]"
puts $plan "\]}"
close $plan
puts "plan: [llength $net_steps] nets and [llength $steps] cell steps in $out/eco_4_plan.json"
