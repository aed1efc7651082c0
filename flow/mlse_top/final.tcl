source flow/common/libraries.tcl
read_db $::env(OUT)/eco.odb

# The stream to GDS and the sign-off read the DEF and the netlist in final/.
file mkdir $::env(OUT)/final
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
file copy -force $::env(OUT)/final.def $::env(OUT)/final/mlse_top.def
write_verilog $::env(OUT)/final/mlse_top.v
