proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# port or cell output behind buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $driver
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return ""
}

# clock port behind clock gates, buffers and inverters
proc clock_root {clock_iterm} {
  set net [$clock_iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [source_of $net]
    if {$source eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm CLK] getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# first stage of a synchronizer: its data comes from another clock or an asynchronous port
proc is_sync_first_stage {flop asynchronous_ports} {
  set source [source_of [[$flop findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  if {[string match *dbBTerm* $source]} {
    return [expr {[$source getName] in $asynchronous_ports}]
  }
  set inst [$source getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    return 0
  }
  return [expr {[clock_root $clock_pin] ne [clock_root [$flop findITerm CLK]]}]
}
