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
# the clamps already stand in the RTL (g_upper[4..7].u_clamp, one kit AND gate a lane output), so these
# strategies describe them and nothing is inserted
foreach lane {4 5 6 7} {
  set enable "isolate\[[expr {$lane - 4}]\]"
  set_isolation iso_lane_$lane -domain PD_SW -elements u_lane_$lane -applies_to outputs \
    -isolation_supply SS_AON -location parent -clamp_value 0 \
    -isolation_signal $enable -isolation_sense high
}

# power states
# VDD_SW is switched on the board, so the block holds no power switch
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst port_modes -supplies {VDD VDD_SW VSS}
add_pst_state mode_50g -pst port_modes -state {ON ON GND}
add_pst_state mode_25g -pst port_modes -state {ON OFF GND}
