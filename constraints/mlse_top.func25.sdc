set_case_analysis 0 [get_ports scan_en] ;# no shift in functional operation
set_case_analysis 0 [get_ports test_mode] ;# synchronizers and held registers run normally
set_case_analysis 0 [get_ports scan_in*] ;# scan data is ignored in functional operation
set_case_analysis 1 [get_pins {u_power_ctrl.mode_50g*/QN}] ;# mode bit low, the port runs 25G on lanes 0 to 3
set_case_analysis 0 [get_pins {u_power_ctrl.isolate[0]*/QN}] ;# lane 4 stays clamped while VDD_SW is off
set_case_analysis 0 [get_pins {u_power_ctrl.isolate[1]*/QN}] ;# lane 5 stays clamped while VDD_SW is off
set_case_analysis 0 [get_pins {u_power_ctrl.isolate[2]*/QN}] ;# lane 6 stays clamped while VDD_SW is off
set_case_analysis 0 [get_pins {u_power_ctrl.isolate[3]*/QN}] ;# lane 7 stays clamped while VDD_SW is off

set core_period 964.5
set fabric_period 2500
set scan_budget 390
source [file join [file dirname [info script]] mlse_top.common.sdc]
