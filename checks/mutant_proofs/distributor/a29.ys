read_json build/mutant_proofs/distributor/activation/activation.json
read_verilog checks/mutant_proofs/distributor/activation.v
read_verilog build/mutant_proofs/distributor/activation/scope.v
hierarchy -top scope
proc
flatten
memory -nomap
memory_map
opt_clean
script checks/mutant_proofs/aiger.ys
write_aiger -zinit -map build/mutant_proofs/distributor/activation/activation.aim build/mutant_proofs/distributor/activation/activation.aig
