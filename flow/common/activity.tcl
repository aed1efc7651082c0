# Activity from a SAIF file. Synthesis renames the nets, so the signals are
# kept by their RTL names below the scope, for matching registers by their
# RTL bit, clock gates by their wrapper's gated clock and SRAM outputs by pin.
proc read_activity {path depth} {
  global signals tick duration
  set signals [dict create]
  set levels {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE (\d+) *(\w+)\)} $line -> scale unit]} {
      set tick [expr {$scale * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\(DURATION ([\d.]+)\)} $line -> value]} {
      set duration $value
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend levels [string map {\\ {}} $name]
    } elseif {[regexp {^\(NET} $line]} {
      lappend levels {}
    } elseif {[regexp {^\((\S+) .*\(T0 (\d+)\).*\(T1 (\d+)\).*\(TC (\d+)\)} $line -> name low high toggles]} {
      set signal_path [lrange $levels $depth end-1]
      lappend signal_path [string map {\\ {}} $name]
      dict set signals [join $signal_path .] [list $low $high $toggles]
    } elseif {$line eq ")"} {
      set levels [lrange $levels 0 end-1]
    }
  }
  close $file
}

# one driver pin from one signal, per cycle of clk
proc annotate {pin signal inverted} {
  global signals cycles
  if {![dict exists $signals $signal]} {
    return 0
  }
  lassign [dict get $signals $signal] low high toggles
  set duty 0.5
  if {$low + $high > 0} {
    set duty [expr {double($high) / ($low + $high)}]
  }
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -clock clk -activity [expr {$toggles / $cycles}] -duty $duty
  return 1
}
