module mlse_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  assign pass = ~iso_en;

  // kit gates on the always-on side, kept through synthesis
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(data_in[i]),
      .B(pass),
      .Y(data_out[i])
    );
  end

endmodule
