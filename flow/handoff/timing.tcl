set check "hand-off timing"
source checks/common.tcl

set level [need LEVEL]
set mode [need MODE]
set corner [need CORNER]
set report [need REPORT]
set slacks [need SLACKS]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# The top, alone with the lanes' views or flat with their netlists, is
# loaded by the flat timing check, which also writes its figures.
if {$level eq "mlse_lane"} {
  read_libraries $corner
  read_verilog [need_file [need LANE_NETLIST]]
  link_design mlse_lane
  set spef [need_file [need LANE_SPEF]]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [need_file [need SDC]]
  read_spef $spef
  check_annotation
} else {
  source checks/flat_timing.tcl
}

# setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min typ max} $corner]
set kind [dict get {max setup min hold} $side]

proc worst {paths} {
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

set file [open $slacks w]
proc row {what name found} {
  global file kind corner
  if {$found eq ""} {
    puts $file [format "%-6s %-6s %-7s %-16s %10s" $kind $corner $what $name untimed]
  } else {
    lassign $found slack from to
    puts $file [format "%-6s %-6s %-7s %-16s %10.1f  %s -> %s" $kind $corner $what $name $slack $from $to]
  }
}

# each clock, by the clock of the capturing register
set clocks [dict create]
foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set name [expr {$clock eq "" ? "none" : [get_property $clock full_name]}]
  dict lappend clocks $name $path
}
dict for {name paths} $clocks {
  row clock $name [worst $paths]
}

# each port group, named by the prefix of its ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set prefix [expr {[regexp {^([a-z]+_)} $name -> head] ? "${head}*" : [regsub {\[.*} $name {}]}]
  dict lappend port_groups "[get_property $port direction] $prefix" $port
}
foreach key [lsort [dict keys $port_groups]] {
  lassign $key direction prefix
  set ports [dict get $port_groups $key]
  if {[llength $ports] == 1} {
    set prefix [get_full_name [lindex $ports 0]]
  }
  if {$direction eq "input"} {
    set found [worst [find_timing_paths -from $ports -path_delay $side -group_path_count 1]]
  } else {
    set found [worst [find_timing_paths -to $ports -path_delay $side -group_path_count 1]]
  }
  row [expr {$direction eq "input" ? "in" : "out"}] $prefix $found
}
close $file

# the worst paths in full
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $report
puts "$kind groups of $level $mode at $corner in $slacks"
