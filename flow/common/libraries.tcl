# results depend on the thread count
set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
if {[info exists ::env(LANE_VIEWS)]} {
  read_lef $::env(LANE_VIEWS)/mlse_lane.lef
}

# corners
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_tag [dict create slow SS typ TT fast FF]
define_corners {*}$corners

# the standard cells come first, because the first library sets the time unit (ps)
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # the SRAM has one typical view, used at every corner
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib

  if {[info exists ::env(LANE_VIEWS)]} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/mlse_lane_[string tolower $tag].lib
  }
}
