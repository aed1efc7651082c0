read_rtlil build/mutant_proofs/lane4.il
read_verilog -DMUTANT=7 checks/mutant_proofs/select.v
script checks/mutant_proofs/miter.ys
write_rtlil build/mutant_proofs/7/miter.il
