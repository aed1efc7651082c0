module mlse_distributor #(
  parameter int TAPS = mlse_pkg::TAPS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mode_50g,
  input  logic [7:0]       lane_usable,
  input  logic [7:0]       lane_clear,

  input  logic [287:0]     smp_data,
  input  logic             smp_valid,

  output logic [287:0]     west_data,
  output logic             west_valid,
  output logic             west_word,

  input  logic             path_request,
  input  logic             entry_arrived,
  input  logic [9:0]       head_window,
  input  logic [7:0]       head_onu,
  output logic [47:0]      below_early,
  output logic [47:0]      below_late,
  input  logic             result_valid,
  input  logic             result_match,
  input  logic [5:0]       result_index,
  input  logic             result_early,
  input  logic             result_carry,
  input  logic [7:0]       result_sequence,
  input  logic [7:0]       result_onu,
  input  logic [19:0]      result_length,
  input  logic [5:0]       result_entry,

  input  logic [7:0]       entry_read,
  input  logic             order_room,
  output logic             record_valid,
  output logic [5:0]       record_entry,
  output logic [7:0]       record_onu,
  output logic [9:0]       record_length,
  output logic [2:0]       record_lane,
  output logic             record_assigned,
  output logic             record_first,
  output logic             record_last,
  output logic             drop_event,

  output logic [3:0][287:0] column_data,
  output logic [3:0]       column_valid,
  output logic [3:0][9:0]  column_length,
  output logic [3:0][5:0]  column_offset,
  output logic [3:0][7:0]  column_onu,
  output logic [7:0]       lane_command,
  output logic [7:0]       lane_active,
  output logic             idle
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int SPLIT = 11 + CENTRE;
  localparam int DELAY = 5;

  // lane resources that the schedule copies follow
  localparam int WINDOWS = mlse_pkg::WINDOWS_IN_FLIGHT;
  localparam int SETS = mlse_pkg::SETS;
  localparam int ENTRIES = mlse_pkg::DECISION_ENTRIES;
  localparam int SET_BITS = $clog2(SETS);

  // A new window finishes at most WINDOWS full windows of 77 cycles after
  // its command, so nine bits hold every schedule time without a wrap.
  localparam int TIME_BITS = 9;

  typedef logic [TIME_BITS-1:0] time_t;

  typedef struct packed {
    logic [9:0]      length;
    logic [4:0]      entries;
    logic [3:0]      count_base;
    logic [5:0]      count_threshold;
    logic [3:0]      active;
    logic [3:0][3:0] first_base;
    logic [3:0][5:0] first_threshold;
    logic [3:0][3:0] last_base;
    logic [3:0][5:0] last_threshold;
    logic [3:0][6:0] steps;
  } window_params_t;

  typedef struct packed {
    logic [9:0]      length;
    logic [7:0]      unit;
    logic [3:0]      active;
    logic [3:0][8:0] start;
    logic [3:0][7:0] part;
  } window_split_t;

  typedef struct packed {
    logic [9:0]      length;
    logic [4:0]      entries;
    logic [1:0]      last;
    logic [3:0]      active;
    logic [3:0][9:0] first_span;
    logic [3:0][9:0] last_span;
    logic [3:0][3:0] first_base;
    logic [3:0][3:0] last_base;
    logic [3:0][6:0] steps;
  } window_words_t;

  function automatic logic [3:0] quotient_48(input logic [9:0] value);
    return 4'(value / 10'd48);
  endfunction

  function automatic logic [5:0] threshold_48(input logic [9:0] value, input logic [3:0] quotient);
    logic [9:0] remainder;
    remainder = value - {1'b0, quotient, 5'd0} - {2'b00, quotient, 4'd0};
    return 6'(10'd48 - remainder);
  endfunction

  function automatic window_split_t split_window(input logic [9:0] length);
    window_split_t split;
    logic [9:0] rest;
    split.length = length;
    split.unit = 8'((length + 10'd3) >> 2);
    for (int r = 0; r < 4; r++) begin
      split.start[r] = 9'(r * split.unit);
      split.active[r] = {1'b0, split.start[r]} < length;
      rest = length - {1'b0, split.start[r]};
      if (!split.active[r]) begin
        split.part[r] = '0;
      end else if (rest > {2'b00, split.unit}) begin
        split.part[r] = split.unit;
      end else begin
        split.part[r] = rest[7:0];
      end
    end
    return split;
  endfunction

  function automatic window_words_t count_words(input window_split_t split);
    window_words_t words;
    words.length = split.length;
    words.active = split.active;
    words.last = 2'd0;
    for (int r = 0; r < 4; r++) begin
      words.steps[r] = 7'(({1'b0, split.part[r]} + 9'd1) >> 1) + 7'd12;
      words.first_span[r] = 10'(split.start[r]);
      words.last_span[r] = 10'(split.start[r]) + 10'(split.part[r]) + 10'd24 + 10'(split.part[r][0]) + 10'(TAPS - 2);
      words.first_base[r] = quotient_48(words.first_span[r]);
      words.last_base[r] = quotient_48(words.last_span[r]);
      if (split.active[r]) begin
        words.last = 2'(r);
      end
    end
    if (split.unit <= 8'd16) begin
      words.entries = 5'd1;
    end else if (split.unit <= 8'd32) begin
      words.entries = split.active[2] ? 5'd2 : 5'd1;
    end else if (split.unit <= 8'd64) begin
      words.entries = 5'(split.active[0]) + 5'(split.active[1]) + 5'(split.active[2]) + 5'(split.active[3]);
    end else begin
      words.entries = 5'(2 * (int'(split.active[0]) + int'(split.active[1]) + int'(split.active[2]) + int'(split.active[3])));
    end
    return words;
  endfunction

  function automatic window_params_t finish_window(input window_words_t words);
    window_params_t params;
    params.length = words.length;
    params.active = words.active;
    params.entries = words.entries;
    params.steps = words.steps;
    params.first_base = words.first_base;
    params.last_base = words.last_base;
    for (int r = 0; r < 4; r++) begin
      params.first_threshold[r] = threshold_48(words.first_span[r], words.first_base[r]);
      params.last_threshold[r] = threshold_48(words.last_span[r], words.last_base[r]);
    end
    params.count_base = words.last_base[words.last] + 4'd1;
    params.count_threshold = params.last_threshold[words.last];
    return params;
  endfunction

  function automatic time_t count_down(input time_t value);
    return (value == '0) ? '0 : value - TIME_BITS'(1);
  endfunction

  function automatic time_t larger(input time_t a, input time_t b);
    return (a > b) ? a : b;
  endfunction

  // sample path clock
  logic path_run;
  logic path_clk;
  logic path_run_next;

  mlse_clock_gate u_path_gate (
    .clk      (clk),
    .enable   (path_run),
    .scan_en  (scan_en),
    .gated_clk(path_clk)
  );

  // West register, delay, output and column registers. The word is held
  // inverted in every other register, so that each register's inverting
  // output feeds the next one without an inverter between them.
  logic [287:0]     delay_data [DELAY];
  logic [287:0]     output_data;
  logic [3:0][287:0] column_word;

  always_ff @(posedge path_clk) begin
    west_data <= smp_data;
    delay_data[0] <= ~west_data;
    for (int k = 1; k < DELAY; k++) begin
      delay_data[k] <= ~delay_data[k-1];
    end
    output_data <= ~delay_data[DELAY-1];
    column_word[0] <= ~output_data;
    for (int c = 1; c < 4; c++) begin
      column_word[c] <= ~column_word[c-1];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_data
    if (c % 2 == 0) begin : g_inverted
      assign column_data[c] = ~column_word[c];
    end else begin : g_plain
      assign column_data[c] = column_word[c];
    end
  end

  // valid words along the path, gated and ungated; the ungated ones number the words
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_word;
  logic             tail_valid;
  logic             tail_word;
  logic [7:0]       tail_sequence;
  logic [7:0]       tail_following;

  // The valid bit is taken at its pin with no gate in front; the path
  // enable and the reset act a register later.
  logic smp_valid_pin;
  logic path_was_running;
  logic running;

  always_ff @(posedge clk) begin
    smp_valid_pin <= smp_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_was_running <= 1'b0;
      running <= 1'b0;
    end else begin
      path_was_running <= path_run;
      running <= 1'b1;
    end
  end

  assign west_valid = smp_valid_pin & path_was_running & running;
  assign west_word = smp_valid_pin & running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_word <= '0;
      tail_sequence <= '0;
      tail_following <= 8'd1;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], west_valid};
      delay_word <= {delay_word[DELAY-2:0], west_word};
      if (tail_word) begin
        tail_sequence <= tail_following;
        tail_following <= tail_following + 8'd1;
      end
    end
  end

  assign tail_valid = delay_valid[DELAY-1];
  assign tail_word = delay_word[DELAY-1];

  // window plan of the head entry, three cycles behind it
  window_split_t   search_split;
  window_words_t   search_words;
  window_params_t  search_params;
  window_params_t  search_params_next;
  logic [1:0][7:0] search_onu;

  always_ff @(posedge clk) begin
    search_split <= split_window(head_window);
    search_words <= count_words(search_split);
    search_params <= search_params_next;
    search_onu <= {search_onu[0], head_onu};
    for (int p = 0; p < 48; p++) begin
      below_early[p] <= p + 48 < int'(search_params.count_threshold) + SPLIT;
      below_late[p] <= p < int'(search_params.count_threshold) + SPLIT;
    end
  end

  // burst being cut, and one matched while it was still busy
  logic           current_valid;
  logic [5:0]     current_entry;
  logic [7:0]     current_onu;
  logic [19:0]    current_remaining;
  logic           current_last;
  logic [7:0]     current_target;
  logic [5:0]     current_offset;
  logic           current_first;
  logic           current_ready;
  window_params_t current_params;
  window_params_t current_params_next;

  logic           pending_valid;
  logic [5:0]     pending_entry;
  logic [7:0]     pending_onu;
  logic [19:0]    pending_length;
  logic [7:0]     pending_target;
  logic [5:0]     pending_offset;

  // first window from a match, with every compare against registers
  logic           match_now;
  logic           match_early;
  logic [7:0]     match_target;
  logic [5:0]     match_offset;
  logic           match_carry;
  logic           match_last;
  logic           match_here;

  assign match_now = result_valid & result_match;
  assign match_early = result_early;
  assign match_target = result_sequence - 8'(match_early);
  assign match_offset = match_early ? result_index + 6'(48 - SPLIT) : result_index - 6'(SPLIT);
  assign match_carry = result_carry;
  assign match_last = (result_length[19:9] == 11'd0) | (result_length == 20'd512);
  assign match_here = match_early ? (tail_following == result_sequence) : (tail_sequence == result_sequence);

  // window due in this cycle
  logic [7:0]     current_lag;
  logic           current_due;
  logic           current_passed;
  logic           current_carry;
  logic           match_take;
  logic           match_due;
  logic           decide;
  logic           decide_last;
  logic           decide_carry;
  logic [5:0]     decide_offset;
  window_params_t decide_params;
  logic [5:0]     decide_entry;
  logic [7:0]     decide_onu;
  logic           decide_first;
  logic [19:0]    decide_remaining;
  logic [7:0]     decide_target;

  assign current_lag = tail_sequence - current_target;
  assign current_due = current_valid & tail_valid & ~current_lag[7];
  assign current_passed = current_lag != 8'd0;
  assign current_carry = current_offset >= (current_first ? search_params.count_threshold : current_params.count_threshold);
  assign match_take = match_now & ~current_valid & ~pending_valid;
  assign match_due = match_take & tail_valid & match_here;
  assign decide = current_due | match_due;

  always_comb begin
    if (current_valid) begin
      decide_offset = current_offset;
      decide_params = current_first ? search_params : current_params;
      decide_entry = current_entry;
      decide_onu = current_onu;
      decide_first = current_first;
      decide_remaining = current_remaining;
      decide_last = current_last;
      decide_carry = current_carry;
      decide_target = current_target;
    end else begin
      decide_offset = match_offset;
      decide_params = search_params;
      decide_entry = result_entry;
      decide_onu = result_onu;
      decide_first = 1'b1;
      decide_remaining = result_length;
      decide_last = match_last;
      decide_carry = match_carry;
      decide_target = match_target;
    end
  end

  // Lane choice. Both choices, for a window of one word more or less, are
  // ready from registers; the window's offset only selects one of them.
  logic [7:0]      ready_base;
  logic [7:0]      ready_short;
  logic [7:0]      ready_long;
  logic [7:0][SETS-1:0] ready_hold;
  logic [7:0][SETS-1:0] ready_empty;
  logic [7:0]      assigned_1;
  logic [7:0]      assigned_2;
  logic [7:0]      lane_in_mode;
  logic [2:0]      last_lane;

  function automatic logic [8:0] rotate_pick(input logic [7:0] candidate, input logic [2:0] last);
    logic [2:0] lane;
    logic [8:0] pick;
    pick = '0;
    for (int k = 8; k >= 1; k--) begin
      lane = last + 3'(k);
      if (candidate[lane]) begin
        pick = {1'b1, 8'(1 << lane)};
      end
    end
    return pick;
  endfunction

  logic [7:0] candidate_short;
  logic [7:0] candidate_long;
  logic [8:0] pick_short;
  logic [8:0] pick_long;
  logic [8:0] pick;
  logic [7:0] chosen;
  logic [2:0] chosen_lane;
  logic       chosen_found;
  logic       assign_now;

  // The port mode changes only with the map drained, so a local copy a cycle
  // late serves. Each lane's readiness takes a copy of its own, to keep the
  // fanout off that path. It is the mode only while the lane is usable,
  // which keeps the copies apart in synthesis and changes nothing, since an
  // unusable lane is never ready and holds no window when it becomes usable.
  logic       full_rate;
  logic [7:0] lane_full_rate;
  logic [7:0][WINDOWS-2:1][3:0] held_full_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_rate <= 1'b0;
      lane_full_rate <= '0;
      held_full_rate <= '0;
    end else begin
      full_rate <= mode_50g;
      lane_full_rate <= {8{mode_50g}} & lane_usable;
      for (int i = 0; i < 8; i++) begin
        held_full_rate[i] <= {(WINDOWS-2)*4{mode_50g & lane_usable[i]}};
      end
    end
  end

  assign lane_in_mode = full_rate ? 8'hFF : 8'h0F;
  assign candidate_short = ready_base & ready_short & ~assigned_1 & ~assigned_2 & lane_in_mode;
  assign candidate_long = ready_base & ready_long & ~assigned_1 & ~assigned_2 & lane_in_mode;
  assign pick_short = rotate_pick(candidate_short, last_lane);
  assign pick_long = rotate_pick(candidate_long, last_lane);
  assign pick = decide_carry ? pick_long : pick_short;
  assign chosen_found = pick[8];
  assign chosen = pick[7:0];

  always_comb begin
    chosen_lane = '0;
    for (int i = 0; i < 8; i++) begin
      if (chosen[i]) begin
        chosen_lane = 3'(i);
      end
    end
  end

  // Order room is judged at a burst's first window. A burst that finds none
  // is dropped whole, without a record. A burst that finds room keeps it to
  // its end, except that a later window that finds the queue full is dropped
  // without a record, and its last window then still takes a record as an
  // unassigned window, so that the merge ends the burst. Above the limit the
  // queue thus holds at most the records still on their way and one last
  // record.
  logic burst_room;
  logic window_room;
  logic window_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_room <= 1'b0;
    end else if (decide & decide_first) begin
      burst_room <= order_room;
    end
  end

  assign window_room = decide_first ? order_room : burst_room & order_room;
  assign window_record = decide_first ? order_room : burst_room & (order_room | decide_last);

  assign assign_now = decide & ~(current_valid & current_passed) & window_room & chosen_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 3'd7;
    end else if (assign_now) begin
      last_lane <= chosen_lane;
    end
  end

  // burst state
  logic current_free_next;
  logic next_step;

  assign current_free_next = ~current_valid | (current_due & decide_last);
  assign next_step = decide & ~decide_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (next_step) begin
        current_valid <= 1'b1;
      end else if (current_free_next) begin
        current_valid <= pending_valid | (match_now & ~match_due);
      end
      if (current_free_next) begin
        pending_valid <= pending_valid & match_now;
      end else if (match_now) begin
        pending_valid <= 1'b1;
      end
    end
  end

  logic [19:0] remaining_after;

  assign remaining_after = decide_remaining - 20'(decide_params.length);

  always_ff @(posedge clk) begin
    if (next_step) begin
      current_entry <= decide_entry;
      current_onu <= decide_onu;
      current_remaining <= remaining_after;
      current_last <= remaining_after <= 20'd512;
      current_target <= decide_target + 8'd10 + 8'(decide_offset >= 6'd16);
      current_offset <= (decide_offset >= 6'd16) ? decide_offset - 6'd16 : decide_offset + 6'd32;
      current_first <= 1'b0;
    end else if (current_free_next && pending_valid) begin
      current_entry <= pending_entry;
      current_onu <= pending_onu;
      current_remaining <= pending_length;
      current_last <= pending_length <= 20'd512;
      current_target <= pending_target;
      current_offset <= pending_offset;
      current_first <= 1'b1;
    end else if (current_free_next && match_now) begin
      current_entry <= result_entry;
      current_onu <= result_onu;
      current_remaining <= result_length;
      current_last <= match_last;
      current_target <= match_target;
      current_offset <= match_offset;
      current_first <= 1'b1;
    end
    if (match_now && !(current_free_next && !pending_valid)) begin
      pending_entry <= result_entry;
      pending_onu <= result_onu;
      pending_length <= result_length;
      pending_target <= match_target;
      pending_offset <= match_offset;
    end
  end

  // parameters of the following window of the burst
  logic          next_step_q;
  logic          next_split_valid;
  logic          next_words_valid;
  logic [9:0]    next_length;
  window_split_t next_split;
  window_words_t next_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_step_q <= 1'b0;
      next_split_valid <= 1'b0;
      next_words_valid <= 1'b0;
      current_ready <= 1'b0;
    end else begin
      next_step_q <= next_step;
      next_split_valid <= next_step_q;
      next_words_valid <= next_split_valid;
      if (next_step) begin
        current_ready <= 1'b0;
      end else if (next_words_valid) begin
        current_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_step) begin
      next_length <= (remaining_after > 20'd512) ? 10'd512 : remaining_after[9:0];
    end
    next_split <= split_window(next_length);
    next_words <= count_words(next_split);
    current_params <= current_params_next;
  end

  // window records for the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= decide & window_record;
    end
  end

  // a window dropped without a record, for the lost count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= decide & ~window_record;
    end
  end

  // held inverted, so that the merge's input registers take the inverting outputs directly
  logic [5:0] record_entry_n;
  logic [7:0] record_onu_n;
  logic [9:0] record_length_n;
  logic [2:0] record_lane_n;
  logic       record_assigned_n;
  logic       record_first_n;
  logic       record_last_n;

  always_ff @(posedge clk) begin
    record_entry_n <= ~decide_entry;
    record_onu_n <= ~decide_onu;
    record_length_n <= ~decide_params.length;
    record_lane_n <= ~chosen_lane;
    record_assigned_n <= ~assign_now;
    record_first_n <= ~decide_first;
    record_last_n <= ~decide_last;
  end

  assign record_entry = ~record_entry_n;
  assign record_onu = ~record_onu_n;
  assign record_length = ~record_length_n;
  assign record_lane = ~record_lane_n;
  assign record_assigned = ~record_assigned_n;
  assign record_first = ~record_first_n;
  assign record_last = ~record_last_n;

  // window commands along the columns, inverted in every other register like the word
  logic [9:0]      output_length;
  logic [5:0]      output_offset;
  logic [7:0]      output_onu;
  logic [3:0][9:0] command_length;
  logic [3:0][5:0] command_offset;
  logic [3:0][7:0] command_onu;
  logic            output_valid;
  logic [7:0]      output_select;
  logic [3:0][7:0] column_select;

  always_ff @(posedge path_clk) begin
    output_length <= decide_params.length;
    output_offset <= decide_offset;
    output_onu <= decide_onu;
    command_length[0] <= ~output_length;
    command_offset[0] <= ~output_offset;
    command_onu[0] <= ~output_onu;
    for (int c = 1; c < 4; c++) begin
      command_length[c] <= ~command_length[c-1];
      command_offset[c] <= ~command_offset[c-1];
      command_onu[c] <= ~command_onu[c-1];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_command
    if (c % 2 == 0) begin : g_inverted
      assign column_length[c] = ~command_length[c];
      assign column_offset[c] = ~command_offset[c];
      assign column_onu[c] = ~command_onu[c];
    end else begin : g_plain
      assign column_length[c] = command_length[c];
      assign column_offset[c] = command_offset[c];
      assign column_onu[c] = command_onu[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_select <= '0;
      column_valid <= '0;
      column_select <= '0;
    end else begin
      output_valid <= tail_valid;
      output_select <= assign_now ? chosen : 8'd0;
      column_valid <= {column_valid[2:0], output_valid};
      column_select <= {column_select[2:0], output_select};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_command[c] = column_select[c][c];
      lane_command[c+4] = column_select[c][c+4];
    end
  end

  // Lane schedule copies, as times that count down to the cycle in which
  // the readiness is judged. Record 0 is a lane's newest window. Records 1
  // to WINDOWS-2 keep the slots that a new window may overwrite, and record
  // WINDOWS-1 only its finish. A slot is kept as the word of the next
  // window that lands on it.
  localparam int ENTRY_BITS = $clog2(ENTRIES + 1);

  logic [3:0]                   newest_active [8];
  logic [3:0][4:0]              newest_slot_n [8];
  logic [3:0][4:0]              newest_tail_slot_n [8];
  logic [3:0][TIME_BITS-1:0]    detector_free [8];
  logic [WINDOWS-1:0][TIME_BITS-1:0] window_finish [8];
  logic [WINDOWS-2:1][3:0][TIME_BITS-1:0] held_lead [8];
  logic [WINDOWS-2:1][3:0][4:0] held_slot_n [8];
  logic [WINDOWS-2:1][3:0][4:0] held_tail_slot_n [8];
  logic [ENTRY_BITS-1:0]        occupancy [8];
  logic [SETS-1:0][7:0]         set_onu_n [8];
  logic [SETS-1:0][TIME_BITS-1:0] set_free_time [8];
  logic                         set_pending [8];
  logic [SET_BITS-1:0]          pending_set [8];

  // window geometry, a cycle after the decision
  logic           stage1_valid;
  logic           stage1_decided;
  logic           stage1_last;
  logic [7:0]     stage1_onu;
  logic [7:0]     stage1_select;
  logic [1:0]     stage1_column;
  logic [5:0]     stage1_offset;
  window_params_t stage1_params;
  logic [SETS-1:0] stage1_hold;
  logic [SETS-1:0] stage1_empty;

  logic [SETS-1:0] hold_short;
  logic [SETS-1:0] hold_long;
  logic [SETS-1:0] empty_short;
  logic [SETS-1:0] empty_long;

  always_comb begin
    hold_short = '0;
    hold_long = '0;
    empty_short = '0;
    empty_long = '0;
    for (int i = 0; i < 8; i++) begin
      if (pick_short[i]) begin
        hold_short = ready_hold[i];
        empty_short = ready_empty[i];
      end
      if (pick_long[i]) begin
        hold_long = ready_hold[i];
        empty_long = ready_empty[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_decided <= 1'b0;
      stage1_select <= '0;
    end else begin
      stage1_valid <= assign_now;
      stage1_decided <= decide;
      stage1_select <= assign_now ? chosen : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= decide_last;
    stage1_onu <= decide_onu;
    stage1_column <= chosen_lane[1:0];
    stage1_offset <= decide_offset;
    stage1_params <= decide_params;
    stage1_hold <= decide_carry ? hold_long : hold_short;
    stage1_empty <= decide_carry ? empty_long : empty_short;
  end

  logic [3:0][3:0] stage1_first_word;
  logic [3:0][3:0] stage1_last_word;
  logic [3:0]      stage1_count;
  logic [3:0][4:0] stage1_slot;
  logic [3:0][4:0] stage1_tail_slot;

  // the next window's word that lands on a sub-window's first slot is
  // fw + SLOTS - n, at most SLOTS - 1 because fw < n
  always_comb begin
    logic [3:0] spread;
    stage1_count = stage1_params.count_base + 4'(stage1_offset >= stage1_params.count_threshold);
    for (int r = 0; r < 4; r++) begin
      stage1_first_word[r] = stage1_params.first_base[r] + 4'(stage1_offset >= stage1_params.first_threshold[r]);
      stage1_last_word[r] = stage1_params.last_base[r] + 4'(stage1_offset >= stage1_params.last_threshold[r]);
      stage1_slot[r] = 5'(stage1_first_word[r]) + 5'(mlse_pkg::SLOTS) - 5'(stage1_count);
      spread = (stage1_last_word[r] > stage1_first_word[r]) ? stage1_last_word[r] - stage1_first_word[r] - 4'd1 : 4'd0;
      stage1_tail_slot[r] = stage1_slot[r] + 5'(spread);
    end
  end

  // the chosen lane's schedule, a cycle after the decision
  logic [3:0][TIME_BITS-1:0]    chosen_free;
  logic [3:0]                   chosen_active;
  logic [3:0][4:0]              chosen_slot_n;
  logic [3:0][4:0]              chosen_tail_slot_n;
  logic [WINDOWS-2:1][3:0][4:0] chosen_held_slot_n;
  logic [WINDOWS-2:1][3:0][4:0] chosen_held_tail_slot_n;

  always_comb begin
    chosen_free = '0;
    chosen_active = '0;
    chosen_slot_n = '0;
    chosen_tail_slot_n = '0;
    chosen_held_slot_n = '0;
    chosen_held_tail_slot_n = '0;
    for (int i = 0; i < 8; i++) begin
      if (stage1_select[i]) begin
        chosen_free = chosen_free | detector_free[i];
        chosen_active = newest_active[i];
        chosen_slot_n = newest_slot_n[i];
        chosen_tail_slot_n = newest_tail_slot_n[i];
        chosen_held_slot_n = held_slot_n[i];
        chosen_held_tail_slot_n = held_tail_slot_n[i];
      end
    end
  end

  // Every window of the chosen lane moves one record back, and its slots
  // move back by the new window's words. A slot more than a lap back stops
  // at 0: a new window then starts inside the sub-window, or beyond it once
  // its detector has finished and its lead is 0. The lead of the second
  // newest counts down to the cycle from which word 0 of a new window would
  // arrive no earlier than the detector's finish.
  logic [WINDOWS-2:1][3:0][4:0] held_slot_next;
  logic [WINDOWS-2:1][3:0][4:0] held_tail_slot_next;
  logic [3:0][TIME_BITS-1:0]    second_lead_next;

  function automatic logic [4:0] slot_back(input logic [4:0] slot, input logic [3:0] count);
    return (slot > 5'(count)) ? slot - 5'(count) : 5'd0;
  endfunction

  always_comb begin
    logic [TIME_BITS:0] lead;
    for (int r = 0; r < 4; r++) begin
      held_slot_next[1][r] = ~chosen_slot_n[r] - 5'(stage1_count);
      held_tail_slot_next[1][r] = ~chosen_tail_slot_n[r] - 5'(stage1_count);
      for (int k = 2; k <= WINDOWS - 2; k++) begin
        held_slot_next[k][r] = slot_back(~chosen_held_slot_n[k-1][r], stage1_count);
        held_tail_slot_next[k][r] = slot_back(~chosen_held_tail_slot_n[k-1][r], stage1_count);
      end
      lead = {1'b0, chosen_free[r]} - (TIME_BITS+1)'(stage1_column) - (TIME_BITS+1)'(5);
      if (!chosen_active[r] || lead[TIME_BITS]) begin
        second_lead_next[r] = '0;
      end else begin
        second_lead_next[r] = lead[TIME_BITS-1:0];
      end
    end
  end

  // The set taken by the window, as the lane chooses it: the set that
  // holds its ONU, else the lowest empty one.
  logic [SET_BITS-1:0] stage1_set;

  always_comb begin
    stage1_set = '0;
    for (int k = SETS - 1; k >= 0; k--) begin
      if (stage1_empty[k]) begin
        stage1_set = SET_BITS'(k);
      end
    end
    for (int k = 0; k < SETS; k++) begin
      if (stage1_hold[k]) begin
        stage1_set = SET_BITS'(k);
      end
    end
  end

  // Detector start and finish times, two cycles after the decision, as
  // times relative to the cycle after it. Everything that does not need
  // the start itself is prepared here, a stage earlier.
  logic                      stage2_valid;
  logic [7:0]                stage2_select;
  logic [3:0]                stage2_active;
  logic [3:0][TIME_BITS-1:0] stage2_arrival;
  logic [3:0][TIME_BITS-1:0] stage2_previous;
  time_t                     stage2_floor;
  logic [3:0][6:0]           stage2_steps;
  logic [SET_BITS-1:0]       stage2_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_select <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_select <= stage1_select;
    end
  end

  always_ff @(posedge clk) begin
    time_t base;
    time_t reach;
    base = time_t'(stage1_column);
    stage2_active <= stage1_params.active;
    stage2_steps <= stage1_params.steps;
    stage2_set <= stage1_set;
    stage2_floor <= larger(count_down(chosen_free[0]), base + time_t'(4));
    for (int r = 0; r < 4; r++) begin
      reach = full_rate ? time_t'(stage1_last_word[r]) : time_t'({stage1_last_word[r], 1'b0});
      stage2_arrival[r] <= base + reach + time_t'(1);
      stage2_previous[r] <= (chosen_free[r] > time_t'(2)) ? chosen_free[r] - time_t'(2) : '0;
    end
  end

  logic [3:0][TIME_BITS-1:0] stage2_ready;
  logic [3:0][TIME_BITS-1:0] stage2_start;
  logic [3:0][TIME_BITS-1:0] stage2_finish;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      stage2_ready[r] = larger(stage2_arrival[r], stage2_previous[r]);
      stage2_start[r] = larger(stage2_ready[r], stage2_floor);
      stage2_finish[r] = stage2_start[r] + time_t'(stage2_steps[r]);
    end
  end

  // the set is written back in the cycle after every detector of its last
  // window has started and the first result is in
  logic                      stage3_valid;
  logic [7:0]                stage3_select;
  logic [7:0][SET_BITS-1:0]  stage3_set;
  logic [3:0]                stage3_active;
  logic [3:0][TIME_BITS-1:0] stage3_ready;
  logic [3:0][TIME_BITS-1:0] stage3_finish;
  time_t                     stage3_result;
  time_t                     stage3_late_start;
  time_t                     stage3_latest;
  time_t                     stage3_free_floor;
  time_t [7:0]               stage3_set_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_select <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_select <= stage2_select;
    end
  end

  always_ff @(posedge clk) begin
    stage3_set <= {8{stage2_set}};
    stage3_active <= stage2_active;
    for (int r = 0; r < 4; r++) begin
      stage3_ready[r] <= count_down(stage2_ready[r]);
      stage3_finish[r] <= count_down(stage2_finish[r]);
    end
    stage3_result <= stage2_finish[0];
  end

  always_comb begin
    stage3_late_start = '0;
    stage3_latest = '0;
    for (int r = 0; r < 4; r++) begin
      if (stage3_active[r]) begin
        stage3_latest = larger(stage3_latest, stage3_finish[r]);
        if (r > 0) begin
          stage3_late_start = larger(stage3_late_start, stage3_ready[r]);
        end
      end
    end
  end

  // A window of the ONU that the set already holds can leave a detector of
  // the window before it to start after its own result; the set then waits
  // for that start too. Each lane reads its own set with its own copy of the
  // set number, to keep the fanout of one copy off this path.
  assign stage3_free_floor = larger(stage3_result, stage3_late_start);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stage3_set_free[i] = larger(stage3_free_floor, count_down(set_free_time[i][stage3_set[i]]));
    end
  end

  // Plan of the next window to be decided, in registers from the state that
  // the burst registers take in this cycle.
  logic       plan_current;
  logic [4:0] plan_entries;
  logic [7:0] plan_onu;
  logic [3:0] plan_short;
  logic [3:0] plan_long;
  logic       valid_after;
  logic       first_after;
  logic       ready_after;

  always_comb begin
    if (next_step) begin
      valid_after = 1'b1;
      first_after = 1'b0;
    end else if (current_free_next) begin
      valid_after = pending_valid | (match_now & ~match_due);
      first_after = 1'b1;
    end else begin
      valid_after = current_valid;
      first_after = current_first;
    end
    ready_after = ~next_step & (current_ready | next_words_valid);
  end

  assign plan_current = valid_after & ~first_after & ready_after;

  assign search_params_next = finish_window(search_words);
  assign current_params_next = next_words_valid ? finish_window(next_words) : current_params;

  always_ff @(posedge clk) begin
    if (plan_current) begin
      plan_entries <= current_params_next.entries;
      plan_onu <= current_onu;
      plan_short <= current_params_next.count_base;
      plan_long <= current_params_next.count_base + 4'd1;
    end else begin
      plan_entries <= search_params_next.entries;
      plan_onu <= search_onu[1];
      plan_short <= search_params_next.count_base;
      plan_long <= search_params_next.count_base + 4'd1;
    end
  end

  logic [7:0]           next_ready_base;
  logic [7:0]           next_ready_short;
  logic [7:0]           next_ready_long;
  logic [7:0][SETS-1:0] next_ready_hold;
  logic [7:0][SETS-1:0] next_ready_empty;

  always_comb begin
    time_t                 arrival;
    logic                  window_done;
    logic [4:0]            slot;
    logic [4:0]            tail_slot;
    logic [4:0]            bound;
    logic                  short_clear;
    logic                  long_clear;
    logic                  room;
    logic [ENTRY_BITS:0]   used;
    logic                  pending_here;
    for (int i = 0; i < 8; i++) begin
      arrival = time_t'(4 + (i % 4));
      window_done = window_finish[i][WINDOWS-1] <= arrival;
      used = (ENTRY_BITS+1)'(occupancy[i]) - (ENTRY_BITS+1)'(entry_read[i]) + (ENTRY_BITS+1)'(plan_entries);
      room = used <= (ENTRY_BITS+1)'(ENTRIES);

      // Each held window's slots rise from each sub-window's first slot to
      // its last two and on to the next sub-window, so the first busy check
      // in that order holds the lowest slot, and one compare with the plan
      // serves the window. The newest window's slots lie beyond any new
      // window's words.
      short_clear = 1'b1;
      long_clear = 1'b1;
      for (int k = 1; k <= WINDOWS - 2; k++) begin
        bound = 5'd31;
        for (int r = 3; r >= 0; r--) begin
          slot = ~held_slot_n[i][k][r];
          tail_slot = ~held_tail_slot_n[i][k][r];
          if (held_lead[i][k][r] > (held_full_rate[i][k][r] ? time_t'(tail_slot) : time_t'({tail_slot, 1'b0}))) begin
            bound = tail_slot;
          end
          if (held_lead[i][k][r] > (held_full_rate[i][k][r] ? time_t'(slot) : time_t'({slot, 1'b0})) + time_t'(20)) begin
            bound = slot;
          end
        end
        short_clear = short_clear & (bound >= 5'(plan_short));
        long_clear = long_clear & (bound >= 5'(plan_long));
      end
      next_ready_short[i] = short_clear;
      next_ready_long[i] = long_clear;

      // A set holds the ONU up to its write-back and is empty from the cycle
      // before it, so both can be true for one set.
      for (int k = 0; k < SETS; k++) begin
        pending_here = set_pending[i] & (pending_set[i] == SET_BITS'(k));
        next_ready_hold[i][k] = (~set_onu_n[i][k] == plan_onu) & (pending_here | (set_free_time[i][k] >= arrival - time_t'(1)));
        next_ready_empty[i][k] = ~pending_here & (set_free_time[i][k] <= arrival);
      end
      next_ready_base[i] = lane_usable[i] & ~lane_clear[i] & window_done & room & ((|next_ready_hold[i]) | (|next_ready_empty[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_base <= '0;
      assigned_1 <= '0;
      assigned_2 <= '0;
    end else begin
      ready_base <= next_ready_base;
      assigned_1 <= assign_now ? chosen : 8'd0;
      assigned_2 <= assigned_1;
    end
  end

  always_ff @(posedge clk) begin
    ready_short <= next_ready_short;
    ready_long <= next_ready_long;
    ready_hold <= next_ready_hold;
    ready_empty <= next_ready_empty;
  end

  // Shape of each lane's windows and the ONUs of its sets, which change
  // only when the lane takes a window, on a clock gate for each lane and set.
  for (genvar i = 0; i < 8; i++) begin : g_lane_state
    logic                         window_clk;
    logic                         window_load;
    logic                         clear_state;
    logic [3:0]                   active;
    logic [3:0][4:0]              slot_n;
    logic [3:0][4:0]              tail_slot_n;
    logic [WINDOWS-2:1][3:0][4:0] held_first_n;
    logic [WINDOWS-2:1][3:0][4:0] held_last_n;
    logic [SET_BITS-1:0]          taken_set;

    assign clear_state = ~rst_n | lane_clear[i];
    assign window_load = clear_state | stage1_select[i];

    mlse_clock_gate u_window_gate (
      .clk      (clk),
      .enable   (window_load),
      .scan_en  (scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (clear_state) begin
        active <= '0;
        slot_n <= '1;
        tail_slot_n <= '1;
        held_first_n <= '1;
        held_last_n <= '1;
        taken_set <= '0;
      end else begin
        active <= stage1_params.active;
        slot_n <= ~stage1_slot;
        tail_slot_n <= ~stage1_tail_slot;
        held_first_n <= ~held_slot_next;
        held_last_n <= ~held_tail_slot_next;
        taken_set <= stage1_set;
      end
    end

    assign newest_active[i] = active;
    assign newest_slot_n[i] = slot_n;
    assign newest_tail_slot_n[i] = tail_slot_n;
    assign held_slot_n[i] = held_first_n;
    assign held_tail_slot_n[i] = held_last_n;
    assign pending_set[i] = taken_set;

    for (genvar k = 0; k < SETS; k++) begin : g_set
      logic       set_clk;
      logic [7:0] onu_n;

      mlse_clock_gate u_set_gate (
        .clk      (clk),
        .enable   (clear_state | (stage1_select[i] & (stage1_set == SET_BITS'(k)))),
        .scan_en  (scan_en),
        .gated_clk(set_clk)
      );

      always_ff @(posedge set_clk) begin
        if (clear_state) begin
          onu_n <= '1;
        end else begin
          onu_n <= ~stage1_onu;
        end
      end

      assign set_onu_n[i][k] = onu_n;
    end
  end

  // schedule updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || lane_clear[i]) begin
        detector_free[i] <= '0;
        window_finish[i] <= '0;
        held_lead[i] <= '0;
        occupancy[i] <= '0;
        set_free_time[i] <= '0;
        set_pending[i] <= 1'b0;
      end else begin
        occupancy[i] <= occupancy[i] - ENTRY_BITS'(entry_read[i]) + (stage1_select[i] ? ENTRY_BITS'(stage1_params.entries) : '0);
        if (stage1_select[i]) begin
          for (int k = 1; k < WINDOWS; k++) begin
            window_finish[i][k] <= count_down(window_finish[i][k-1]);
          end
          held_lead[i][1] <= second_lead_next;
          for (int k = 2; k <= WINDOWS - 2; k++) begin
            for (int r = 0; r < 4; r++) begin
              held_lead[i][k][r] <= count_down(held_lead[i][k-1][r]);
            end
          end
          set_pending[i] <= 1'b1;
        end else begin
          for (int k = 1; k < WINDOWS; k++) begin
            window_finish[i][k] <= count_down(window_finish[i][k]);
          end
          for (int k = 1; k <= WINDOWS - 2; k++) begin
            for (int r = 0; r < 4; r++) begin
              held_lead[i][k][r] <= count_down(held_lead[i][k][r]);
            end
          end
        end
        if (stage2_select[i]) begin
          for (int r = 0; r < 4; r++) begin
            detector_free[i][r] <= stage2_active[r] ? stage2_finish[r] : count_down(detector_free[i][r]);
          end
        end else begin
          for (int r = 0; r < 4; r++) begin
            detector_free[i][r] <= count_down(detector_free[i][r]);
          end
        end
        if (stage3_select[i]) begin
          window_finish[i][0] <= stage3_latest;
          set_pending[i] <= 1'b0;
          for (int k = 0; k < SETS; k++) begin
            set_free_time[i][k] <= (stage3_set[i] == SET_BITS'(k)) ? stage3_set_free[i] : count_down(set_free_time[i][k]);
          end
        end else begin
          window_finish[i][0] <= count_down(window_finish[i][0]);
          for (int k = 0; k < SETS; k++) begin
            set_free_time[i][k] <= count_down(set_free_time[i][k]);
          end
        end
      end
    end
  end

  // sample path run, until the last word of a burst has left the last column
  logic [5:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (stage1_decided && stage1_last) begin
      drain_count <= 6'(({2'b00, stage1_count} - 6'd1) << (full_rate ? 0 : 1)) + 6'd6;
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  // A map entry keeps the path running until its search reaches for it
  logic [3:0] arrival_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_hold <= '0;
    end else begin
      arrival_hold <= {arrival_hold[2:0], entry_arrived};
    end
  end

  assign path_run_next = path_request | entry_arrived | (|arrival_hold) | current_valid | pending_valid | match_now | stage1_decided | (drain_count != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_run <= 1'b1;
    end else begin
      path_run <= path_run_next;
    end
  end

  // lane clock requests
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_active[i] = (occupancy[i] != 5'd0) | stage1_select[i];
    end
  end

  assign idle = ~current_valid & ~pending_valid & ~stage1_decided & ~stage2_valid & ~stage3_valid & (drain_count == 6'd0);

endmodule
