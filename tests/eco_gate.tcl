# A bad layout for the ECO stage: the lane's routed database read with
# early cell delays cut by a fifth, so that hold repair touches many nets,
# and every signal net given four times the spacing on M2 to M5, which the
# nets routed again cannot keep. The stage must stop on the violations that
# this leaves.
source flow/common/libraries.tcl
read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/mlse_lane/settings.tcl
set_thread_count $router_threads
set_wire_rc -clock -layer $clock_wire_layer
set_timing_derate -early -cell_delay 0.8
create_ndr -name spread -spacing {M2 0.072 M3 0.072 M4 0.096 M5 0.096}
set spread [[ord::get_db_block] findNonDefaultRule spread]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    $net setNonDefaultRule $spread
  }
}

set eco_fillers {}
foreach vt {R L SL} {
  foreach cell $filler_cells {
    lappend eco_fillers [regsub {_R$} $cell _$vt]
  }
}
set eco_route_options {-droute_end_iter 2}
source flow/common/eco.tcl
