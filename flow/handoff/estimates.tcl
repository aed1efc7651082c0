lassign $argv list_path input output
set file [open $list_path]
set ports {}
while {[gets $file line] >= 0} {
  if {![regexp {^port (\S+)$} $line -> port]} {
    puts "FAIL estimates: unparsed line in $list_path: $line"
    exit 1
  }
  lappend ports $port
}
close $file

# The clock reaches the SRAMs' clock pins, so its checks and tree take
# them in; a data pin is listed only where its path meets an SRAM.
if {[llength $ports] == 0} {
  set note "No arc of this view passes through the coefficient SRAMs (fakeram_256x64)."
} else {
  set note "Estimates: the arcs of [join $ports {, }] take in the coefficient SRAMs (fakeram_256x64),\
    whose Liberty view is typical only and is used at every corner with a 10% derate.\
    No other pin has an arc through an SRAM."
}

set file [open $input]
set text [read $file]
close $file
if {![regexp -indices {\nlibrary \([^\n]*\{\n} $text at]} {
  puts "FAIL estimates: no library group in $input"
  exit 1
}
set head [lindex $at 1]
set file [open $output w]
puts -nonewline $file [string range $text 0 $head]
puts $file "  /* $note */"
puts -nonewline $file [string range $text [expr {$head + 1}] end]
close $file
puts "[file tail $output]: $note"
