source flow/common/libraries.tcl
read_db $::env(OUT)/floorplan.odb
source flow/common/timing.tcl
source flow/common/netlist_trace.tcl
source flow/mlse_top/settings.tcl
set_thread_count $router_threads

# the router's own settings, kept with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set block [ord::get_db_block]

# The rail request and the isolation enables stay out of scan, so that a
# shift never switches the rail or a clamp.
set scan_excluded_insts [list [[source_of [[$block findBTerm vdd_sw_req] getNet]] getInst]]
foreach group [$block getGroups] {
  if {![string match clamps_* [$group getName]]} {
    continue
  }
  foreach clamp [$group getInsts] {
    foreach iterm [signal_inputs $clamp] {
      set source [source_of [$iterm getNet]]
      if {$source ne "" && ![string match *dbBTerm* $source]} {
        set inst [$source getInst]
        if {[$inst findITerm CLK] ne "NULL" && $inst ni $scan_excluded_insts} {
          lappend scan_excluded_insts $inst
        }
      }
    }
  }
}
source flow/common/scan_swap.tcl

# Each lane's root clock gate and the flip-flop that drives its enable are
# fixed beside the lane's clock pin before the first spread, so that the
# enable's logic is placed around them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_low_x [[$block getCoreArea] xMin]
set spine_low [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  }
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "mlse_lane"} {
    continue
  }
  set clock_pin [$lane findITerm clk]
  set gate [[driver_of [$clock_pin getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "place: the clock of [$lane getName] comes from [$gate getName], not from a clock gate"
  }
  set enable_flop [[source_of [[$gate findITerm ENA] getNet]] getInst]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  # the gate takes the row at the lane's edge, the flip-flop the next one
  if {[$pin_box yMin] < ($spine_low + $spine_high) / 2} {
    set rows [list $spine_low [expr {$spine_low + $row_height}]]
  } else {
    set rows [list [expr {$spine_high - $row_height}] [expr {$spine_high - 2 * $row_height}]]
  }
  foreach inst [list $gate $enable_flop] y $rows {
    set width [[$inst getMaster] getWidth]
    set x [expr {$core_low_x + (($pin_x - $width / 2 - $core_low_x) / $site_width) * $site_width}]

    # step east past any tap in the way
    foreach tap $taps {
      set box [$tap getBBox]
      if {[$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
        set x [$box xMax]
      }
    }
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "place: [$gate getName] and [$enable_flop getName] at the clock pin of [$lane getName]"
}

# a first spread, only for the chain order
global_placement -density $place_density
source flow/common/scan_stitch.tcl

global_placement -incremental -timing_driven -routability_driven -density $place_density

# every port that switches meets a buffer of its own
buffer_ports
source flow/common/keep_port_buffers.tcl

# Timing-driven placement can leave a port's one buffer far inside the
# spine, and the kept port net can then never be split. The buffers of the
# east and west ports are moved beside their pins, and repair buffers the
# nets behind them.
set core [$block getCoreArea]
set die [$block getDieArea]
set moved_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  if {[$pin xMin] > [$die xMin] && [$pin xMax] < [$die xMax]} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set x [expr {[$pin xMin] > [$die xMin] ? [$core xMax] - [$master getWidth] : [$core xMin]}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + ((([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_port_buffers
}
puts "place: $moved_port_buffers port buffers beside their pins"

# Timing repair would merge a clamp into the logic behind it, so the
# clamps are kept as they are once their outputs have port buffers.
set kept_clamps 0
foreach group [$block getGroups] {
  if {![string match clamps_* [$group getName]]} {
    continue
  }
  foreach clamp [$group getInsts] {
    $clamp setDoNotTouch 1
    incr kept_clamps
  }
}
puts "place: $kept_clamps clamps kept"

# scan_en and the resets reach every flip-flop and get buffer trees here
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
