module activation(input [7:0] select, input set, input [7:0] previous, input [7:0] result, input [7:0] late_start, output bad);
  function [7:0] count_down(input [7:0] value);
    count_down = value == 8'd0 ? 8'd0 : value - 8'd1;
  endfunction

  function [7:0] larger(input [7:0] a, input [7:0] b);
    larger = a > b ? a : b;
  endfunction

  // lane 0 alone selected, set 0, and the inverted bit changes the new free time
  wire [7:0] floor = larger(result, late_start);
  assign bad = select == 8'd1 && !set && larger(floor, count_down(previous)) != larger(floor, count_down(previous ^ 8'd8));
endmodule
