# Global and detailed routing
source flow/open.tcl
read_db $build/5_cts.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
hook route_pre

# Global routing
global_route -congestion_report_file $build/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

# Detailed routing
detailed_route -output_drc $build/reports/6_route_drc.rpt
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 20 "detailed routing left $violations violations, see $build/reports/6_route_drc.rpt"
}
hook route_post

write_db $build/6_route.odb
