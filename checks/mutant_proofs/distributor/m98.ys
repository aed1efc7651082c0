read_rtlil build/mutant_proofs/distributor/distributor.il
copy mlse_distributor mlse_gold

# lane 6's count-down enable of older_lead[6][1] held at 0
select -assert-count 1 mlse_distributor/$procmux$138961 mlse_distributor/t:$mux %i
mutate -mode const0 -module mlse_distributor -cell $procmux$138961 -port A -portbit 0

script checks/mutant_proofs/distributor/miter.ys

# Random simulation finds this difference only with the lanes kept usable
# and out of reset in full rate. Holding inputs can hide a difference but
# never make one.
delete -input w:reset_restart w:lane_clear w:mode_50g w:lane_usable
connect -set reset_restart 1'0
connect -set lane_clear 8'b00000000
connect -set mode_50g 1'1
connect -set lane_usable 8'b11111111
write_rtlil build/mutant_proofs/distributor/98/miter.il
