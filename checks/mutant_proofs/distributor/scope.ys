read_json build/mutant_proofs/distributor/distributor.json
hierarchy -top mlse_distributor
check -assert
write_rtlil build/mutant_proofs/distributor/distributor.il
stat
