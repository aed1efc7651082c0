# One view a session: with several corners loaded, every Liberty view would
# get the slow corner's clock-to-output and hide hold misses at the top.
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
}
source flow/common/libraries.tcl
read_db $::env(OUT)/$::env(STAGE).odb
file mkdir $::env(OUT)/views

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/views/mlse_lane.lef
} else {
  # The driving cells of the constraints would be counted into every arc of
  # the view, the clock's too, so the view is timed without them.
  set port_drivers 0
  set ::clock_tree_built [expr {$::env(STAGE) ni {floorplan place}}]
  read_sdc $::env(SDC)
  source $platform/setRC.tcl

  if {$::env(STAGE) in {floorplan place cts}} {
    estimate_parasitics -placement
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(OUT)/views_$view.spef
    read_spef $::env(OUT)/views_$view.spef
  }
  set tag [string tolower [dict get $corner_tag $view]]
  write_timing_model -corner $view -library_name mlse_lane_$tag $::env(OUT)/views/mlse_lane_$tag.lib
}
