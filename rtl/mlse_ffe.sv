module mlse_ffe #(
  parameter int TAPS = mlse_pkg::TAPS
) (
  input  logic                   clk,
  input  logic [TAPS:0][5:0]     sample_in,
  input  logic [TAPS-1:0][11:0]  tap,
  input  logic [5:0]             gain,
  output logic [TAPS:0][5:0]     sample,
  output logic [1:0][8:0]        equalized
);

  localparam int GROUP = (TAPS + 2) / 3;

  logic signed [17:0] partial [2][3];
  logic signed [17:0] partial_q [2][3];
  logic [5:0]         gain_q;
  logic [8:0]         level [2];

  // s0: samples of the pair
  always_ff @(posedge clk) begin
    sample <= sample_in;
  end

  // s1: products, summed in three groups; the groups are added in s2 to
  // keep the tap-to-register path short
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int g = 0; g < 3; g++) begin
        partial[t][g] = '0;
      end
      for (int i = 0; i < TAPS; i++) begin
        partial[t][i / GROUP] = partial[t][i / GROUP] + signed'(tap[i][11:3]) * signed'(sample[i + t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
    gain_q <= gain;
  end

  // s2: gain and saturation
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic signed [11:0] coarse;
      logic signed [18:0] scaled;
      logic signed [13:0] shifted;
      coarse = 12'((partial_q[t][0] + partial_q[t][1] + partial_q[t][2]) >>> 6);
      scaled = coarse * signed'({1'b0, gain_q});
      shifted = 14'(scaled >>> 5);
      if (shifted > 14'sd255) begin
        level[t] = 9'd255;
      end else if (shifted < -14'sd256) begin
        level[t] = 9'h100;
      end else begin
        level[t] = shifted[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    equalized[0] <= level[0];
    equalized[1] <= level[1];
  end

endmodule
