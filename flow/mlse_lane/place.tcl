source flow/common/libraries.tcl
read_db $::env(OUT)/floorplan.odb
source flow/common/timing.tcl
source flow/mlse_lane/settings.tcl
set_thread_count $router_threads
set block [ord::get_db_block]

set scan_excluded_insts {}
source flow/common/scan_swap.tcl

# a first spread, only for the chain order
global_placement -density $place_density
source flow/common/scan_stitch.tcl

# every port that switches meets a buffer of its own, the scan ports too
buffer_ports -inputs -outputs
source flow/common/keep_port_buffers.tcl

global_placement -incremental -timing_driven -routability_driven -density $place_density

# scan_en and the reset reach every flip-flop and get buffer trees here
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage place
source flow/common/place_report.tcl

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v
