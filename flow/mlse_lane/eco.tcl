source flow/common/libraries.tcl
read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/mlse_lane/settings.tcl
set_thread_count $router_threads
set_wire_rc -clock -layer $clock_wire_layer

# fillers and decaps of every threshold voltage
set eco_fillers {}
foreach vt {R L SL} {
  foreach cell $filler_cells {
    lappend eco_fillers [regsub {_R$} $cell _$vt]
  }
}
set eco_route_options {}
source flow/common/eco.tcl
