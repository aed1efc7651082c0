opt_expr
opt_clean
stat
setundef -undriven -zero
setundef -zero -init
techmap
opt -fast
setundef -zero
dffunmap
aigmap
opt_clean
stat
