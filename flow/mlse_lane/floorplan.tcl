source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design mlse_lane
source flow/common/timing.tcl
source flow/mlse_lane/settings.tcl
set_thread_count $router_threads

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# core size for the utilization target
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc make_floorplan {core_area} {
  global core_margin core_step
  lassign $core_margin left bottom right top
  lassign $core_step step_x step_y
  set side [expr {sqrt($core_area)}]
  set core_width [snap $side $step_x]
  set core_height [snap $side $step_y]
  set die_width [expr {$left + $core_width + $right}]
  set die_height [expr {$bottom + $core_height + $top}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
}

# the taps' share comes from a first try, because it follows the row count
make_floorplan [expr {$cell_area / $core_utilization}]
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
set tap_area 0.0
set tap_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend tap_insts $inst
  }
}
set core_box [$block getCoreArea]
set tap_share [expr {$tap_area / ([$core_box dx] * double([$core_box dy]) / $dbu / $dbu)}]
foreach inst $tap_insts {
  odb::dbInst_destroy $inst
}
make_floorplan [expr {$cell_area / ($core_utilization - $tap_share)}]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMs in the two outer corners, pins facing the logic
set core_box [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "expected two SRAMs in the lane, found [llength $srams]"
}
lassign $srams sram_west sram_east
set sram_width [expr {double([[$sram_west getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram_west getMaster] getHeight]) / $dbu}]
set core_llx [expr {double([$core_box xMin]) / $dbu}]
set core_lly [expr {double([$core_box yMin]) / $dbu}]
set core_urx [expr {double([$core_box xMax]) / $dbu}]
set core_ury [expr {double([$core_box yMax]) / $dbu}]
place_macro -macro_name [$sram_west getName] -location [list $core_llx $core_lly] -orientation MY -exact
place_macro -macro_name [$sram_east getName] -location [list [expr {$core_urx - $sram_width}] $core_lly] -orientation R0 -exact
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# A soft blockage keeps logic off the SRAM pins, so that the hold buffers
# that the pins need later find room there.
set keepout_top [expr {$core_lly + $sram_height + $sram_halo}]
set west_keepout [expr {$core_llx + $sram_width + $sram_halo}]
set east_keepout [expr {$core_urx - $sram_width - $sram_halo}]
create_blockage -soft -region [list $west_keepout $core_lly [expr {$west_keepout + $sram_pin_keepout}] $keepout_top]
create_blockage -soft -region [list [expr {$east_keepout - $sram_pin_keepout}] $core_lly $east_keepout $keepout_top]

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

source flow/mlse_lane/pdn.tcl

# signal pins on the edge that faces the spine
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set_io_pin_constraint -region $pin_edge:* -pin_names $signal_ports
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_min_tracks -min_distance_in_tracks

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
