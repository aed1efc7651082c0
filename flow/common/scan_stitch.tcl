source flow/common/netlist_trace.tcl

set dbu [$block getDefUnits]
set band [expr {round(2.16 * $dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over bands across the longer side: the first half of the flops
# goes out, the second half comes back, so a chain starts and ends near its pins.
proc chain_order {flops start} {
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[center $flop]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set wide [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]}]
  if {$wide} {
    set along 1
    set across 2
  } else {
    set along 2
    set across 1
  }
  set middle [lindex [lsort -integer [lmap point $points {lindex $point $across}]] [expr {[llength $points] / 2}]]
  set first_low [expr {[lindex $start [expr {$across - 1}]] <= $middle}]
  set start_along [lindex $start [expr {$along - 1}]]
  set along_values [lmap point $points {lindex $point $along}]
  set along_low [expr {abs($start_along - [tcl::mathfunc::min {*}$along_values]) <= abs($start_along - [tcl::mathfunc::max {*}$along_values])}]

  set halves [list {} {}]
  foreach point $points {
    set low [expr {[lindex $point $across] < $middle}]
    set half [expr {$low == $first_low ? 0 : 1}]
    lset halves $half [linsert [lindex $halves $half] end $point]
  }

  set order {}
  foreach half {0 1} {
    set outward [expr {$half == 0 ? $along_low : !$along_low}]
    set bands [dict create]
    foreach point [lindex $halves $half] {
      dict lappend bands [expr {[lindex $point $along] / $::band}] $point
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {!$outward} {
      set band_keys [lreverse $band_keys]
    }
    set rising 1
    foreach key $band_keys {
      set sorted [lsort -integer -index $across [dict get $bands $key]]
      if {!$rising} {
        set sorted [lreverse $sorted]
      }
      foreach point $sorted {
        lappend order [lindex $point 0]
      }
      set rising [expr {!$rising}]
    }
  }
  return $order
}

# scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
  }
}

set chains_by_clock [dict create]
dict for {chain clock} $scan_chains {
  dict lappend chains_by_clock $clock $chain
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan: [llength $flops] flip-flops on clock '$clock' have no chain"
  }
}

dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan: no scan flip-flops on clock $clock"
  }

  # split by x into chains of equal length
  set flops [lsort -integer -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} [dict get $flops_by_clock $clock]]
  set count [llength $chains]
  set total [llength $flops]
  set chains [lsort -integer $chains]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set part [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set order [chain_order $part [port_center "scan_in\[$chain\]"]]

    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_sync_first_stage [lindex $order $last] $asynchronous_ports]} {
      incr last -1
    }
    if {$last != [llength $order] - 1} {
      set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The scan output leaves its tie cell for the last flip-flop. The tie
    # cell and the buffers behind it go too, once they drive nothing, or
    # their net would keep the port's name and a second driver.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
      set further "NULL"
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set further [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
          break
        }
        odb::dbInst_destroy $inst
      }
      if {[llength [$tied getITerms]] > 0} {
        break
      }
      odb::dbNet_destroy $tied
      set tied $further
    }
    puts "scan: chain $chain on $clock, [llength $order] flip-flops"
  }
}
