source [file join [file dirname [info script]] design.tcl]

# the port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_slacks $::env(SLACKS)
set result $::env(RESULT)
write_sdc -digits 4 $result.written

# The writer names the slow library in every set_driving_cell, which no
# other corner has, so the cell is named alone as in the source.
set file [open $result.written]
set lines [split [string trimright [read $file] \n] \n]
close $file
file delete $result.written

set sdc [open $result w]
set undriven [open $::env(UNDRIVEN) w]
set source [file tail $::env(SDC)]
foreach output [list $sdc $undriven] {
  puts $output "# $source resolved on the final netlist and parasitics with the built clock tree, by flow/handoff/sdc.tcl"
  puts $output "# the reasons for the exceptions stand in the source constraints"
}
puts $undriven "# without set_driving_cell, for timing views"
foreach line $lines {
  if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
    puts $sdc $line
    continue
  }
  puts $sdc $line
  puts $undriven $line
}
close $sdc
close $undriven

# nothing may be left for the reader to compute or fetch
set file [open $result]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/|\[expr} $line]} {
    puts "FAIL sdc: $result line $number is not resolved: $line"
    exit 1
  }
}
close $file
puts "wrote $result, [llength $lines] lines"
