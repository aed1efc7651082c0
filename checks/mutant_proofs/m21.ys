read_rtlil build/mutant_proofs/lane4.il
read_verilog -DMUTANT=21 checks/mutant_proofs/select.v
script checks/mutant_proofs/miter.ys
write_rtlil build/mutant_proofs/21/miter.il
