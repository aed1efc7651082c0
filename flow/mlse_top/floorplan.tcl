source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design mlse_top
source flow/common/timing.tcl
source flow/mlse_top/settings.tcl
set_thread_count $router_threads

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# lanes by number, from their instance names
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_lane"} {
    regexp {(\d+)} [$inst getName] -> number
    dict set lanes $number $inst
  }
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "expected lanes 0 to 7, found [lsort [dict keys $lanes]]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# die from the lanes, the channels and the spine
lassign $edge_margin margin_x margin_y
set lane_pitch [expr {round(($lane_width + $lane_channel) / $lane_step) * $lane_step}]
set die_width [expr {2 * $margin_x + 3 * $lane_pitch + $lane_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
set spine_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ne $lane_master} {
    set spine_cell_area [expr {$spine_cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set spine_track_height [expr {$spine_bus_bits / ($spine_tracks_per_um * $spine_track_share)}]
set spine_area_height [expr {$spine_cell_area / ($spine_cell_share * $core_width) + $row_step}]
set spine_height [expr {ceil(max($spine_track_height, $spine_area_height) / $row_step) * $row_step}]
set south_top [expr {$margin_y + ceil($lane_height / $row_step) * $row_step}]
set north_bottom [expr {$south_top + $spine_height}]
set die_height [expr {$north_bottom + $lane_height + $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, lane pitch $lane_pitch um, spine $spine_height um"
puts "floorplan: spine cells [format %.0f $spine_cell_area] um2, height [format %.2f $spine_track_height] um by tracks and [format %.2f $spine_area_height] um by area"

# column c holds lane c to the south and lane c+4, mirrored, to the north
dict for {number lane} $lanes {
  set column [expr {$number % 4}]
  set x [expr {$margin_x + $column * $lane_pitch}]
  if {$number < 4} {
    place_macro -macro_name [$lane getName] -location [list $x $margin_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$lane getName] -location [list $x $north_bottom] -orientation MX -exact
  }
  $lane setPlacementStatus FIRM
}

# Standard cells stand only in the spine, and its outer rows stay empty,
# because their rails would lie on the lanes' obstructions at the edges.
set spine_low [expr {round($south_top * $dbu)}]
set spine_high [expr {round($north_bottom * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $spine_low || [$box yMax] >= $spine_high} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

# clamps: the gates that the outputs of lanes 4 to 7 drive
set clamps [dict create]
foreach number {4 5 6 7} {
  dict set clamps $number {}
  foreach iterm [[dict get $lanes $number] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getMaster] ne $lane_master} {
        dict lappend clamps $number [$load getInst]
      }
    }
  }
}

# each lane's clamps in a strip along the spine's north edge below it
set strip_low [expr {$north_bottom - $clamp_rows * 0.27}]
dict for {number insts} $clamps {
  set box [[dict get $lanes $number] getBBox]
  set region [odb::dbRegion_create $block clamps_$number]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {round($strip_low * $dbu)}] [$box xMax] $spine_high
  set group [odb::dbGroup_create $region clamps_$number]
  foreach inst $insts {
    $group addInst $inst
  }

  # no buffer may stand between a switched output and its clamp
  foreach iterm [[dict get $lanes $number] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  puts "floorplan: [llength $insts] clamps of lane $number in the spine below it"
}

source flow/mlse_top/pdn.tcl

# pins
set spine_range "[format %.3f $south_top]-[format %.3f $north_bottom]"
set south_low [expr {$die_width / 2 - $south_span / 2}]
set south_range "[format %.3f $south_low]-[format %.3f [expr {$south_low + $south_span}]]"
foreach {edge patterns range} [list left $west_ports $spine_range right $east_ports $spine_range bottom $south_ports $south_range] {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set_io_pin_constraint -region $edge:$range -pin_names $names
}
place_pins -hor_layers $side_layers -ver_layers $south_layers

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
