read_rtlil build/mutant_proofs/design.il

# lanes and the fabric domain cut out
select -set cut w:clk_lane_* w:hclk %u %co1:+[CLK] t:$dff %i
expose -evert-dff @cut
select -clear
expose -evert t:fakeram_256x64
opt_clean
delete signoff_select fakeram_256x64
write_rtlil build/mutant_proofs/spine.il
stat
