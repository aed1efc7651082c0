source [file join [file dirname [info script]] design.tcl]

# every warning or error while the written file is read is a failure
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set report [sta::redirect_string_end]
if {$failed || [regexp -line {^(Warning|Error).*$} $report line]} {
  puts "FAIL sdc: $::env(SDC) does not read cleanly: [expr {$failed ? $message : $line}]"
  exit 1
}
write_slacks $::env(RESULT)
