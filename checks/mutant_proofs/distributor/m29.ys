read_rtlil build/mutant_proofs/distributor/distributor.il
copy mlse_distributor mlse_gold

# bit 3 of set_free_time[0][0] where stage3_previous_free reads it
select -assert-count 1 mlse_distributor/$4249 mlse_distributor/t:$mux %i
mutate -mode inv -module mlse_distributor -cell $4249 -port A -portbit 3

script checks/mutant_proofs/distributor/miter.ys
write_rtlil build/mutant_proofs/distributor/29/miter.il
