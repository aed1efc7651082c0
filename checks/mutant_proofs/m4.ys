read_rtlil build/mutant_proofs/spine.il
read_verilog -DMUTANT=4 checks/mutant_proofs/select.v
script checks/mutant_proofs/miter.ys
write_rtlil build/mutant_proofs/4/miter.il
