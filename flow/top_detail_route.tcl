# ===========================================================================
# top_detail_route.tcl : detailed routing and antennas of the top
# ===========================================================================

source [file dirname [info script]]/common.tcl

set reports $out/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The passes are bounded, so that a route that does not converge still
# ends in a database, whose violations the result below reports.
set route_passes 20

# The last passes of run T12 took 11 to 22 minutes each on one or two
# threads, with no record of where their few hundred violations sat, so
# the violations are also written every fifth pass.
detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      $route_passes \
  -verbose 1

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules and no diode cell, so
# a violation can only be repaired by jumpers and another routing pass.
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route \
    -output_drc      $reports/route_drc.rpt \
    -droute_end_iter $route_passes \
    -verbose 1
  set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
}
puts "route: $antenna_nets nets break an antenna rule"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# The database is kept even with open nets, for the reports.
set violations [detailed_route_num_drvs]
puts "route: $violations routing violations"
write_db $out/5_2_route.odb
if {![design_is_routed]} {
  error "top_detail_route: some nets are not routed"
}
