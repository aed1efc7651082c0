# Timing ECO on the routed database of a level. The level's eco.tcl reads
# the database and its settings, and sets eco_fillers and eco_route_options.
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/eco.spef
read_spef $::env(OUT)/eco.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts "eco: routed at [format %.1f $setup] ps setup and [format %.1f $hold] ps hold, $slew slew and $capacitance capacitance violations"

# nothing to mend: the routed database passes on unchanged
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0} {
  puts "eco: nothing to mend"
  write_db $::env(OUT)/eco.odb
  write_def $::env(OUT)/eco.def
  write_verilog $::env(OUT)/eco.v
  file copy -force $::env(OUT)/route_drc.rpt $::env(OUT)/eco_drc.rpt
  set stage eco
  source flow/common/place_report.tcl
  source flow/common/route_report.tcl
  exit
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $states
}

# repair on the extracted wires
remove_fillers
set before [cell_states $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that kept their size are locked through legalization, so that only
# new and resized cells move and few nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of every new, moved or resized cell are routed again
set after [cell_states $block]
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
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

filler_placement $eco_fillers
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(OUT)/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  {*}$eco_route_options -verbose 1

# the patch must route clean, as the route stage must
source flow/common/router_violations.tcl
set violations [router_violations $::env(OUT)/eco_drc.rpt]
if {$violations > 0} {
  write_db $::env(OUT)/eco_failed.odb
  error "eco: the detailed route left $violations violations"
}
check_antennas -report_file $::env(OUT)/eco_antenna.rpt

write_db $::env(OUT)/eco.odb
write_def $::env(OUT)/eco.def
write_verilog $::env(OUT)/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/eco.spef
read_spef $::env(OUT)/eco.spef
set stage eco
source flow/common/place_report.tcl
source flow/common/route_report.tcl
