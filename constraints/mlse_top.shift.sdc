set_case_analysis 1 [get_ports scan_en] ;# the chains shift on every edge
set_case_analysis 1 [get_ports test_mode] ;# the port resets bypass their synchronizers

set core_period 10000
set fabric_period 10000
set scan_budget 2000
source [file join [file dirname [info script]] mlse_top.common.sdc]

# scan inputs
set core_scan_in [string map {scan_out scan_in} $core_scan_out]
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[18]}]
