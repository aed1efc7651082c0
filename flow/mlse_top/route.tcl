source flow/common/libraries.tcl
read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/mlse_top/settings.tcl
set_thread_count $router_threads

# the router's own settings, kept with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# A route's congestion report also repeats the markers of earlier routes
# kept in the database, so these are cleared first. Each overfull gcell edge
# is one entry of the report.
proc overfull_edges {block report} {
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      odb::dbMarkerCategory_destroy $category
    }
  }
  file delete $report
  global_route -congestion_iterations $::route_congestion_iterations -congestion_report_file $report
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
  close $channel
  return $count
}

# The first global route gives the repairs their wires. Its overflow is
# reported, and only the route after the repairs has to be free of it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set congestion $::env(OUT)/route_congestion.rpt
set overflow [overfull_edges $block $congestion]
puts "route: first global route, $overflow overfull gcell edges"
if {[file exists $congestion]} {
  file copy -force $congestion $::env(OUT)/route_congestion_first.rpt
}

# Repair on the global routes, then a whole new global route. Setup repair
# keeps every buffer here: with removal allowed it took out 963, hold
# repair then added 4,909 on the scan paths of the spine, and the new global
# route left one gcell edge over (route-top-06).
# Timing repair inside an incremental global route, then a whole new global
# route; gives its overflow and its setup and hold slack.
proc repair_and_route {block congestion} {
  repair_timing -setup -setup_margin $::setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  set overflow [overfull_edges $block $congestion]
  estimate_parasitics -global_routing
  return [list $overflow [worst_slack -max] [worst_slack -min]]
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
lassign [repair_and_route $block $congestion] overflow setup_slack hold_slack

# Detailed routing only starts on a design that nearly meets timing, since
# repair after it costs a reroute of every touched net, and whose global
# routes leave at most a few gcell edges one track over.
puts "route: global route slack $setup_slack ps setup, $hold_slack ps hold, $overflow overfull gcell edges"

# The hold buffers of the first repair move cells, and the new global route
# can leave paths a few picoseconds short (route-top-15). A second repair on
# those routes mends them.
if {$setup_slack < 0 || $hold_slack < 0} {
  global_route -start_incremental
  lassign [repair_and_route $block $congestion] overflow setup_slack hold_slack
  puts "route: after a second repair, global route slack $setup_slack ps setup, $hold_slack ps hold, $overflow overfull gcell edges"
}
if {$overflow > $route_overflow_allowance || $setup_slack < -$route_setup_allowance || $hold_slack < -$route_hold_allowance} {
  write_db $::env(OUT)/route_global.odb
  write_def $::env(OUT)/route_global.def
  error "route: the global routes overflow or miss timing by more than the allowance"
}
write_db $::env(OUT)/route_global.odb

# Fillers go in before the detailed route, so that nothing is added to
# routed rows later.
filler_placement $filler_cells
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(OUT)/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# the edges let over must have been resolved
source flow/common/router_violations.tcl
set violations [router_violations $::env(OUT)/route_drc.rpt]
if {$violations > 0} {
  write_db $::env(OUT)/route_failed.odb
  error "route: the detailed route left $violations violations"
}

# ASAP7 states no antenna rules, so this finds nothing there
check_antennas -report_file $::env(OUT)/route_antenna.rpt

# the router's patches are lost in extraction, so the database is written first
write_db $::env(OUT)/route.odb
write_def $::env(OUT)/route.def
write_verilog $::env(OUT)/route.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/route.spef
read_spef $::env(OUT)/route.spef
set stage route
source flow/common/place_report.tcl
source flow/common/route_report.tcl
set channel [open $report a]
puts $channel "overflow $overflow"
close $channel
