set check "flat timing"
source [file join [file dirname [info script]] common.tcl]

set style [need STYLE]
set mode [need MODE]
set corner [need CORNER]
set result [need RESULT]
set top [need TOP]
set top_netlist [need_file [need TOP_NETLIST]]
set sdc [need_file [need SDC]]
set lane [need LANE]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file delete $result

read_libraries $corner

# lanes as netlists, or as the top sees them through their timing views
if {$style eq "flat"} {
  read_verilog [need_file [need LANE_NETLIST]]
} elseif {$style eq "views"} {
  read_lef [need_file [need LANE_VIEWS]/$lane.lef]
  read_liberty [need_file [need LANE_VIEWS]/${lane}_[dict get {slow ss typ tt fast ff} $corner].lib]
} else {
  puts "FAIL flat timing: STYLE is flat or views, not $style"
  exit 1
}
read_verilog $top_netlist

# The hierarchy is kept, because a lane's parasitics are read onto its instance.
if {[catch {link_design -hier $top} message]} {
  puts $message
  puts "FAIL flat timing: $top does not link"
  exit 1
}

set instances [lane_instances $top_netlist $lane]

# Parasitics go in ahead of the constraints, because the constraints place the
# port delays at the mean clock arrival, which the wires move. The top's file
# is read again after them, since a load set later is timed wrongly until then.
set parasitics "none, wires not counted"
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
if {$style eq "flat" && ($top_spef eq "") != ($lane_spef eq "")} {
  puts "FAIL flat timing: parasitics for one level only"
  exit 1
}
if {$top_spef ne ""} {
  read_spef [need_file $top_spef]
  set parasitics "top $top_spef"
  if {$style eq "flat"} {
    foreach instance $instances {
      read_spef -path $instance [need_file $lane_spef]
    }
    append parasitics ", lanes $lane_spef on [llength $instances] instances"
  }
}

# Once the tree is built the constraints propagate the clocks themselves.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
read_sdc $sdc
if {$top_spef ne ""} {
  read_spef $top_spef
  check_annotation
}

set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts "flat timing: $style, mode $mode, corner $corner, [llength $instances] lanes, clocks $clocks, parasitics $parasitics"

# The port delays count from the mean clock arrival at the registers, which
# in a flat run takes in the lanes' registers too.
if {$::clock_tree_built} {
  foreach clock {clk hclk} {
    puts "mean arrival of $clock: [mean_clock_arrival $clock]"
  }
}

# worst paths, for the log
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# figures in ps
set file [open $result w]
puts $file "style $style"
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "lanes [llength $instances]"
puts $file "clocks $clocks"
puts $file "parasitics $parasitics"
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e20} {
    close $file
    file delete $result
    puts "FAIL flat timing: no $check path is timed"
    exit 1
  }
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts $file [format "%s_wns %.1f" $check $worst]
  puts $file [format "%s_tns %.1f" $check $total]
  puts $file "${check}_failing $failing"
  puts [format "%s: worst %.1f ps, total %.1f ps, %d failing endpoints" $check $worst $total $failing]
}
close $file
