# Ports whose timing arcs pass through an SRAM, whose Liberty view is
# typical only, at this level or inside a lane below it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach pattern [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(LANE_LIBERTY)]} {
  read_liberty $::env(LANE_LIBERTY)
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# lane pins that the lane's own list marks
set marked {}
if {[info exists ::env(LANE_ESTIMATES)]} {
  set file [open $::env(LANE_ESTIMATES)]
  while {[gets $file line] >= 0} {
    if {[regexp {^port (\S+)} $line -> port]} {
      lappend marked $port
    }
  }
  close $file
}

proc rests_on_sram {pins} {
  global marked
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram_* [get_property $cell ref_name]]} {
      return 1
    }
    if {[get_property $cell ref_name] eq "mlse_lane" && [get_property $pin lib_pin_name] in $marked} {
      return 1
    }
  }
  return 0
}

set result [open $::env(RESULT) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs timing]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs timing]
  }
  if {[rests_on_sram $pins]} {
    puts $result "port $name"
    incr count
  }
}
close $result
puts "ports with arcs through an SRAM: $count of [llength [get_ports *]]"
