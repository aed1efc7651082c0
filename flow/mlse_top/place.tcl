source flow/common/libraries.tcl
read_db $::env(OUT)/floorplan.odb
source flow/common/timing.tcl
source flow/common/netlist_trace.tcl
source flow/mlse_top/settings.tcl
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

# a first spread, only for the chain order
global_placement -density $place_density
source flow/common/scan_stitch.tcl

global_placement -incremental -timing_driven -routability_driven -density $place_density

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
