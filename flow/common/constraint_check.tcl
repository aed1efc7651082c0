# Reads a placed level with one mode's constraints exactly as written and
# fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or overlapping macro, or a supply pin left unconnected.
source flow/common/libraries.tcl
read_db $::env(OUT)/$::env(STAGE).odb

set failures 0
proc judge {ok item figure} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $figure]
  if {!$ok} {
    incr ::failures
  }
}

# object queries that come back empty while reading the constraints
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command args [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::checked_$command $command
}
foreach query $unmatched {
  puts "matches nothing: $query"
}
judge [expr {[llength $unmatched] == 0}] "constraints match" "[llength $unmatched] empty queries"

# endpoints without a timing check, as the constraints leave them; the
# verbose report lists each one on an indented line
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $report "\n"] {
  if {[string match "  *" $line]} {
    incr unconstrained
    if {$unconstrained <= 20} {
      puts "unconstrained: [string trim $line]"
    }
  }
}
judge [expr {$unconstrained == 0}] "constrained endpoints" "$unconstrained unconstrained"

# macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  if {!$inside || !$placed} {
    puts "illegal macro: [$inst getName]"
    incr illegal
  }
}
set overlapping 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "overlapping macros: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
      incr overlapping
    }
  }
}
judge [expr {$illegal == 0 && $overlapping == 0}] "macros legal" "[llength $macros] macros, $illegal outside or unplaced, $overlapping overlaps"

# every supply pin of every instance on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 20} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
judge [expr {$open_supplies == 0}] "supply pins connected" "$open_supplies unconnected"

if {$failures > 0} {
  puts "constraint check: $failures failed"
  exit 1
}
puts "constraint check: all passed"
