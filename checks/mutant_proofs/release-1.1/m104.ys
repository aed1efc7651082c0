read_rtlil build/mutant_proofs/lane4.il
read_verilog -DMUTANT=104 checks/mutant_proofs/select.v
script checks/mutant_proofs/miter.ys

# Random simulation finds this difference only with lane 4 out of reset and
# its clock on. In this scope lane_reset_n of the spine is the cut register
# _086081_. Holding inputs can hide a difference but never make one.
setattr -unset init w:in__086081_.q
delete -input w:in__086081_.q w:in_lane_enable_in_4
connect -set in__086081_.q 8'b11111111
connect -set in_lane_enable_in_4 1'1
write_rtlil build/mutant_proofs/release-1.1/104/miter.il
