module mlse_branch_metric (
  input  logic                       clk,
  input  logic [1:0][8:0]            equalized,
  input  logic [3:0][8:0]            level,
  output logic [1:0][1:0][6:0]       path_sum,
  output logic [1:0][1:0]            path_middle,
  output logic [1:0][3:0][1:0]       error_sign
);

  logic [1:0][3:0][5:0] metric;
  logic [1:0][3:0][1:0] sign;
  logic [1:0][3:0][5:0] metric_q;
  logic [1:0][3:0][1:0] sign_q;
  logic [1:0][1:0][6:0] best;
  logic [1:0][1:0]      middle;

  // s3: distance to each level, and the sign of the error for the lms
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 4; j++) begin
        logic signed [9:0] difference;
        logic [9:0]        distance;
        difference = signed'(equalized[t]) - signed'(level[j]);
        distance = difference[9] ? -difference : difference;
        metric[t][j] = (distance > 10'd63) ? 6'd63 : distance[5:0];
        sign[t][j] = {difference[9], difference != 10'sd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    metric_q <= metric;
    sign_q <= sign;
  end

  // s4: two-step sums, with the choice between paths from one start state made here
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < 2; e++) begin
        logic [6:0] through_low;
        logic [6:0] through_high;
        through_low = metric_q[0][2 * s] + metric_q[1][e];
        through_high = metric_q[0][2 * s + 1] + metric_q[1][2 + e];
        middle[s][e] = through_high < through_low;
        best[s][e] = middle[s][e] ? through_high : through_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    path_sum <= best;
    path_middle <= middle;
    error_sign <= sign_q;
  end

endmodule
