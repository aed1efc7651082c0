# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the coefficient SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
# the block's timing views are written with port_drivers set to 0, since each arc would otherwise count the buffer
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# lane clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# spine column registers to the lane's input registers
set spine_inputs [get_ports -filter "direction == input" {rst_n smp_* win_* coef_* dec_*}]
set_input_delay {*}$spine -max 580 $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs

# lane output registers to the spine return registers
set spine_outputs [get_ports -filter "direction == output" {coef_* dec_* stat_*}]
set_output_delay {*}$spine -max 580 $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

# scan outputs, which also follow functional registers once the chains are stitched
set_output_delay {*}$spine -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$spine -min 0 [get_ports scan_out*]
