lassign $argv folder runs

# rows of one slack file: check corner kind group slack path
proc read_slacks {path} {
  if {![file readable $path]} {
    return -code error "missing $path"
  }
  set file [open $path]
  set rows {}
  while {[gets $file line] >= 0} {
    if {![regexp {^(setup|hold)\s+(\w+)\s+(\w+)\s+(\S+)\s+(untimed|-?[0-9.]+)(?:\s+(.*))?$} $line -> check corner kind group slack path]} {
      close $file
      return -code error "$path: unparsed line: $line"
    }
    lappend rows [list $kind $group $slack $path]
  }
  close $file
  if {[llength $rows] == 0} {
    return -code error "$path: no row"
  }
  return $rows
}

set status 0
foreach run $runs {
  lassign [split $run _] style mode
  set table [dict create]
  foreach {check corner} {setup slow hold fast} {
    if {[catch {read_slacks $folder/${style}_${mode}_$corner.slacks} rows]} {
      puts "FAIL hand-off timing: $rows"
      set status 1
      continue
    }
    foreach row $rows {
      lassign $row kind group slack path
      dict set table [list $kind $group] $check [list $slack $path]
    }
  }
  puts "$style $mode: setup at SS, hold at FF, in ps"
  puts [format "  %-6s %-16s %9s %9s  %s" "" group setup hold "worst setup path"]
  dict for {key checks} $table {
    lassign $key kind group
    set cells {}
    foreach check {setup hold} {
      lappend cells [expr {[dict exists $checks $check] ? [lindex [dict get $checks $check] 0] : "-"}]
    }
    set path [expr {[dict exists $checks setup] ? [lindex [dict get $checks setup] 1] : ""}]
    puts [format "  %-6s %-16s %9s %9s  %s" $kind $group {*}$cells $path]
  }
  puts ""
}
exit $status
