read_rtlil build/mutant_proofs/lane6.il
read_verilog -DMUTANT=8 checks/mutant_proofs/select.v
script checks/mutant_proofs/miter.ys
write_rtlil build/mutant_proofs/8/miter.il
