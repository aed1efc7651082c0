set report $::env(OUT)/$stage.rpt

source flow/common/router_violations.tcl
set violations [router_violations $::env(OUT)/${stage}_drc.rpt]

# overflow of the last global route, summed over its congested gcell edges
set overflow 0
set congestion_file $::env(OUT)/${stage}_congestion.rpt
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> amount]} {
      incr overflow $amount
    }
  }
  close $channel
}

set channel [open $report a]
puts $channel "overflow $overflow"
puts $channel "router violations $violations"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner fast >> $report
