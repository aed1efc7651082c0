lassign $argv folder modes corners
set keys {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing lanes clocks parasitics}

proc read_result {path} {
  global keys
  if {![file readable $path]} {
    return -code error "missing $path"
  }
  set file [open $path]
  set figures [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\w+) (.+)$} $line -> key value]} {
      close $file
      return -code error "$path: unparsed line: $line"
    }
    dict set figures $key $value
  }
  close $file
  foreach key $keys {
    if {![dict exists $figures $key]} {
      return -code error "$path: no $key"
    }
    if {[string match *_* $key] && ![string is double -strict [dict get $figures $key]]} {
      return -code error "$path: $key is not a number: [dict get $figures $key]"
    }
  }
  return $figures
}

set status 0
set rows {}
foreach mode $modes {
  foreach corner $corners {
    foreach style {flat views} {
      if {[catch {read_result $folder/${style}_${mode}_${corner}.txt} figures]} {
        puts "FAIL flat timing: $figures"
        set status 1
        continue
      }
      dict set results $mode $corner $style $figures
    }
  }
}
if {$status} {
  exit 1
}

# flat against the top with the lane views, in ps
puts [format "%-7s %-6s %28s %28s %22s" "" "" "setup WNS / TNS / failing" "hold WNS / TNS / failing" "flat - views WNS"]
puts [format "%-7s %-6s %14s %13s %14s %13s %11s %10s" mode corner flat views flat views setup hold]
foreach mode $modes {
  foreach corner $corners {
    set flat [dict get $results $mode $corner flat]
    set views [dict get $results $mode $corner views]
    set cells {}
    foreach check {setup hold} {
      foreach figures [list $flat $views] {
        lappend cells [format "%.1f/%.0f/%d" [dict get $figures ${check}_wns] [dict get $figures ${check}_tns] \
          [dict get $figures ${check}_failing]]
      }
    }
    set setup_change [expr {[dict get $flat setup_wns] - [dict get $views setup_wns]}]
    set hold_change [expr {[dict get $flat hold_wns] - [dict get $views hold_wns]}]
    puts [format "%-7s %-6s %14s %13s %14s %13s %11.1f %10.1f" $mode $corner {*}$cells $setup_change $hold_change]
  }
}
set any [dict get $results [lindex $modes 0] [lindex $corners 0] flat]
puts "lanes [dict get $any lanes], clocks [dict get $any clocks], parasitics [dict get $any parasitics]"

foreach mode $modes {
  foreach corner $corners {
    set flat [dict get $results $mode $corner flat]
    foreach check {setup hold} {
      set worst [dict get $flat ${check}_wns]
      if {$worst < 0} {
        puts "FAIL flat timing $check $mode $corner: worst slack $worst ps, [dict get $flat ${check}_failing] endpoints"
        set status 1
      } else {
        puts "pass flat timing $check $mode $corner: worst slack $worst ps"
      }
    }
  }
}
exit $status
