set_case_analysis 0 [get_ports scan_en] ;# no shift in functional operation
set_case_analysis 0 [get_ports test_mode] ;# synchronizers and held registers run normally
set_case_analysis 0 [get_ports scan_in*] ;# scan data is ignored in functional operation

set core_period 964.5
set fabric_period 2500
set scan_budget 390
source [file join [file dirname [info script]] mlse_top.common.sdc]
