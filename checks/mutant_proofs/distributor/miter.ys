memory -nomap
memory_map
opt_clean
miter -equiv -flatten mlse_gold mlse_distributor miter
read_verilog build/mutant_proofs/distributor/scope.v
hierarchy -top scope
proc
flatten
opt_expr
opt_merge -share_all
opt_clean
stat
