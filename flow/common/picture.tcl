set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(LANE_VIEWS)]} {
  read_lef $::env(LANE_VIEWS)/mlse_lane.lef
}
read_def $::env(DEF)

# the supply grid would hide the cells
set options {}
set hidden {Nets/Power Nets/Ground Instances/Physical/*}
if {[info exists ::env(PICTURE_HIDE)]} {
  lappend hidden {*}$::env(PICTURE_HIDE)
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width 640
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PNG)
