module mlse_regs #(
  parameter int TAPS = mlse_pkg::TAPS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [11:0]      access_address,
  input  logic [31:0]      access_data,
  output logic             access_ready,
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_read_data,

  output logic             mode_request,
  output logic             mode_write,
  output logic [15:0]      settle_cycles,
  output logic [7:0]       reset_cycles,
  output logic [19:0]      timeout_cycles,
  output logic [5:0]       slice_threshold,
  output logic [3:0][31:0] profile_pattern,
  output logic [15:0]      profile_tolerance,
  output logic [127:0]     coef_default,

  input  logic             mode_50g,
  input  logic             sequence_busy,
  input  logic [7:0]       lane_ready,
  input  logic             rail_good,
  input  logic             vdd_sw_req,
  input  logic             error_event,
  input  logic             rail_lost_event,
  input  logic             reject_event,
  input  logic             miss_event,
  input  logic             lost_event,
  input  logic             drop_event,
  input  logic             burst_event,

  input  logic [7:0]       lane_open,
  output logic [7:0]       coef_request,
  output logic             coef_write,
  output logic [7:0]       coef_onu,
  output logic             coef_half,
  output logic [63:0]      coef_wdata,
  input  logic [7:0]       coef_ack,
  input  logic [3:0][63:0] coef_rdata,
  output logic             coef_upper,
  output logic [7:0]       coef_active
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam logic [127:0] DEFAULT_ROW = (128'd1024 << (12 * CENTRE)) | (128'd32 << 84) | (128'h1E0 << 90) | (128'd32 << 117);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_SETTLE = 10'h003;
  localparam logic [9:0] ADDRESS_RESET = 10'h004;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h005;
  localparam logic [9:0] ADDRESS_SLICE = 10'h006;
  localparam logic [9:0] ADDRESS_PATTERN = 10'h008;
  localparam logic [9:0] ADDRESS_TOLERANCE = 10'h00C;
  localparam logic [9:0] ADDRESS_COEF_CTRL = 10'h010;
  localparam logic [9:0] ADDRESS_COEF_WDATA0 = 10'h011;
  localparam logic [9:0] ADDRESS_COEF_WDATA1 = 10'h012;
  localparam logic [9:0] ADDRESS_COEF_RDATA0 = 10'h013;
  localparam logic [9:0] ADDRESS_COEF_RDATA1 = 10'h014;
  localparam logic [9:0] ADDRESS_DEFAULT = 10'h018;
  localparam logic [9:0] ADDRESS_BURSTS = 10'h020;
  localparam logic [9:0] ADDRESS_MISSES = 10'h021;
  localparam logic [9:0] ADDRESS_REJECTS = 10'h022;
  localparam logic [9:0] ADDRESS_LOST = 10'h023;

  // registers; the delimiter profiles are held inverted, so that their
  // registers' inverting outputs feed the search's profile select directly
  logic [3:0][31:0] pattern_n;
  logic [15:0] tolerance_n;
  logic [12:0] coef_control;
  logic [31:0] coef_write_low;
  logic [31:0] coef_write_high;
  logic [63:0] coef_read;
  logic [3:0][31:0] default_word;
  logic [15:0] count_bursts;
  logic [15:0] count_misses;
  logic [15:0] count_rejects;
  logic [15:0] count_lost;
  logic        sticky_error;
  logic        sticky_rail;
  logic        sticky_reject;
  logic        sticky_miss;
  logic        sticky_lost;

  assign coef_default = default_word;
  assign profile_pattern = ~pattern_n;
  assign profile_tolerance = ~tolerance_n;

  // decode
  logic [9:0] word;
  logic       mapped;
  logic [31:0] read_value;

  assign word = access_address[11:2];

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word)
      ADDRESS_ID: read_value = 32'h4D4C5345;
      ADDRESS_CTRL: read_value = {31'd0, mode_request};
      ADDRESS_STATUS: read_value = {14'd0, vdd_sw_req, rail_good, lane_ready, 1'b0, sticky_lost, sticky_miss, sticky_reject, sticky_rail, sticky_error, sequence_busy, mode_50g};
      ADDRESS_SETTLE: read_value = {16'd0, settle_cycles};
      ADDRESS_RESET: read_value = {24'd0, reset_cycles};
      ADDRESS_TIMEOUT: read_value = {12'd0, timeout_cycles};
      ADDRESS_SLICE: read_value = {26'd0, slice_threshold};
      ADDRESS_PATTERN, ADDRESS_PATTERN + 10'd1, ADDRESS_PATTERN + 10'd2, ADDRESS_PATTERN + 10'd3: read_value = profile_pattern[word[1:0]];
      ADDRESS_TOLERANCE: read_value = {16'd0, profile_tolerance};
      ADDRESS_COEF_CTRL: read_value = {19'd0, coef_control};
      ADDRESS_COEF_WDATA0: read_value = coef_write_low;
      ADDRESS_COEF_WDATA1: read_value = coef_write_high;
      ADDRESS_COEF_RDATA0: read_value = coef_read[31:0];
      ADDRESS_COEF_RDATA1: read_value = coef_read[63:32];
      ADDRESS_DEFAULT, ADDRESS_DEFAULT + 10'd1, ADDRESS_DEFAULT + 10'd2, ADDRESS_DEFAULT + 10'd3: read_value = default_word[word[1:0]];
      ADDRESS_BURSTS: read_value = {16'd0, count_bursts};
      ADDRESS_MISSES: read_value = {16'd0, count_misses};
      ADDRESS_REJECTS: read_value = {16'd0, count_rejects};
      ADDRESS_LOST: read_value = {16'd0, count_lost};
      default: mapped = 1'b0;
    endcase
    if (access_address[1:0] != 2'b00) begin
      mapped = 1'b0;
    end
  end

  // coefficient access to a lane
  logic       coef_wait;
  logic       coef_finish;
  logic       coef_fail;
  logic [2:0] coef_lane;
  logic       coef_start;
  logic       coef_refused;
  logic [2:0] target_lane;
  logic       target_open;

  assign target_lane = access_data[10:8];
  assign target_open = lane_open[target_lane] & lane_ready[target_lane];
  assign coef_start = access_valid & access_write & mapped & (word == ADDRESS_COEF_CTRL) & target_open;
  assign coef_refused = access_valid & access_write & mapped & (word == ADDRESS_COEF_CTRL) & ~target_open;
  assign access_ready = ~coef_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wait <= 1'b0;
      coef_request <= '0;
    end else begin
      coef_request <= coef_start ? 8'(1 << target_lane) : 8'd0;
      if (coef_start) begin
        coef_wait <= 1'b1;
      end else if (coef_ack[coef_lane] || !(lane_open[coef_lane] && lane_ready[coef_lane])) begin
        coef_wait <= 1'b0;
      end
    end
  end

  // Wide registers sit on clock gates of their own, one for each register,
  // so that a write needs no select in front of every bit.
  localparam int GROUPS = 16;

  logic             write_now;
  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clk;

  assign write_now = access_valid & access_write & mapped;

  always_comb begin
    group_load[0] = write_now & (word == ADDRESS_SETTLE);
    group_load[1] = write_now & (word == ADDRESS_TIMEOUT);
    for (int k = 0; k < 4; k++) begin
      group_load[2+k] = write_now & (word == ADDRESS_PATTERN + 10'(k));
      group_load[10+k] = write_now & (word == ADDRESS_DEFAULT + 10'(k));
    end
    group_load[6] = write_now & (word == ADDRESS_TOLERANCE);
    group_load[7] = write_now & (word == ADDRESS_COEF_CTRL) & target_open;
    group_load[8] = write_now & (word == ADDRESS_COEF_WDATA0);
    group_load[9] = write_now & (word == ADDRESS_COEF_WDATA1);
    group_load[14] = coef_start;
    group_load[15] = coef_finish & ~coef_write;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    mlse_clock_gate u_group_gate (
      .clk      (clk),
      .enable   (~rst_n | group_load[g]),
      .scan_en  (scan_en),
      .gated_clk(group_clk[g])
    );
  end

  always_ff @(posedge group_clk[14]) begin
    coef_lane <= target_lane;
    coef_write <= access_data[12];
    coef_onu <= access_data[7:0];
    coef_half <= access_data[11];
    coef_wdata <= {coef_write_high, coef_write_low};
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      coef_active[i] = coef_wait & (coef_lane == 3'(i));
    end
  end

  // the return registers of each column take the lane of the access
  assign coef_upper = coef_lane[2];

  // responses
  assign coef_finish = coef_wait & coef_ack[coef_lane];
  assign coef_fail = coef_wait & ~coef_ack[coef_lane] & ~(lane_open[coef_lane] & lane_ready[coef_lane]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= (access_valid & ~coef_start) | coef_finish | coef_fail;
      access_error <= (access_valid & (~mapped | coef_refused)) | coef_fail;
    end
  end

  always_ff @(posedge clk) begin
    access_read_data <= (access_valid && !access_write) ? read_value : 32'd0;
  end

  always_ff @(posedge group_clk[15]) begin
    coef_read <= rst_n ? coef_rdata[coef_lane[1:0]] : '0;
  end

  // writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_request <= 1'b0;
      reset_cycles <= 8'd8;
      slice_threshold <= 6'd8;
    end else if (write_now) begin
      case (word)
        ADDRESS_CTRL: mode_request <= access_data[0];
        ADDRESS_RESET: reset_cycles <= access_data[7:0];
        ADDRESS_SLICE: slice_threshold <= access_data[5:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge group_clk[0]) begin
    settle_cycles <= rst_n ? access_data[15:0] : 16'd64;
  end

  always_ff @(posedge group_clk[1]) begin
    timeout_cycles <= rst_n ? access_data[19:0] : 20'd4096;
  end

  always_ff @(posedge group_clk[6]) begin
    tolerance_n <= rst_n ? ~access_data[15:0] : '1;
  end

  always_ff @(posedge group_clk[7]) begin
    coef_control <= rst_n ? access_data[12:0] : '0;
  end

  always_ff @(posedge group_clk[8]) begin
    coef_write_low <= rst_n ? access_data : '0;
  end

  always_ff @(posedge group_clk[9]) begin
    coef_write_high <= rst_n ? access_data : '0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic [31:0] pattern_word_n;
    logic [31:0] default_value;

    always_ff @(posedge group_clk[2+k]) begin
      pattern_word_n <= rst_n ? ~access_data : '1;
    end

    always_ff @(posedge group_clk[10+k]) begin
      default_value <= rst_n ? access_data : DEFAULT_ROW[32*k +: 32];
    end

    assign pattern_n[k] = pattern_word_n;
    assign default_word[k] = default_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_write <= 1'b0;
    end else begin
      mode_write <= write_now & (word == ADDRESS_CTRL);
    end
  end

  // sticky status and counters
  logic clear_now;

  assign clear_now = write_now & (word == ADDRESS_CTRL) & access_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_error <= 1'b0;
      sticky_rail <= 1'b0;
      sticky_reject <= 1'b0;
      sticky_miss <= 1'b0;
      sticky_lost <= 1'b0;
    end else begin
      sticky_error <= error_event | (sticky_error & ~clear_now);
      sticky_rail <= rail_lost_event | (sticky_rail & ~clear_now);
      sticky_reject <= reject_event | (sticky_reject & ~clear_now);
      sticky_miss <= miss_event | (sticky_miss & ~clear_now);
      sticky_lost <= lost_event | drop_event | (sticky_lost & ~clear_now);
    end
  end

  function automatic logic [15:0] count_up(input logic [15:0] value, input logic event_seen);
    return (event_seen && value != 16'hFFFF) ? value + 16'd1 : value;
  endfunction

  // a window lost in the merge and one dropped by the distributor can meet in one cycle
  function automatic logic [15:0] count_up2(input logic [15:0] value, input logic first_seen,
                                            input logic second_seen);
    logic [16:0] sum;
    sum = 17'(value) + 17'(first_seen) + 17'(second_seen);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_bursts <= '0;
      count_misses <= '0;
      count_rejects <= '0;
      count_lost <= '0;
    end else begin
      count_bursts <= count_up(count_bursts, burst_event);
      count_misses <= count_up(count_misses, miss_event);
      count_rejects <= count_up(count_rejects, reject_event);
      count_lost <= count_up2(count_lost, lost_event, drop_event);
    end
  end

endmodule
