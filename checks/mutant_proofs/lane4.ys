read_rtlil build/mutant_proofs/design.il

# lane 4 alone, its SRAMs cut out
select -set cut w:clk w:hclk w:clk_lane_0 w:clk_lane_1 w:clk_lane_2 w:clk_lane_3 w:clk_lane_5 w:clk_lane_6 w:clk_lane_7 %u %u %u %u %u %u %u %u %co1:+[CLK] t:$dff %i
expose -evert-dff @cut
select -clear
expose -evert t:fakeram_256x64
opt_clean
delete signoff_select fakeram_256x64
write_rtlil build/mutant_proofs/lane4.il
stat
