source flow/common/libraries.tcl
read_db $::env(OUT)/place.odb
source flow/common/timing.tcl
source flow/common/netlist_trace.tcl
source flow/mlse_lane/settings.tcl
set_thread_count $router_threads
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the flip-flops, so their clock pins are taken off
# the net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_max_slew -clock_path [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

# Each SRAM gets a buffer of its own at its clock pin, fed from the net
# of the nearest leaf buffer of its old net's tree, because its 25 fF clock
# pin would slow the edges of a shared leaf.
set dbu [$block getDefUnits]
set sram_index 0
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nets [list $root]
  set nearest ""
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    set driver [driver_of $net]
    if {!$leaf || $driver eq "" || [string match *dbBTerm* $driver]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the clock tree for [[$iterm getInst] getName]"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$sram_index]
  set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/clk from [$buffer getName], fed beside [$nearest getName] [format %.1f [expr {double($nearest_distance) / $dbu}]] um away"
  incr sram_index
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source flow/common/timing.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
set stage cts
source flow/common/place_report.tcl

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
