source flow/common/libraries.tcl
read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/mlse_top/settings.tcl
set_thread_count $router_threads

# the router's own settings, kept with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set_propagated_clock [all_clocks]

set eco_fillers $filler_cells
set eco_route_options [list -droute_end_iter $route_iterations]
source flow/common/eco.tcl
