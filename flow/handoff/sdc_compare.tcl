lassign $argv name source_path written_path

# corner side group slack, one a line
proc read_slacks {path} {
  set file [open $path]
  set slacks [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\w+) (max|min) (\S+) (-?[0-9.]+)$} $line -> corner side group slack]} {
      puts "FAIL sdc read-back $::name: unparsed line in $path: $line"
      exit 1
    }
    dict set slacks [list $corner $side $group] $slack
  }
  close $file
  if {[dict size $slacks] == 0} {
    puts "FAIL sdc read-back $::name: no slack in $path"
    exit 1
  }
  return $slacks
}

set source [read_slacks $source_path]
set written [read_slacks $written_path]

# the file holds four decimals, so the slacks agree to a hundredth of a ps
set status 0
puts [format "%-16s %-6s %-6s %-8s %10s %10s" constraints corner check group source written]
foreach key [lsort -unique [concat [dict keys $source] [dict keys $written]]] {
  lassign $key corner side group
  set check [dict get {max setup min hold} $side]
  set before [expr {[dict exists $source $key] ? [dict get $source $key] : "none"}]
  set after [expr {[dict exists $written $key] ? [dict get $written $key] : "none"}]
  set mark ""
  if {$before eq "none" || $after eq "none" || abs($before - $after) > 0.01} {
    set mark "  differs"
    set status 1
  }
  puts [format "%-16s %-6s %-6s %-8s %10s %10s%s" $name $corner $check $group $before $after $mark]
}
if {$status} {
  puts "FAIL sdc read-back $name: the written constraints time differently from the source"
}
exit $status
