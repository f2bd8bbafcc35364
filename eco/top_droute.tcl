# ===========================================================================
# top_droute.tcl : detailed routing of the ECO
# ===========================================================================

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/eco_common.tcl

# The global routing stage wrote its guides into the database. The router
# keeps the wires that are left and routes the rest, but its first pass
# still visits the whole die.
set route_passes 20
detailed_route \
  -output_drc      $eco_reports/eco_5_route_drc.rpt \
  -droute_end_iter $route_passes \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations routing violations"
write_db $out/eco_5_route.odb
if {![design_is_routed]} {
  error "eco top_droute: some nets are not routed"
}
