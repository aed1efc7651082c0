read_sdc $::env(SDC)
source $platform/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The flow leaves the scan controls free, so that scan_en gets a buffer tree
# and shift paths are repaired. Sign-off holds them in each mode.
foreach port {scan_en test_mode} {
  if {[get_ports -quiet $port] ne ""} {
    unset_case_analysis [get_ports $port]
  }
}
foreach port [get_ports -quiet scan_in*] {
  unset_case_analysis $port
}

# Scan inputs are timed in shift mode alone, so the flow gives them that
# mode's earliest arrival, at the clock's mean, for hold repair to reach the
# first flip-flop of each chain. With no -max their setup stays untimed.
set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs] > 0} {
  set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
}

# DFFHQx4 has no scan twin, and the fractional drives congest the rows
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
