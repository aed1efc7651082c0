copy mlse_top mlse_gold
chtype -set signoff_none mlse_gold/t:signoff_select
miter -equiv -flatten mlse_gold mlse_top miter
hierarchy -top miter
opt_expr
opt_merge -share_all
opt_clean
