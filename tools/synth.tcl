lassign $argv level out_dir file_list sdc_file
set rtl_options [lrange $argv 4 end]
file mkdir $out_dir

# slow corner libraries
# RVT comes first because the first library sets the units and holds the port driver
source [file join [file dirname [info script]] libraries.tcl]
read_liberty [slow_cell_libraries {RVT LVT}]
read_liberty $sram_library

# flip-flops that the scan swap does not take, scan cells, latches, and the sizes that the router's platform bars
set_dont_use {DFFHQx4_* DFFL* SDF* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 3}]

# registers pair by name with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design files, one a line
set handle [open $file_list]
set files [split [string trim [read $handle]] "\n"]
close $handle
read_rtl -top $level {*}$rtl_options {*}$files
read_sdc -read_dir /opt/signoff $sdc_file

# clamps and clock gates stay as instantiated
set kept [concat \
  [get_cells -hierarchical -quiet -filter "ref_name == mlse_clamp"] \
  [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]]
if {[llength $kept]} {
  set_dont_touch $kept
}

# port budgets count from the mean clock arrival at the registers, so the tree's depth moves no port path
set_layout_estimate -figures {latency 0}

synthesize -stages $out_dir/stages

write_reference -findings $out_dir/$level.ref.found $out_dir/$level.ref.v

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt

# cell counts by kind and threshold flavour
array set count {cells 0 buffers 0 ties 0 registers 0 macros 0 clock_gates 0 RVT 0 LVT 0 SLVT 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr count(cells)
  if {[string match TIE* $name]} {
    incr count(ties)
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffers)
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    incr count(registers)
  } elseif {[string match ICG* $name]} {
    incr count(clock_gates)
  } elseif {[string match fakeram* $name]} {
    incr count(macros)
  }
  switch -glob $name {
    *_ASAP7_75t_SL { incr count(SLVT) }
    *_ASAP7_75t_L { incr count(LVT) }
    *_ASAP7_75t_R { incr count(RVT) }
  }
}
set count(logic) [expr {$count(cells) - $count(buffers) - $count(ties)}]
set handle [open $out_dir/counts.txt w]
foreach key {cells logic buffers ties registers clock_gates macros RVT LVT SLVT} {
  puts $handle [format "%-12s %d" $key $count($key)]
}
close $handle

# the netlist comes last, so that make never takes a run that failed halfway for a finished one
write_netlist $out_dir/$level.v
