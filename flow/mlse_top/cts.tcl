source flow/common/libraries.tcl
read_db $::env(OUT)/place.odb
source flow/common/timing.tcl
source flow/mlse_top/settings.tcl
set_thread_count $router_threads

# the router's own settings, kept with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set block [ord::get_db_block]

# Clock wires are estimated on M5, whose resistance is a third of what the
# platform assumes for them.
set_wire_rc -clock -layer $clock_wire_layer

# The lanes' Liberty gives the latency behind each lane's clock pin, and the
# tree builder balances the top's registers against it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
report_clock_latency -include_internal_latency > $::env(OUT)/cts_clock.rpt
report_clock_skew -digits 1 >> $::env(OUT)/cts_clock.rpt

# setup first, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source flow/common/place_report.tcl

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
write_verilog $::env(OUT)/cts.v
