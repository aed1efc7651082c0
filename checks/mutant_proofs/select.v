module signoff_select(output [149:0] on);
  assign on = 150'd1 << `MUTANT;
endmodule

module signoff_none(output [149:0] on);
  assign on = 150'd0;
endmodule
