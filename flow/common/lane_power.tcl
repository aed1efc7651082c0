# The drop limits are shares of 0.7 V at the workload's power, which is the
# typical corner's supply. POWER_CORNER=slow gives the same figures at SS.
set corner typ
if {[info exists ::env(POWER_CORNER)]} {
  set corner $::env(POWER_CORNER)
}
set ::env(CORNERS) $corner
source flow/common/libraries.tcl
set_thread_count 3

read_db $::env(DATABASE)
source flow/common/timing.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# activity of the workload
set scope [string map {. /} $::env(ACTIVITY_SCOPE)]
read_saif -scope $scope $::env(ACTIVITY)

# The netlist is flat and its nets are renamed, so read_saif matches only the
# ports. Registers, clock gates and macro outputs are matched below by their
# instance names, which keep the RTL's hierarchy.
set depth [llength [split $scope /]]
source flow/common/activity.tcl
read_activity $::env(ACTIVITY) $depth

set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set cycles [expr {$duration * $tick / $period}]
puts [format "activity: %.1f ns, %.0f cycles of clk" [expr {$duration * $tick * 1e9}] $cycles]

# Registers are named after their RTL bit plus the kind of flip-flop. The
# scan flip-flops give only QN, which carries the inverted bit.
set annotated 0
set registers 0
set matched 0
set missed {}
foreach cell [get_cells -filter "is_sequential == true && ref_name !~ ICG*"] {
  set name [get_full_name $cell]
  if {![regsub {\$_[A-Za-z0-9_]+$} $name {} signal]} {
    continue
  }
  incr registers
  set found 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set inverted [string equal [get_property $pin lib_pin_name] QN]
    set found [expr {[annotate $pin $signal $inverted] || $found}]
  }
  if {$found} {
    incr matched
    incr annotated $found
  } elseif {[llength $missed] < 5} {
    lappend missed $name
  }
}
puts "registers matched: $matched of $registers"
if {$missed ne ""} {
  puts "not matched, for example: [join $missed {, }]"
}

# clock gates, by the output of their wrapper
set gates [get_cells -filter "ref_name =~ ICG*"]
set matched 0
foreach cell $gates {
  set wrapper [regsub {\.[^.]+$} [get_full_name $cell] {}]
  incr matched [annotate [get_pins -of_objects $cell -filter "direction == output"] $wrapper.gated_clk 0]
}
incr annotated $matched
puts "clock gates matched: $matched of [llength $gates]"

# macros, by their own pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set cell [get_cells [$inst getName]]
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  set matched 0
  foreach pin $pins {
    incr matched [annotate $pin [get_full_name $cell].[get_property $pin lib_pin_name] 0]
  }
  incr annotated $matched
  puts "macro [get_full_name $cell] outputs matched: $matched of [llength $pins]"
}

# Only drivers are annotated, so the share of nets tells more than that of pins.
set inputs 0
foreach port [all_inputs] {
  if {[dict exists $signals [get_full_name $port]]} {
    incr inputs
  }
}
set outputs 0
foreach port [all_outputs] {
  if {[dict exists $signals [get_full_name $port]]} {
    incr outputs
  }
}
report_activity_annotation
set pins [expr {[llength [get_pins *]] + [llength [all_inputs]] + [llength [all_outputs]]}]
set drivers [expr {[llength [get_pins -filter "direction == output"]] + [llength [all_inputs]]}]
set own [expr {$annotated + $inputs + $outputs}]
puts [format "annotated: %d of %d pins (%.1f%%), %d of %d net drivers (%.1f%%), the rest propagated" \
  $own $pins [expr {100.0 * $own / $pins}] [expr {$annotated + $inputs}] $drivers [expr {100.0 * ($annotated + $inputs) / $drivers}]]

# Each SRAM counts 2 mW, in place of its Liberty power.
report_power -corner $corner -digits 3
set report $::env(OUT)/lane_power_$corner.json
report_power -corner $corner -digits 6 -format json > $report
set file [open $report]
regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.e+]+)} [read $file] -> total
close $file

set report $::env(OUT)/lane_power_macros_$corner.json
set macro_cells [get_cells [lmap inst $macros {$inst getName}]]
report_power -corner $corner -digits 6 -format json -instances $macro_cells > $report
set file [open $report]
set macro_liberty 0
foreach {whole value} [regexp -all -inline {"total":\s*([-0-9.e+]+)} [read $file]] {
  set macro_liberty [expr {$macro_liberty + $value}]
}
close $file

set sram_power 0.002
set cell_power [expr {$total - $macro_liberty}]
set lane_power [expr {$cell_power + [llength $macros] * $sram_power}]
set supply [dict get {slow 0.63 typ 0.7 fast 0.77} $corner]
puts [format "power at %s: cells %.2f mW, SRAMs %d x %.1f mW (Liberty %.2f mW left out), lane %.2f mW, %.1f mA at %.2f V" \
  $corner [expr {$cell_power * 1e3}] [llength $macros] [expr {$sram_power * 1e3}] [expr {$macro_liberty * 1e3}] \
  [expr {$lane_power * 1e3}] [expr {$lane_power / $supply * 1e3}] $supply]

# Drop inside the lane, before the clock tree. The top's M7 straps of each
# net cross the lane's M6 pins every 5.4 um, so each pin is fed there.
set feed_pitch 5.4
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner $corner
}
set dbu [$block getDbUnitsPerMicron]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
  set sources $::env(OUT)/lane_power_$net_name.vsrc
  set file [open $sources w]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x_low [expr {[$box xMin] / double($dbu)}]
        set y_low [expr {[$box yMin] / double($dbu)}]
        set x_high [expr {[$box xMax] / double($dbu)}]
        set y_high [expr {[$box yMax] / double($dbu)}]
        if {$x_high - $x_low >= $y_high - $y_low} {
          set y [expr {($y_low + $y_high) / 2}]
          for {set x [expr {$x_low + $feed_pitch / 2}]} {$x < $x_high} {set x [expr {$x + $feed_pitch}]} {
            puts $file [format "%.3f, %.3f, 1.0, %.2f" $x $y $volts]
          }
        } else {
          set x [expr {($x_low + $x_high) / 2}]
          for {set y [expr {$y_low + $feed_pitch / 2}]} {$y < $y_high} {set y [expr {$y + $feed_pitch}]} {
            puts $file [format "%.3f, %.3f, 1.0, %.2f" $x $y $volts]
          }
        }
      }
    }
  }
  close $file
  set voltages $::env(OUT)/lane_power_$net_name.csv
  analyze_power_grid -net $net_name -corner $corner -vsrc $sources -voltage_file $voltages

  set file [open $voltages]
  gets $file
  set worst 0
  set sum 0
  set count 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place [lindex $fields 0]
    }
  }
  close $file
  puts [format "drop on %s at %s: worst %.2f mV (%.2f%%) at %s, mean %.2f mV over %d pins" $net_name $corner \
    [expr {$worst * 1e3}] [expr {$worst / $supply * 100}] [string map {\\ {}} $place] [expr {$sum / $count * 1e3}] $count]
}
