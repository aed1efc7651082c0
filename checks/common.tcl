proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $::check: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL $::check: missing $path"
    exit 1
  }
  return $path
}

# Standard cells and the SRAM of one corner. The LEF abstracts are read as
# well, for the tap and filler cells that have no Liberty view.
proc read_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [need_file $platform/lef/fakeram_256x64.lef]

  set lib_dir $platform/lib/NLDM
  set tag [dict get {slow SS typ TT fast FF} $corner]
  define_corners $corner
  foreach vt {RVT LVT SLVT} {
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty [need_file $lib_dir/asap7sc7p5t_$pattern]
    }
  }

  # the SRAM has one typical view, used at every corner
  read_liberty [need_file $lib_dir/fakeram_256x64.lib]
}

# every instance of the lane, as the top's netlist names it
proc lane_instances {netlist lane} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set instances {}
  foreach {whole name} [regexp -all -inline "\\n\\s*$lane\\s+\\\\?(\\S+)\\s*\\(" $text] {
    lappend instances $name
  }
  if {[llength $instances] == 0} {
    puts "FAIL $::check: no instance of $lane in $netlist"
    exit 1
  }
  return $instances
}

# Every driver of a loaded net must have parasitics. Outputs that drive no
# wire, such as a spare half-adder output, have none in the files.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report]
      || ![regexp {Found (\d+) partially unannotated drivers} $report]} {
    puts "FAIL $::check: parasitic annotation report not understood:\n$report"
    exit 1
  }
  set missing {}
  set unloaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "FAIL $::check: driver $name of the annotation report not found"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    foreach name [lrange $missing 0 19] {
      puts "no parasitics: $name"
    }
    puts "FAIL $::check: [llength $missing] drivers of loaded nets without parasitics, or with part of them"
    exit 1
  }
  puts "parasitics on every driver of a loaded net, $unloaded unloaded drivers without"
}
