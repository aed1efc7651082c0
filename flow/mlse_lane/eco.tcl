source flow/common/libraries.tcl
read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/mlse_lane/settings.tcl
set_thread_count $router_threads
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/eco.spef
read_spef $::env(OUT)/eco.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts "routed: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slew slew and $capacitance capacitance violations"

# a routed lane with nothing to mend passes on as it is
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0} {
  puts "nothing to mend"
  write_db $::env(OUT)/eco.odb
  write_def $::env(OUT)/eco.def
  set stage eco
  source flow/common/place_report.tcl
  exit
}

# cells as they stand, so that the nets of new, moved and resized ones are found
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalization, so that few wires
# have to be routed again.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
file delete $::env(OUT)/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $::env(OUT)/eco_congestion.rpt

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
detailed_route -output_drc $::env(OUT)/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas

write_db $::env(OUT)/eco.odb
write_def $::env(OUT)/eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/eco.spef
read_spef $::env(OUT)/eco.spef
set stage eco
source flow/common/place_report.tcl
source flow/common/route_report.tcl
