set check "idle power"
source [file join [file dirname [info script]] common.tcl]

set run [need RUN]
set result [need RESULT]
set top [need TOP]
set lane [need LANE]
set top_netlist [need_file [need TOP_NETLIST]]
set lane_netlist [need_file [need LANE_NETLIST]]
set activity [need_file [need ACTIVITY]]
set scope [string map {. /} [need ACTIVITY_SCOPE]]
set corner [need CORNER]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file delete $result

read_libraries $corner
read_verilog $lane_netlist
read_verilog $top_netlist

# The hierarchy is kept, because a lane's parasitics are read onto its instance.
if {[catch {link_design -hier $top} message]} {
  puts $message
  puts "FAIL idle power: $top does not link"
  exit 1
}

set instances [lane_instances $top_netlist $lane]

# parasitics of both levels, the lane's on each instance
set parasitics "none, pin loads only"
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
if {($top_spef eq "") != ($lane_spef eq "")} {
  puts "FAIL idle power: parasitics for one level only"
  exit 1
}
if {$top_spef ne ""} {
  read_spef [need_file $top_spef]
  foreach instance $instances {
    read_spef -path $instance [need_file $lane_spef]
  }
  set parasitics "top $top_spef, lanes $lane_spef"
}

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
read_sdc [need_file [need SDC]]
if {$top_spef ne ""} {
  read_spef $top_spef
  check_annotation
}

# ports, by name
read_saif -scope $scope $activity

# the rest of the file, matched by instance name
set depth [llength [split $scope /]]
source [file join [file dirname [info script]] .. flow common activity.tcl]
read_activity $activity $depth
if {![info exists tick] || ![info exists duration] || [dict size $signals] == 0} {
  puts "FAIL idle power: $activity holds no timescale, duration or signal"
  exit 1
}

set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set cycles [expr {$duration * $tick / $period}]
puts [format "activity of %s: %.1f ns, %.0f cycles of clk, %d signals" $run [expr {$duration * $tick * 1e9}] \
  $cycles [dict size $signals]]

# the instance name as the file names it, with the lane's path joined by a dot
proc rtl_name {cell} {
  return [string map {/ .} [get_full_name $cell]]
}

# Registers are named after their RTL bit plus the kind of flip-flop, and a
# scan flip-flop gives only QN, which carries the inverted bit.
set registers 0
set matched 0
set missed {}
foreach cell [get_cells -hierarchical -filter "is_sequential == true && ref_name !~ ICG*"] {
  incr registers
  set found 0
  if {[regsub {\$_[A-Za-z0-9_]+$} [rtl_name $cell] {} signal]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set inverted [string equal [get_property $pin lib_pin_name] QN]
      set found [expr {[annotate $pin $signal $inverted] || $found}]
    }
  }
  if {$found} {
    incr matched
  } else {
    lappend missed [get_full_name $cell]
  }
}
puts "registers matched: $matched of $registers"

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gates_matched 0
set gates_missed {}
foreach cell $gates {
  set wrapper [regsub {\.[^.]+$} [rtl_name $cell] {}]
  if {[annotate [get_pins -of_objects $cell -filter "direction == output"] $wrapper.gated_clk 0]} {
    incr gates_matched
  } else {
    lappend gates_missed [get_full_name $cell]
  }
}
puts "clock gates matched: $gates_matched of [llength $gates]"

set macros [get_cells -hierarchical -filter "ref_name =~ [need MACROS]"]
set macro_pins 0
set macro_pins_matched 0
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    incr macro_pins
    incr macro_pins_matched [annotate $pin [rtl_name $cell].[get_property $pin lib_pin_name] 0]
  }
}
puts "macros: [llength $macros], outputs matched: $macro_pins_matched of $macro_pins"

# A register that no RTL bit names would take a guessed activity, so the
# figure would no longer rest on the simulation.
if {$matched < $registers || $gates_matched < [llength $gates] || $macro_pins_matched < $macro_pins} {
  foreach name [lrange [concat $missed $gates_missed] 0 9] {
    puts "not matched: $name"
  }
  puts "FAIL idle power: [expr {$registers - $matched}] registers, [expr {[llength $gates] - $gates_matched}] clock gates\
    and [expr {$macro_pins - $macro_pins_matched}] macro outputs have no activity in $activity"
  exit 1
}
report_activity_annotation

# standard cells are the total without the SRAMs, which sign-off counts apart
sta::redirect_string_begin
report_power -corner $corner -digits 6 -format json
set report [sta::redirect_string_end]
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set pattern [string map [list GROUP $group] {"GROUP":\s*\{([^\}]*)\}}]
  if {![regexp $pattern $report -> body]} {
    puts "FAIL idle power: report_power gave no $group group:\n$report"
    exit 1
  }
  foreach kind {internal switching leakage total} {
    set pattern [string map [list KIND $kind] {"KIND":\s*([-0-9.eE+]+)}]
    if {![regexp $pattern $body -> value]} {
      puts "FAIL idle power: no $kind power in the $group group"
      exit 1
    }
    dict set groups $group $kind $value
  }
}
sta::redirect_string_begin
report_power -corner $corner -digits 6 -format json -instances $macros
set report [sta::redirect_string_end]
set macro_power 0
set counted 0
foreach {whole value} [regexp -all -inline {"total":\s*([-0-9.eE+]+)} $report] {
  set macro_power [expr {$macro_power + $value}]
  incr counted
}
if {$counted != [llength $macros]} {
  puts "FAIL idle power: report_power gave $counted of [llength $macros] macros"
  exit 1
}
set total [dict get $groups Total total]
set cells [expr {$total - $macro_power}]

set file [open $result w]
puts $file "run $run"
puts $file [format "cycles %.0f" $cycles]
puts $file "lanes [llength $instances]"
puts $file "registers $registers"
puts $file "corner $corner"
puts $file "parasitics $parasitics"
foreach group {Sequential Combinational Clock Macro} {
  puts $file [format "%s_mw %.4f" [string tolower $group] [expr {[dict get $groups $group total] * 1e3}]]
}
puts $file [format "leakage_mw %.4f" [expr {[dict get $groups Total leakage] * 1e3}]]
puts $file [format "sram_mw %.4f" [expr {$macro_power * 1e3}]]
puts $file [format "cells_mw %.4f" [expr {$cells * 1e3}]]
close $file
puts [format "power of %s at %s: standard cells %.3f mW (leakage %.3f mW), SRAMs %.3f mW left out, parasitics %s" \
  $run $corner [expr {$cells * 1e3}] [expr {[dict get $groups Total leakage] * 1e3}] [expr {$macro_power * 1e3}] $parasitics]

# idle against the workload, both by this same analysis
if {![info exists ::env(WORKLOAD_RESULT)]} {
  exit 0
}
set file [open [need_file $::env(WORKLOAD_RESULT)]]
set workload [dict create]
while {[gets $file line] >= 0} {
  if {![regexp {^(\w+) (.+)$} $line -> key value]} {
    puts "FAIL idle power: unparsed line in $::env(WORKLOAD_RESULT): $line"
    exit 1
  }
  dict set workload $key $value
}
close $file
foreach key {run cells_mw parasitics corner registers} {
  if {![dict exists $workload $key]} {
    puts "FAIL idle power: no $key in $::env(WORKLOAD_RESULT)"
    exit 1
  }
}
if {[dict get $workload parasitics] ne $parasitics || [dict get $workload corner] ne $corner
    || [dict get $workload registers] != $registers} {
  puts "FAIL idle power: the [dict get $workload run] figure comes from another netlist, corner or parasitics"
  exit 1
}
set limit [need LIMIT_PCT]
set share [expr {100.0 * $cells * 1e3 / [dict get $workload cells_mw]}]
puts [format "%-10s %12s" run "cells (mW)"]
puts [format "%-10s %12.3f" [dict get $workload run] [dict get $workload cells_mw]]
puts [format "%-10s %12.3f" $run [expr {$cells * 1e3}]]
if {$share > $limit} {
  puts [format "FAIL idle power: %s is %.2f%% of %s, against at most %g%%" $run $share [dict get $workload run] $limit]
  exit 1
}
puts [format "pass idle power: %s is %.2f%% of %s, against at most %g%%" $run $share [dict get $workload run] $limit]
