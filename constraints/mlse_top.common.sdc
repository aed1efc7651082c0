# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set core_outside [at_mean_arrival clk]

# samples
set samples [get_ports smp_*]
set_input_delay {*}$core_outside -max 430 $samples
set_input_delay {*}$core_outside -min 0 $samples

# MAC links
set mac_inputs [get_ports -filter "direction == input" mac_*]
set_input_delay {*}$core_outside -max 390 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set mac_outputs [get_ports -filter "direction == output" mac_*]
set_output_delay {*}$core_outside -max 390 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
set fabric_outside [at_mean_arrival hclk]

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan outputs, chains 0 to 17 on clk and 18 on hclk
# in functional operation they also follow functional registers once the chains are stitched
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[18]}]

# clock crossings
# the bridge's request and answer pass mlse_sync while address and data stand still, so each path
# between the clocks is bounded to one core period instead of timed to an edge
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 964.5
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 964.5
# hold has no meaning between unrelated clocks, the bounds above stay
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# asynchronous inputs
# both resets and the rail's power good enter synchronizers, so their delay is bounded to one core period
set async_inputs [get_ports {rst_n hresetn vdd_sw_good}]
set_max_delay -ignore_clock_latency -from $async_inputs 964.5
# no edge of these inputs is related to a clock, so hold is not checked
set_false_path -hold -from $async_inputs

# rail request
# the board's load switch takes vdd_sw_req without a clock, so its delay is bounded to one core period
set_max_delay -ignore_clock_latency -to [get_ports vdd_sw_req] 964.5
# the load switch has no clock, so hold is not checked
set_false_path -hold -to [get_ports vdd_sw_req]
