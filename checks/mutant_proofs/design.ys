read_verilog checks/mutant_proofs/cells.v
read_verilog build/mutant_proofs/design.v
hierarchy -top mlse_top
proc
flatten
memory -nomap
memory_map
async2sync
opt -fast
dffunmap
setundef -zero -init
opt_clean
write_rtlil build/mutant_proofs/design.il
stat
