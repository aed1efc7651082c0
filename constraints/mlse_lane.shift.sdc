set_case_analysis 1 [get_ports scan_en] ;# the chains shift on every edge

set core_period 10000
set scan_budget 3000
source [file join [file dirname [info script]] mlse_lane.common.sdc]

# scan inputs, through the spine from the block's scan pins
set_input_delay {*}$spine -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$spine -min 0 [get_ports scan_in*]
