source flow/common/libraries.tcl
read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/mlse_lane/settings.tcl
set_thread_count $router_threads
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# global route, repaired on its wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
file delete $::env(OUT)/route_congestion.rpt
global_route -congestion_report_file $::env(OUT)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fill and decap go in before the detailed route, so that the route
# works around them and nothing is added to routed rows later. Every
# threshold voltage has fill cells of its own, since a row keeps the implant
# of its cells.
set fillers {}
foreach vt {R L SL} {
  foreach cell $filler_cells {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(OUT)/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

source flow/common/router_violations.tcl
set violations [router_violations $::env(OUT)/route_drc.rpt]
if {$violations > 0} {
  write_db $::env(OUT)/route_failed.odb
  error "route: the detailed route left $violations violations"
}

# ASAP7 states no antenna rules, so the check runs and repair has nothing to mend
check_antennas

# the router's patches are lost in extraction, so the database is written first
write_db $::env(OUT)/route.odb
write_def $::env(OUT)/route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/route.spef
read_spef $::env(OUT)/route.spef
set stage route
source flow/common/place_report.tcl
source flow/common/route_report.tcl
