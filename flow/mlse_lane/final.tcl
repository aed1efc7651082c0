source flow/common/libraries.tcl
read_db $::env(OUT)/eco.odb

file mkdir $::env(OUT)/final
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
file copy -force $::env(OUT)/final.def $::env(OUT)/final/mlse_lane.def
write_verilog $::env(OUT)/final/mlse_lane.v
