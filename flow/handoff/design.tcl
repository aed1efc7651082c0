# one level's final netlist and parasitics at the slow and fast corners, in sta
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$pattern
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  if {[info exists ::env(LANE_LIBERTY)]} {
    read_liberty -corner $corner [string map [list CORNER [string tolower $tag]] $::env(LANE_LIBERTY)]
  }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# worst slack of each clock and of the whole mode, at each corner
proc write_slacks {path} {
  global corners
  set result [open $path w]
  foreach corner $corners {
    foreach side {max min} {
      set worst [dict create]
      foreach timing_path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $timing_path slack]
        set clock [get_property $timing_path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_property $clock full_name]}]
        foreach key [list $name all] {
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
        }
      }
      if {![dict exists $worst all]} {
        puts "FAIL sdc: no $side path at $corner"
        exit 1
      }
      dict for {key slack} $worst {
        puts $result [format "%s %s %s %.3f" $corner $side $key $slack]
      }
    }
  }
  close $result
}
