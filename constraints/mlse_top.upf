upf_version 2.1

# supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW -elements {u_lane_4 u_lane_5 u_lane_6 u_lane_7} -supply {primary SS_SW}

# isolation
# The clamps stand in the design, so these strategies describe them and
# nothing is inserted. They name the gates of the synthesized and laid-out
# netlist: each switched lane has four groups of kit AND gates on the
# parent's side, each group enabled by its own spine register
# clamp_enable[lane - 4][group], which follows the power controller's
# isolate bit a cycle later. The lists pair each gate with the lane output
# bit that it clamps, in the bit order of the clamp's input. dec_head is
# read by nothing at the top, so synthesis removes its gate and no strategy
# names it.
proc clamp_bits {lane clamp bits} {
  set pairs {}
  set index 0
  foreach bit $bits {
    lappend pairs [list "g_upper\[$lane\]/$clamp/g_bit\[$index\]/u_and" "u_lane_$lane/$bit"]
    incr index
  }
  return $pairs
}

proc bus_bits {name low high} {
  set bits {}
  for {set index $low} {$index <= $high} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

foreach lane {4 5 6 7} {
  set groups [list \
    0 u_clamp_coef [concat coef_ack [bus_bits coef_rdata 0 63]] \
    1 u_clamp_low [bus_bits dec_data 0 31] \
    2 u_clamp_high [bus_bits dec_data 32 63] \
    3 u_clamp_status [concat stat_ready stat_done stat_busy [bus_bits scan_out 0 1]]]
  foreach {group clamp bits} $groups {
    set pairs [clamp_bits $lane $clamp $bits]
    set elements {}
    foreach pair $pairs {
      lappend elements [lindex $pair 1]
    }
    set_isolation iso_lane_${lane}_$clamp -domain PD_SW -elements $elements -applies_to outputs \
      -isolation_supply SS_AON -location parent -clamp_value 0 \
      -isolation_signal "clamp_enable\[[expr {$lane - 4}]\]\[$group\]" -isolation_sense high \
      -instance $pairs
  }
}

# power states
# VDD_SW is switched on the board, so the block holds no power switch
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst port_modes -supplies {VDD VDD_SW VSS}
add_pst_state mode_50g -pst port_modes -state {ON ON GND}
add_pst_state mode_25g -pst port_modes -state {ON OFF GND}
