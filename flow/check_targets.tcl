set level $::env(LEVEL)
set out $::env(OUT)
source flow/common/netlist_trace.tcl
# a settings file of another name can be held to the same targets
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source flow/$level/settings.tcl
}

# one missed target fails the run
set failures 0
proc judge {ok item figure} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $item $figure]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc on_edge {bterm edge} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  switch $edge {
    top {return [expr {[$box yMax] == [$die yMax]}]}
    bottom {return [expr {[$box yMin] == [$die yMin]}]}
    left {return [expr {[$box xMin] == [$die xMin]}]}
    right {return [expr {[$box xMax] == [$die xMax]}]}
  }
}

proc supply_layers {} {
  set layers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  return [lsort -unique $layers]
}

proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [master_area $inst]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# The utilization target holds for the synthesized netlist, taps and
# macros, so it is read from the floorplan, before scan and repair, in a
# session of its own.
read_db $out/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
if {$::env(STAGE) eq "floorplan"} {
  puts "check $level: die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"
  if {$level eq "mlse_lane"} {
    set synthesized [utilization $block]
    judge [expr {abs($synthesized - 54.0) <= 1.0}] "utilization at synthesis" "[format %.1f $synthesized] % (54 +- 1)"
  }
  exit [expr {$failures > 0}]
}
puts "check $level: placed utilization [format %.1f [utilization $block]] %"

# The routed level keeps the outline that the floorplan sized for the
# utilization target, and its wires keep to the level's layers.
if {$::env(STAGE) eq "final"} {
  set channel [open $out/floorplan.def]
  set floorplan_die ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set floorplan_die [list $x0 $y0 $x1 $y1]
      break
    }
  }
  close $channel
  set final_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  judge [expr {$floorplan_die eq $final_die}] "outline of the floorplan" "[um [$die dx]] x [um [$die dy]] um, floorplan [join $floorplan_die { }]"

  set top_layer [expr {$level eq "mlse_lane" ? 6 : 7}]
  set high_wire 0
  set high_via 0
  set section ""
  set channel [open $out/final.def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)} $line -> section]} {
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) M(\d+)} $line] {
      set high_wire [expr {max($high_wire, $layer)}]
    }
    foreach {match lower upper} [regexp -all -inline {VIA(\d)(\d)} $line] {
      set high_via [expr {max($high_via, $upper)}]
    }
  }
  close $channel
  judge [expr {$high_wire > 0 && $high_wire <= $top_layer && $high_via <= $top_layer}] "routed layers" "signal wires to M$high_wire, vias to M$high_via (to M$top_layer)"
}

# every supply pin on a supply net, and each supply net in one piece
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $unconnected] == 0}] "supply pins" "[llength $unconnected] unconnected [lrange $unconnected 0 2]"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    judge [expr {![catch {check_power_grid -net [$net getName]}]}] "[$net getName] grid" "check_power_grid"
  }
}

# routing layers of the flow's settings and of the database
set high_signal [lindex [split $signal_layers -] 1]
set high_clock [lindex [split $clock_layers -] 1]
set supply [supply_layers]
set pin_top 0
foreach bterm [signal_bterms] {
  foreach layer [pin_layers $bterm] {
    set pin_top [expr {max($pin_top, [layer_number $layer])}]
  }
}
if {$level eq "mlse_lane"} {
  set top_signal 6
  set top_supply 6
} else {
  set top_signal 7
  set top_supply 9
}
judge [expr {[layer_number $high_signal] <= $top_signal && [layer_number $high_clock] <= $top_signal}] "signal layers" "$signal_layers, clock $clock_layers (to M$top_signal)"
judge [expr {$pin_top <= $top_signal}] "pin layers" "to M$pin_top (to M$top_signal)"
judge [expr {[layer_number [lindex [lsort -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} $supply] end]] == $top_supply}] "supply layers" "[join $supply { }] (to M$top_supply)"

set kept_out {}
if {$level eq "mlse_lane"} {
  # SRAMs at the outer edge, flush with the core, pins to the logic
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  judge [expr {[llength $srams] == 2}] "SRAM count" [llength $srams]
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach sram $srams {
    set box [$sram getBBox]
    set orient [$sram getOrient]
    set west [expr {[$box xMax] < $core_middle}]
    set flush [expr {[$box yMin] == [$core yMin] && ($west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax])}]
    set facing [expr {($west && $orient eq "MY") || (!$west && $orient eq "R0")}]
    set side [expr {$west ? "west" : "east"}]
    judge $flush "$side SRAM flush" "[$sram getName] at ([um [$box xMin]], [um [$box yMin]]), core from ([um [$core xMin]], [um [$core yMin]])"
    judge $facing "$side SRAM pins to the logic" "$orient"

    # keep-out along the pins and a halo without rows
    set pin_x [expr {$west ? [$box xMax] : [$box xMin]}]
    set keepout 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      set near [expr {$west ? [$area xMin] - $pin_x : $pin_x - [$area xMax]}]
      if {$near >= 0 && $near <= round($sram_halo * $dbu) + 1 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set keepout [expr {max($keepout, [$area dx])}]
      }
    }
    judge [expr {$keepout >= round(2.0 * $dbu)}] "$side SRAM keep-out at the pins" "[um $keepout] um (2 or more)"
    set row_gap -1
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        set gap [expr {$west ? [$area xMin] - [$box xMax] : [$box xMin] - [$area xMax]}]
        if {$gap >= 0 && ($row_gap < 0 || $gap < $row_gap)} {
          set row_gap $gap
        }
      }
    }
    judge [expr {$row_gap >= round($sram_halo * $dbu) - 1}] "$side SRAM halo" "rows [um $row_gap] um from the pins"
  }

  # signal pins on the edge that faces the spine, on M3 and M5
  set off_edge {}
  set wrong_layer {}
  foreach bterm [signal_bterms] {
    if {![on_edge $bterm top]} {
      lappend off_edge [$bterm getName]
    }
    foreach layer [pin_layers $bterm] {
      if {$layer ni {M3 M5}} {
        lappend wrong_layer [$bterm getName]
      }
    }
  }
  judge [expr {[llength $off_edge] == 0}] "pins on the spine edge" "[llength [signal_bterms]] pins, [llength $off_edge] elsewhere [lrange $off_edge 0 3]"
  judge [expr {[llength $wrong_layer] == 0}] "pins on M3 and M5" "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 3]"
} else {
  # two rows of four lanes, the north row mirrored, columns aligned
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_lane"} {
      regexp {(\d+)} [$inst getName] -> number
      dict set lanes $number $inst
    }
  }
  judge [expr {[lsort -integer [dict keys $lanes]] eq {0 1 2 3 4 5 6 7}}] "lanes" "[dict size $lanes] placed"
  set rows_ok 1
  foreach column {0 1 2 3} {
    set south [dict get $lanes $column]
    set north [dict get $lanes [expr {$column + 4}]]
    if {[$south getOrient] ne "R0" || [$north getOrient] ne "MX" || [[$south getBBox] xMin] != [[$north getBBox] xMin]
        || [[$south getBBox] yMax] >= [[$north getBBox] yMin]} {
      set rows_ok 0
    }
  }
  judge $rows_ok "lane rows" "0 to 3 south (R0), 4 to 7 north (MX) in columns"
  set wrong_rail {}
  dict for {number lane} $lanes {
    set rail [expr {$number >= 4 ? "VDD_SW" : "VDD"}]
    set net [[$lane findITerm VDD] getNet]
    if {$net eq "NULL" || [$net getName] ne $rail} {
      lappend wrong_rail [$lane getName]
    }
  }
  judge [expr {[llength $wrong_rail] == 0}] "lane rails" "0 to 3 on VDD, 4 to 7 on VDD_SW, [llength $wrong_rail] otherwise"
  set widest 0
  foreach first {0 1 2 4 5 6} {
    set gap [expr {[[[dict get $lanes [expr {$first + 1}]] getBBox] xMin] - [[[dict get $lanes $first] getBBox] xMax]}]
    set widest [expr {max($widest, $gap)}]
  }
  judge [expr {$widest <= round(12.0 * $dbu)}] "channels" "[um $widest] um at most (12)"

  # pins by edge: west and east on the spine, the rest south
  set spine_low [[[dict get $lanes 0] getBBox] yMax]
  set spine_high [[[dict get $lanes 4] getBBox] yMin]
  set misplaced {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set edge bottom
    foreach {side patterns} [list left $west_ports right $east_ports] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    set on_spine [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
    if {![on_edge $bterm $edge] || ($edge ne "bottom" && !$on_spine)} {
      lappend misplaced $name
    }
  }
  judge [expr {[llength $misplaced] == 0}] "pin edges" "[llength [signal_bterms]] pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

  # clamps beside the pins of their lane
  set far 0
  set clamp_count 0
  foreach group [$block getGroups] {
    if {![regexp {^clamps_(\d+)$} [$group getName] -> number]} {
      continue
    }
    set lane_box [[dict get $lanes $number] getBBox]
    foreach clamp [$group getInsts] {
      incr clamp_count
      set box [$clamp getBBox]
      if {[$box yMax] > [$lane_box yMin] || [$lane_box yMin] - [$box yMin] > round(($clamp_rows * 0.27 + 0.01) * $dbu)
          || [$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} {
        incr far
      }
    }
  }
  judge [expr {$clamp_count > 0 && $far == 0}] "clamps at the lanes' edges" "$clamp_count clamps, $far away from their lane"

  # every load of a switched lane's outputs is one of that lane's clamps
  set unclamped {}
  foreach number {4 5 6 7} {
    set lane [dict get $lanes $number]
    set group [$block findGroup clamps_$number]
    foreach iterm [$lane getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ($group eq "NULL" || [[$load getInst] getGroup] ne $group)} {
          lappend unclamped "[[$load getInst] getName] ([$lane getName] [[$iterm getMTerm] getName])"
        }
      }
    }
  }
  judge [expr {[llength $unclamped] == 0}] "switched outputs into clamps" "[llength $unclamped] loads of lanes 4 to 7 outside their clamps [lrange $unclamped 0 2]"

  # rail request and isolation enables kept out of scan
  set kept_out [list [[[source_of [[$block findBTerm vdd_sw_req] getNet]] getInst] getName]]
  foreach group [$block getGroups] {
    foreach clamp [$group getInsts] {
      foreach iterm [signal_inputs $clamp] {
        set source [source_of [$iterm getNet]]
        if {$source ne "" && ![string match *dbBTerm* $source] && [[$source getInst] findITerm CLK] ne "NULL"} {
          lappend kept_out [[$source getInst] getName]
        }
      }
    }
  }
  set kept_out [lsort -unique $kept_out]
  set scanned [lmap name $kept_out {expr {[is_scan_flop [$block findInst $name]] ? $name : [continue]}}]
  judge [expr {[llength $scanned] == 0}] "rail and clamp registers" "[llength $kept_out] kept out of scan, [llength $scanned] scanned [lrange $scanned 0 3]"
}

# scan chains: from each scan_in through SI and QN to its scan_out, also
# through lanes, buffers and the clamps of switched lanes
proc group_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc chain_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          lappend found [list port [$port getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] getName] eq "mlse_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> lane_chain]} {
          lappend found [list lane $inst "scan_out\[$lane_chain\]"]
        } elseif {[is_repeater $inst] || [string match clamps_* [group_of $inst]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops $inst 0
  } elseif {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
foreach chain [lsort -integer $chains] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set domains {}
  set length 0
  set through {}
  set last ""
  set end "nothing"
  set forks 0
  while {$net ne "NULL"} {
    set found [chain_next $net]
    if {[llength $found] != 1} {
      set forks [llength $found]
      break
    }
    lassign [lindex $found 0] kind element lane_output
    if {$kind eq "port"} {
      set end $element
      break
    }
    if {$kind eq "flop"} {
      if {[dict get $scan_flops $element] > 0} {
        break
      }
      incr length
      dict incr scan_flops $element
      lappend clocks [clock_root [$element findITerm CLK]]
      lappend domains always_on
      set net [[$element findITerm QN] getNet]
    } else {
      regexp {(\d+)} [$element getName] -> number
      lappend through $number
      lappend clocks [clock_root [$element findITerm clk]]
      lappend domains [expr {$number >= 4 ? "switched" : "always_on"}]
      set net [[$element findITerm $lane_output] getNet]
    }
    set last $element
  }
  set clocks [lsort -unique $clocks]
  set domains [lsort -unique $domains]
  set sync_end [expr {$last ne "" && [is_scan_flop $last] && [is_sync_first_stage $last $asynchronous_ports]}]
  set ok [expr {$end eq "scan_out\[$chain\]" && [llength $clocks] == 1 && [llength $domains] == 1 && !$sync_end}]
  set note [expr {$forks > 1 ? ", forks to $forks" : ""}][expr {$sync_end ? ", last on a synchronizer" : ""}]
  set lanes_note [expr {[llength $through] > 0 ? " through lane [join $through {, }]" : ""}]
  judge $ok "scan chain $chain" "$length flops$lanes_note, clock [join $clocks { }], [join $domains { }], ends at $end$note"
}
set twice 0
set missing 0
dict for {flop count} $scan_flops {
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr twice
  }
}
judge [expr {[llength $chains] > 0 && $missing == 0 && $twice == 0}] "scan coverage" "[dict size $scan_flops] scan flops, $missing outside the chains, $twice in two"
set unscanned [lmap flop $plain_flops {expr {[$flop getName] in $kept_out ? [continue] : [$flop getName]}}]
judge [expr {[llength $unscanned] == 0}] "plain flip-flops" "[llength $plain_flops] left, [llength $unscanned] of them not kept out on purpose"

# every scan enable comes from scan_en, which drives a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set stray 0
foreach flop [dict keys $scan_flops] {
  set source [source_of [[$flop findITerm SE] getNet]]
  if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en"} {
    incr stray
  }
}
set fanout [llength [$enable getITerms]]
judge [expr {$stray == 0 && $fanout <= 32}] "scan enable tree" "port drives $fanout pins, $stray scan flops off the tree"

if {$failures > 0} {
  puts "check $level: $failures targets missed"
  exit 1
}
puts "check $level: all targets met"
