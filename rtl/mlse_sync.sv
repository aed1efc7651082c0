module mlse_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  // first stage sees only the foreign signal, the reset acts on the second
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stable <= RESET_VALUE;
    end else begin
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
