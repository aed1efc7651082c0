set_case_analysis 0 [get_ports scan_en] ;# no shift in functional operation
set_case_analysis 0 [get_ports scan_in*] ;# scan data is ignored in functional operation

set core_period 964.5
set scan_budget 580
source [file join [file dirname [info script]] mlse_lane.common.sdc]
