module mlse_lms #(
  parameter int TAPS = mlse_pkg::TAPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [TAPS-1:0][11:0]  load_tap,
  input  logic [5:0]             load_gain,
  input  logic [3:0][8:0]        load_level,
  input  logic [TAPS:0][5:0]     sample,
  input  logic [1:0][3:0][1:0]   error_sign,
  input  logic                   decision_valid,
  input  logic                   decision_first,
  input  logic [1:0]             decision_level_first,
  input  logic [1:0]             decision_level_second,
  output logic [TAPS-1:0][11:0]  tap,
  output logic [5:0]             gain,
  output logic [3:0][8:0]        level
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int SPAN = TAPS - 1;
  localparam int OLDER = (SPAN + 1) / 2;
  localparam int SELECT_DELAY = 6;
  localparam int SAMPLE_DELAY = 11 + OLDER;

  // samples: each pair keeps its two newest samples, and the first pair of a
  // run also its span, which is enough to rebuild any pair's samples later
  logic [SAMPLE_DELAY-1:0][1:0][5:0] newest;
  logic [SPAN-1:0][5:0]              span;
  logic [1:0]                        start_pipe;

  always_ff @(posedge clk) begin
    newest <= {newest[SAMPLE_DELAY-2:0], {sample[TAPS], sample[TAPS-1]}};
    if (start_pipe[0]) begin
      span <= sample[SPAN-1:0];
    end
  end

  // chosen levels and the signs of their errors, one cycle after the decision
  typedef struct packed {
    logic       tag;
    logic [1:0] index;
    logic [1:0] level_first;
    logic [1:0] level_second;
    logic [1:0] sign_first;
    logic [1:0] sign_second;
  } select_t;

  logic [1:0][3:0][1:0]                error_sign_q;
  logic                                decision_tag;
  logic [1:0]                          decision_index;
  select_t                             select_new;
  logic [SELECT_DELAY-1:0]             select_valid;
  select_t [SELECT_DELAY-1:0]          select_pipe;
  select_t                             selected;

  always_ff @(posedge clk) begin
    error_sign_q <= error_sign;
  end

  always_comb begin
    select_new.tag = decision_first ? ~decision_tag : decision_tag;
    select_new.index = decision_first ? 2'd0 : decision_index;
    select_new.level_first = decision_level_first;
    select_new.level_second = decision_level_second;
    select_new.sign_first = error_sign_q[0][decision_level_first];
    select_new.sign_second = error_sign_q[1][decision_level_second];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_tag <= 1'b0;
      decision_index <= '0;
      select_valid <= '0;
    end else begin
      if (decision_valid) begin
        decision_tag <= select_new.tag;
        decision_index <= (select_new.index == 2'd3) ? 2'd3 : select_new.index + 2'd1;
      end
      select_valid <= {select_valid[SELECT_DELAY-2:0], decision_valid};
    end
  end

  always_ff @(posedge clk) begin
    select_pipe <= {select_pipe[SELECT_DELAY-2:0], select_new};
  end

  assign selected = select_pipe[SELECT_DELAY-1];

  // samples of the pair: the newest two are its own, older ones come from the
  // pairs before it in the same run, or from the span for the first pairs
  logic [TAPS:0][5:0] pair_sample;

  always_comb begin
    for (int k = 0; k <= TAPS; k++) begin
      int back;
      int position;
      back = (TAPS - k) / 2;
      position = 2 * int'(selected.index) + k;
      if (back <= int'(selected.index)) begin
        pair_sample[k] = newest[SAMPLE_DELAY - 1 - OLDER + back][1 - (TAPS - k) % 2];
      end else begin
        pair_sample[k] = span[position];
      end
    end
  end

  // tap steps and the action on each level, one cycle before the update
  typedef struct packed {
    logic                  tag;
    logic [TAPS-1:0][7:0]  delta;
    logic [3:0][2:0]       action;
  } update_t;

  localparam logic [2:0] HOLD = 3'd0;
  localparam logic [2:0] UP = 3'd1;
  localparam logic [2:0] DOWN = 3'd2;
  localparam logic [2:0] UP_TWO = 3'd3;
  localparam logic [2:0] DOWN_TWO = 3'd4;
  localparam logic [2:0] UP_DOWN = 3'd5;
  localparam logic [2:0] DOWN_UP = 3'd6;

  update_t update_new;
  update_t update;
  logic    update_valid;

  always_comb begin
    update_new.tag = selected.tag;
    for (int i = 0; i < TAPS; i++) begin
      logic signed [7:0] first_term;
      logic signed [7:0] second_term;
      first_term = 8'(signed'(pair_sample[i]));
      second_term = 8'(signed'(pair_sample[i + 1]));
      if (!selected.sign_first[0]) begin
        first_term = '0;
      end else if (selected.sign_first[1]) begin
        first_term = -first_term;
      end
      if (!selected.sign_second[0]) begin
        second_term = '0;
      end else if (selected.sign_second[1]) begin
        second_term = -second_term;
      end
      update_new.delta[i] = (i == CENTRE) ? 8'd0 : -(first_term + second_term);
    end
    for (int j = 0; j < 4; j++) begin
      logic [1:0] first_step;
      logic [1:0] second_step;
      first_step = (selected.level_first == 2'(j)) ? selected.sign_first : 2'b00;
      second_step = (selected.level_second == 2'(j)) ? selected.sign_second : 2'b00;
      case ({first_step, second_step})
        4'b01_00, 4'b00_01: update_new.action[j] = UP;
        4'b11_00, 4'b00_11: update_new.action[j] = DOWN;
        4'b01_01: update_new.action[j] = UP_TWO;
        4'b11_11: update_new.action[j] = DOWN_TWO;
        4'b01_11: update_new.action[j] = UP_DOWN;
        4'b11_01: update_new.action[j] = DOWN_UP;
        default: update_new.action[j] = HOLD;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= select_valid[SELECT_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    update.tag <= update_new.tag;
    update.action <= update_new.action;
    for (int i = 0; i < TAPS; i++) begin
      if (i != CENTRE) begin
        update.delta[i] <= update_new.delta[i];
      end
    end
  end

  // Working copy with four bits below the stored word. It is loaded half an
  // LSB up, so its stored-word part is the working value rounded, for the
  // datapath and the window result alike. Each run drops the updates still in
  // flight from the run before.
  logic                  tap_owner;
  logic                  level_owner;
  logic [TAPS-1:0][15:0] working_tap;
  logic [3:0][12:0]      working_level;
  logic [3:0][8:0]       pending_level;
  logic                  tap_update;
  logic                  level_update;

  assign tap_update = update_valid & (update.tag == tap_owner);
  assign level_update = update_valid & (update.tag == level_owner);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_owner <= 1'b0;
      level_owner <= 1'b0;
      start_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[0], start};
      if (start) begin
        tap_owner <= ~tap_owner;
      end
      if (start_pipe[1]) begin
        level_owner <= ~level_owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < TAPS; i++) begin
        working_tap[i] <= {load_tap[i], 4'b1000};
      end
      gain <= load_gain;
      pending_level <= load_level;
    end else if (tap_update) begin
      for (int i = 0; i < TAPS; i++) begin
        if (i != CENTRE) begin
          working_tap[i] <= saturate_tap(working_tap[i], update.delta[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pipe[1]) begin
      for (int j = 0; j < 4; j++) begin
        working_level[j] <= {pending_level[j], 4'b1000};
      end
    end else if (level_update) begin
      for (int j = 0; j < 4; j++) begin
        working_level[j] <= step_level(working_level[j], update.action[j]);
      end
    end
  end

  // stored-word part
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap[i] = working_tap[i][15:4];
    end
    for (int j = 0; j < 4; j++) begin
      level[j] = working_level[j][12:4];
    end
  end

  function automatic logic [15:0] saturate_tap(input logic [15:0] value, input logic [7:0] delta);
    logic signed [16:0] sum;
    sum = signed'(value) + 17'(signed'(delta));
    if (sum > 17'sd32767) begin
      return 16'h7fff;
    end
    if (sum < -17'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  // each sign moves a level by one, saturating after each of the two steps
  function automatic logic [12:0] step_level(input logic [12:0] value, input logic [2:0] action);
    logic top;
    logic bottom;
    top = value == 13'h0fff;
    bottom = value == 13'h1000;
    case (action)
      UP: return top ? value : value + 13'd1;
      DOWN: return bottom ? value : value - 13'd1;
      UP_TWO: return (top || value == 13'h0ffe) ? 13'h0fff : value + 13'd2;
      DOWN_TWO: return (bottom || value == 13'h1001) ? 13'h1000 : value - 13'd2;
      UP_DOWN: return top ? value - 13'd1 : value;
      DOWN_UP: return bottom ? value + 13'd1 : value;
      default: return value;
    endcase
  endfunction

  // loop latency: updated taps and levels are in use eight cycles after the
  // decision; the check starts eight cycles after a reset, which drops updates
  logic       update_in_force;
  logic [3:0] settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_in_force <= 1'b0;
      settled <= '0;
    end else begin
      update_in_force <= update_valid;
      if (settled != 4'd8) begin
        settled <= settled + 4'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || settled != 4'd8) $past(decision_valid, 8) |-> update_in_force)
    else $error("lms update not in use eight cycles after its decision");

  assert property (@(posedge clk) disable iff (!rst_n || settled != 4'd8) update_in_force |-> $past(decision_valid, 8))
    else $error("lms update in use without a decision eight cycles before");

endmodule
