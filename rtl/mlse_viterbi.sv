module mlse_viterbi (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  pair_valid,
  input  logic                  pair_first,
  input  logic                  pair_last,
  input  logic [7:0]            length,
  input  logic [1:0][1:0][6:0]  path_sum,
  input  logic [1:0][1:0]       path_middle,
  output logic                  decision_valid,
  output logic                  decision_first,
  output logic [1:0]            decision_level_first,
  output logic [1:0]            decision_level_second,
  output logic                  write_low,
  output logic                  write_high,
  output logic [127:0]          decided,
  output logic                  head
);

  localparam int SURVIVOR_BITS = 129;
  localparam int WARM_UP_PAIRS = 5;

  logic [4:0]  valid_pipe;
  logic [4:0]  first_pipe;
  logic [4:0]  last_pipe;
  logic [7:0]  length_s0;
  logic [7:0]  length_s5;
  logic [6:0]  pair_index;
  logic [6:0]  current_pair;
  logic        acs_valid;
  logic        acs_first;
  logic        acs_last;

  // pair flags from s0 to s5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], pair_valid};
      first_pipe <= {first_pipe[3:0], pair_valid & pair_first};
      last_pipe <= {last_pipe[3:0], pair_valid & pair_last};
    end
  end

  assign acs_valid = valid_pipe[4];
  assign acs_first = first_pipe[4];
  assign acs_last = last_pipe[4];

  always_ff @(posedge clk) begin
    if (pair_valid & pair_first) begin
      length_s0 <= length;
    end
    if (acs_first) begin
      length_s5 <= length_s0;
    end
  end

  assign current_pair = acs_first ? 7'd0 : pair_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_index <= '0;
    end else if (acs_valid) begin
      pair_index <= current_pair + 7'd1;
    end
  end

  // s5: add-compare-select on 9-bit wrapping metrics
  logic [1:0][8:0] metric;
  logic [1:0][8:0] metric_in;
  logic [1:0][8:0] metric_next;
  logic [1:0]      from_state;
  logic [1:0]      middle;
  logic [1:0]      from_state_q;
  logic [1:0]      middle_q;

  // the first pair's zero start is loaded a cycle ahead from the s4 flag, so
  // the first flag stays out of the recursion; metric keeps the decision's copy
  always_ff @(posedge clk) begin
    if (first_pipe[3]) begin
      metric_in <= '0;
    end else if (acs_valid) begin
      metric_in <= metric_next;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [8:0] from_low;
      logic [8:0] from_high;
      from_low = metric_in[0] + 9'(path_sum[0][e]);
      from_high = metric_in[1] + 9'(path_sum[1][e]);
      from_state[e] = (from_high - from_low) >= 9'd256;
      metric_next[e] = from_state[e] ? from_high : from_low;
      middle[e] = from_state[e] ? path_middle[1][e] : path_middle[0][e];
    end
  end

  always_ff @(posedge clk) begin
    if (acs_valid) begin
      metric <= metric_next;
      from_state_q <= from_state;
      middle_q <= middle;
    end
  end

  // tentative decision, one cycle after s5
  logic       decision_last;
  logic       best_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_first <= 1'b0;
      decision_last <= 1'b0;
    end else begin
      decision_valid <= acs_valid;
      decision_first <= acs_first;
      decision_last <= acs_last;
    end
  end

  // the metrics wrap, so a is below b when (a - b) mod 512 is at least 256
  assign best_state = (metric[1] - metric[0]) >= 9'd256;
  assign decision_level_first = {from_state_q[best_state], middle_q[best_state]};
  assign decision_level_second = {middle_q[best_state], best_state};

  // survivors by register exchange of data bits, each the xor of a line
  // symbol with the one before it on the same path; index 0 keeps the last
  // warm-up symbol itself, the head bit
  // each exchange runs a cycle after its add-compare-select, from the
  // registered choices and a write mask decoded ahead, so the compare never
  // drives the survivor flops; the last pair still lands before write-out
  logic                                   exchange;
  logic                                   exchange_clear;
  logic [SURVIVOR_BITS-1:0]               exchange_write;
  logic                                   survivor_clk;
  logic [6:0]                             write_pair;
  logic [1:0][SURVIVOR_BITS-1:0]          survivor;

  // the choices are registered again for each quarter of the survivor bits,
  // so that no select drives all 129 exchange multiplexers
  localparam int QUARTER_BITS = (SURVIVOR_BITS + 3) / 4;
  logic [3:0][1:0] exchange_from;

  always_ff @(posedge clk) begin
    if (acs_valid) begin
      exchange_from <= {4{from_state}};
    end
  end

  assign write_pair = current_pair - 7'(WARM_UP_PAIRS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange <= 1'b0;
    end else begin
      exchange <= acs_valid & (current_pair >= 7'(WARM_UP_PAIRS));
    end
  end

  always_ff @(posedge clk) begin
    exchange_clear <= current_pair == 7'(WARM_UP_PAIRS);
    for (int i = 0; i < SURVIVOR_BITS; i++) begin
      exchange_write[i] <= (i == 2 * int'(write_pair) || i == 2 * int'(write_pair) - 1) && i <= int'(length_s5);
    end
  end

  mlse_clock_gate u_survivor_gate (
    .clk       (clk),
    .enable    (exchange | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < SURVIVOR_BITS; i++) begin
        if (exchange_write[i]) begin
          if (i == 0) begin
            survivor[e][i] <= e[0];
          end else if (i % 2 == 0) begin
            survivor[e][i] <= middle_q[e] ^ e[0];
          end else begin
            survivor[e][i] <= middle_q[e] ^ from_state_q[e];
          end
        end else if (exchange_clear) begin
          survivor[e][i] <= 1'b0;
        end else begin
          survivor[e][i] <= survivor[exchange_from[i / QUARTER_BITS][e]][i];
        end
      end
    end
  end

  // final state and the two write-out cycles
  logic final_state;

  always_ff @(posedge clk) begin
    if (decision_last) begin
      final_state <= best_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= decision_last;
      write_high <= write_low;
    end
  end

  assign decided = survivor[final_state][128:1];
  assign head = survivor[final_state][0];

endmodule
