module mlse_lane_ctrl #(
  parameter int TAPS = mlse_pkg::TAPS,
  parameter int SETS = mlse_pkg::SETS,
  parameter int SET_BITS = $clog2(SETS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_valid,
  input  logic                  command,
  input  logic [9:0]            command_length,
  input  logic [5:0]            command_offset,
  input  logic [SET_BITS-1:0]   command_set,
  output logic [SETS-1:0]       set_release_now,
  output logic [SETS-1:0]       set_release_next,
  output logic [mlse_pkg::SLOTS-1:0] slot_write,
  output logic                  words_expected,
  output logic [3:0]            port_load,
  output logic [3:0][4:0]       port_load_slot,
  output logic [3:0][5:0]       port_load_offset,
  output logic [3:0]            port_advance,
  input  logic [3:0][4:0]       read_slot,
  output logic [3:0]            pair_valid,
  output logic [3:0]            pair_first,
  output logic [3:0]            pair_last,
  output logic [3:0][7:0]       run_length,
  output logic [3:0][SET_BITS-1:0] run_set,
  output logic [3:0]            detector_enable,
  output logic                  result,
  output logic [SET_BITS-1:0]   result_set,
  output logic                  allocate,
  output logic [3:0]            allocate_count,
  input  logic [4:0]            allocate_entry,
  output logic [3:0][4:0]       out_entry,
  output logic [3:0][1:0]       out_stride,
  input  logic [3:0]            written,
  output logic                  done,
  output logic                  busy
);

  localparam int SLOTS = mlse_pkg::SLOTS;
  localparam int WINDOW_WORDS = 13;
  localparam int WORD = 48;
  localparam int WARM_UP = 12;
  localparam int DRAIN = 14;
  localparam int RECORDS = mlse_pkg::WINDOWS_IN_FLIGHT;

  typedef struct packed {
    logic [4:0]          base;
    logic [SET_BITS-1:0] set;
    logic [1:0]          stride;
    logic [3:0]          words;
    logic [4:0]          entry;
  } window_t;

  typedef struct packed {
    logic [7:0] length;
    logic [6:0] pairs;
    logic [3:0] first_word;
    logic [3:0] last_word;
    logic [4:0] slot;
    logic [5:0] offset;
  } sub_window_t;

  // window shape at the command
  logic [7:0]  length;
  logic [2:0]  count;
  logic [7:0]  last_length;
  logic [3:0]  words;
  logic [1:0]  stride;

  always_comb begin
    logic [9:0] span_end;
    length = 8'((11'(command_length) + 11'd3) >> 2);
    if (command_length > 10'(3 * length)) begin
      count = 3'd4;
    end else if (command_length > 10'(2 * length)) begin
      count = 3'd3;
    end else if (command_length > 10'(length)) begin
      count = 3'd2;
    end else begin
      count = 3'd1;
    end
    last_length = 8'(command_length - 10'(count - 3'd1) * 10'(length));
    span_end = 10'(command_offset) + command_length + 10'(2 * WARM_UP - 2 + TAPS) + 10'(last_length[0]);
    words = 4'(span_end / 10'(WORD)) + 4'd1;
    if (length <= 8'd16) begin
      stride = 2'd0;
    end else if (length <= 8'd32) begin
      stride = 2'd1;
    end else if (length <= 8'd64) begin
      stride = 2'd2;
    end else begin
      stride = 2'd3;
    end
  end

  // window records in rotation; rank i is the i-th newest, one-hot, and the
  // oldest is the one that the next command replaces
  logic [RECORDS-1:0]               newest;
  logic [RECORDS-1:0][RECORDS-1:0]  rank;
  logic [RECORDS-1:0]               oldest;
  logic [RECORDS-1:0]               valid;
  logic [RECORDS-1:0][3:0]          received;
  logic [RECORDS-1:0][4:0]          write_slot;
  logic [RECORDS-1:0][1:0]          age;
  logic [RECORDS-1:0][3:0]          active;
  logic [RECORDS-1:0][3:0]          started;
  logic [RECORDS-1:0][3:0]          finished;
  window_t [RECORDS-1:0]            window;
  sub_window_t [RECORDS-1:0][3:0]   sub_window;
  logic [4:0]                       base_next;
  logic [RECORDS-1:0]               receiving;
  logic [RECORDS-1:0][3:0]          received_next;
  logic [RECORDS-1:0]               shaping;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      for (int k = 0; k < RECORDS; k++) begin
        rank[i][k] = newest[(k + i) % RECORDS];
      end
    end
  end

  assign oldest = rank[RECORDS-1];

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      receiving[k] = valid[k] & (received[k] < window[k].words);
      received_next[k] = received[k] + 4'(receiving[k] & word_valid);
      shaping[k] = valid[k] & (age[k] == 2'd1) & newest[k];
    end
  end

  // a word can only be wanted while a window receives or a command arrives
  assign words_expected = (|receiving) | command;

  // slot writes in rotation; windows that overlap in the stream write one
  // word into several slots
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = command & (base_next == 5'(s));
      for (int k = 0; k < RECORDS; k++) begin
        slot_write[s] = slot_write[s] | (receiving[k] & word_valid & (write_slot[k] == 5'(s)));
      end
    end
  end

  // detector start rule, decided the cycle before the start; a detector
  // takes its sub-windows in window order, so it waits for the oldest
  // window that still needs it
  logic [3:0]                      running;
  logic [3:0]                      start;
  logic [3:0][RECORDS-1:0]         pick;
  logic [3:0]                      last_pair;
  logic [3:0][RECORDS-1:0]         run_record;
  logic [RECORDS-1:0]              first_finished;
  logic [RECORDS-1:0]              rank_result;

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      first_finished[k] = ~valid[k] | finished[k][0];
    end
    for (int i = 0; i < RECORDS; i++) begin
      rank_result[i] = |(first_finished & rank[i]);
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [RECORDS-1:0] waiting;
      logic [RECORDS-1:0] words_in;
      logic [RECORDS-1:0] old_enough;
      logic               found;
      logic               detector_free;
      logic               previous_result;
      for (int k = 0; k < RECORDS; k++) begin
        waiting[k] = valid[k] & active[k][r] & ~started[k][r];
        words_in[k] = received_next[k] > sub_window[k][r].last_word;
        old_enough[k] = age[k] == 2'd3;
      end
      found = 1'b0;
      pick[r] = newest;
      previous_result = rank_result[1];
      for (int i = RECORDS - 1; i >= 0; i--) begin
        if (!found && (|(waiting & rank[i]))) begin
          found = 1'b1;
          pick[r] = rank[i];
          previous_result = (i == RECORDS - 1) ? 1'b1 : rank_result[i + 1];
        end
      end
      detector_free = ~running[r] | last_pair[r];
      start[r] = found & detector_free & (|(pick[r] & words_in)) & previous_result & (|(pick[r] & old_enough));
    end
  end

  // fields of the picked record
  logic [3:0][6:0]  pick_pairs;
  logic [3:0][7:0]  pick_length;
  logic [3:0][4:0]  pick_slot;
  logic [3:0][5:0]  pick_offset;
  logic [3:0][SET_BITS-1:0] pick_set;
  logic [3:0][4:0]  pick_entry;
  logic [3:0][1:0]  pick_stride;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      pick_pairs[r] = '0;
      pick_length[r] = '0;
      pick_slot[r] = '0;
      pick_offset[r] = '0;
      pick_set[r] = '0;
      pick_entry[r] = '0;
      pick_stride[r] = '0;
      for (int k = 0; k < RECORDS; k++) begin
        if (pick[r][k]) begin
          pick_pairs[r] = pick_pairs[r] | sub_window[k][r].pairs;
          pick_length[r] = pick_length[r] | sub_window[k][r].length;
          pick_slot[r] = pick_slot[r] | sub_window[k][r].slot;
          pick_offset[r] = pick_offset[r] | sub_window[k][r].offset;
          pick_set[r] = pick_set[r] | window[k].set;
          pick_entry[r] = pick_entry[r] | window[k].entry;
          pick_stride[r] = pick_stride[r] | window[k].stride;
        end
      end
    end
  end

  // A set is released once the last window on it has started all its
  // detectors and its result is in the set. The record of that window can be
  // replaced a cycle before the result lands, so each set keeps both facts
  // in flags of its own.
  logic [RECORDS-1:0]               all_started;
  logic [RECORDS-1:0]               all_starting;
  logic [RECORDS-1:0]               result_record;
  logic [SETS-1:0][RECORDS-1:0]     set_record;
  logic [SETS-1:0]                  set_started;
  logic [SETS-1:0]                  set_result;
  logic [SETS-1:0]                  record_started;
  logic [SETS-1:0]                  record_starting;
  logic [SETS-1:0]                  result_arrives;

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      all_started[k] = 1'b1;
      all_starting[k] = 1'b1;
      for (int r = 0; r < 4; r++) begin
        all_started[k] = all_started[k] & (~active[k][r] | started[k][r]);
        all_starting[k] = all_starting[k] & (~active[k][r] | started[k][r] | (start[r] & pick[r][k]));
      end
    end
    for (int s = 0; s < SETS; s++) begin
      record_started[s] = |(set_record[s] & all_started);
      record_starting[s] = |(set_record[s] & all_starting);
      result_arrives[s] = result & (|(set_record[s] & result_record));
      set_release_now[s] = (set_started[s] | record_started[s]) & set_result[s];
      set_release_next[s] = (set_started[s] | record_starting[s]) & (set_result[s] | result_arrives[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_record <= '0;
      set_started <= '0;
      set_result <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (command & (command_set == SET_BITS'(s))) begin
          set_record[s] <= oldest;
          set_started[s] <= 1'b0;
          set_result[s] <= 1'b0;
        end else begin
          set_started[s] <= set_started[s] | record_started[s];
          set_result[s] <= set_result[s] | result_arrives[s];
        end
      end
    end
  end

  // the newest window's shape is also kept outside the records, so the
  // geometry below needs no select on newest and its wide fanout
  logic [7:0] newest_length;
  logic [2:0] newest_count;
  logic [7:0] newest_last_length;
  logic [5:0] newest_offset;
  logic [4:0] newest_base;
  logic [1:0] newest_stride;
  logic [3:0] newest_words;

  always_ff @(posedge clk) begin
    if (command) begin
      newest_length <= length;
      newest_count <= count;
      newest_last_length <= last_length;
      newest_offset <= command_offset;
      newest_base <= base_next;
      newest_stride <= stride;
      newest_words <= words;
    end
  end

  // record control
  logic [5:0] base_sum;

  assign base_sum = 6'(newest_base) + 6'(newest_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= RECORDS'(1) << (RECORDS - 1);
      valid <= '0;
      received <= '0;
      write_slot <= '0;
      age <= '0;
      active <= '0;
      started <= '0;
      finished <= '0;
      base_next <= '0;
    end else begin
      for (int k = 0; k < RECORDS; k++) begin
        if (receiving[k] & word_valid) begin
          received[k] <= received[k] + 4'd1;
          write_slot[k] <= (write_slot[k] == 5'(SLOTS - 1)) ? 5'd0 : write_slot[k] + 5'd1;
        end
        if (valid[k] & (age[k] != 2'd3)) begin
          age[k] <= age[k] + 2'd1;
        end
      end
      for (int k = 0; k < RECORDS; k++) begin
        for (int r = 0; r < 4; r++) begin
          if (start[r] & pick[r][k]) begin
            started[k][r] <= 1'b1;
          end
          if (running[r] & last_pair[r] & run_record[r][k]) begin
            finished[k][r] <= 1'b1;
          end
        end
        if (command & oldest[k]) begin
          valid[k] <= 1'b1;
          received[k] <= 4'd1;
          write_slot[k] <= (base_next == 5'(SLOTS - 1)) ? 5'd0 : base_next + 5'd1;
          age[k] <= 2'd1;
          for (int r = 0; r < 4; r++) begin
            active[k][r] <= 3'(r) < count;
          end
          started[k] <= '0;
          finished[k] <= '0;
        end
      end
      if (command) begin
        newest <= oldest;
      end
      if (|shaping) begin
        base_next <= (base_sum >= 6'(SLOTS)) ? 5'(base_sum - 6'(SLOTS)) : 5'(base_sum);
      end
    end
  end

  // record contents
  always_ff @(posedge clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      if (command & oldest[k]) begin
        window[k].base <= base_next;
        window[k].set <= command_set;
        window[k].stride <= stride;
        window[k].words <= words;
      end
      if (shaping[k]) begin
        window[k].entry <= allocate_entry;
      end
    end
  end

  // sub-window geometry over the two cycles after the command: first the
  // lengths and first samples, then the words and slots
  logic [RECORDS-1:0]             placing;
  logic [RECORDS-1:0][3:0][8:0]   first_sample;
  logic [3:0][7:0]                shape_length;
  logic [3:0][6:0]                shape_pairs;
  logic [3:0][8:0]                shape_first;

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      placing[k] = valid[k] & (age[k] == 2'd2) & newest[k];
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (3'(r) < newest_count - 3'd1) begin
        shape_length[r] = newest_length;
      end else if (3'(r) == newest_count - 3'd1) begin
        shape_length[r] = newest_last_length;
      end else begin
        shape_length[r] = '0;
      end
      shape_pairs[r] = 7'((9'(shape_length[r]) + 9'd1) >> 1) + 7'(WARM_UP);
      shape_first[r] = 9'(newest_offset) + 9'(r) * 9'(newest_length);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      if (shaping[k]) begin
        for (int r = 0; r < 4; r++) begin
          sub_window[k][r].length <= shape_length[r];
          sub_window[k][r].pairs <= shape_pairs[r];
          first_sample[k][r] <= shape_first[r];
        end
      end
      if (placing[k]) begin
        for (int r = 0; r < 4; r++) begin
          logic [9:0] last_sample;
          logic [3:0] first_word;
          logic [5:0] slot_sum;
          last_sample = 10'(first_sample[k][r]) + 10'(2 * sub_window[k][r].pairs) + 10'(TAPS - 2);
          first_word = 4'(first_sample[k][r] / 9'(WORD));
          slot_sum = 6'(window[k].base) + 6'(first_word);
          sub_window[k][r].first_word <= first_word;
          sub_window[k][r].last_word <= 4'(last_sample / 10'(WORD));
          sub_window[k][r].offset <= 6'(first_sample[k][r] % 9'(WORD));
          sub_window[k][r].slot <= (slot_sum >= 6'(SLOTS)) ? 5'(slot_sum - 6'(SLOTS)) : 5'(slot_sum);
        end
      end
    end
  end

  // decision entries: ceil(count * stride / 64)
  always_comb begin
    case (newest_stride)
      2'd0: allocate_count = 4'd1;
      2'd1: allocate_count = (newest_count <= 3'd2) ? 4'd1 : 4'd2;
      2'd2: allocate_count = 4'(newest_count);
      default: allocate_count = 4'(2 * newest_count);
    endcase
  end

  assign allocate = |shaping;

  // detector runs
  logic [3:0][6:0]  remaining;
  logic [3:0]       first;
  logic [3:0][4:0]  run_entry;
  logic [3:0][1:0]  run_stride;
  logic [3:0][4:0]  drain;

  for (genvar r = 0; r < 4; r++) begin : g_run
    assign last_pair[r] = remaining[r] == 7'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running[r] <= 1'b0;
        first[r] <= 1'b0;
        remaining[r] <= '0;
        drain[r] <= '0;
      end else begin
        first[r] <= start[r];
        if (start[r]) begin
          running[r] <= 1'b1;
          remaining[r] <= pick_pairs[r];
        end else if (running[r]) begin
          remaining[r] <= remaining[r] - 7'd1;
          if (last_pair[r]) begin
            running[r] <= 1'b0;
          end
        end
        if (running[r] & last_pair[r]) begin
          drain[r] <= 5'(DRAIN);
        end else if (drain[r] != 5'd0) begin
          drain[r] <= drain[r] - 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start[r]) begin
        run_record[r] <= pick[r];
        run_set[r] <= pick_set[r];
        run_length[r] <= pick_length[r];
        run_entry[r] <= pick_entry[r];
        run_stride[r] <= pick_stride[r];
      end
      if (running[r] & last_pair[r]) begin
        out_entry[r] <= run_entry[r];
        out_stride[r] <= run_stride[r];
      end
    end

    assign port_load[r] = start[r];
    assign port_load_slot[r] = pick_slot[r];
    assign port_load_offset[r] = pick_offset[r];
    assign port_advance[r] = running[r];
    assign pair_valid[r] = running[r];
    assign pair_first[r] = first[r];
    assign pair_last[r] = running[r] & last_pair[r];
    assign detector_enable[r] = running[r] | (drain[r] != 5'd0) | ~rst_n;
  end

  // result of detector 0 goes to its set in the cycle after its last pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= 1'b0;
    end else begin
      result <= running[0] & last_pair[0];
    end
  end

  always_ff @(posedge clk) begin
    if (running[0] & last_pair[0]) begin
      result_set <= run_set[0];
      result_record <= run_record[0];
    end
  end

  // completion in window order
  localparam int QUEUE = 8;

  logic [QUEUE-1:0][2:0] queue_count;
  logic [2:0]            queue_head;
  logic [2:0]            queue_tail;
  logic [3:0]            queue_used;
  logic [3:0][2:0]       pending;
  logic [2:0]            head_count;
  logic                  complete;

  assign head_count = queue_count[queue_head];

  always_comb begin
    complete = queue_used != 4'd0;
    for (int r = 0; r < 4; r++) begin
      if (3'(r) < head_count && pending[r] == 3'd0) begin
        complete = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
      pending <= '0;
      done <= 1'b0;
    end else begin
      if (allocate) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (complete) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_used <= queue_used + 4'(allocate) - 4'(complete);
      for (int r = 0; r < 4; r++) begin
        pending[r] <= pending[r] + 3'(written[r]) - 3'(complete && 3'(r) < head_count);
      end
      done <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      queue_count[queue_tail] <= newest_count;
    end
  end

  assign busy = queue_used != 4'd0;

  // checks on the distributor's schedule
  logic [SLOTS-1:0] unread;

  // slots that a detector still reads after this cycle: every received word
  // of a detector that has not started, and for a running one the words from
  // its next read position in the sample buffer to its last word; a write
  // lands at the end of the cycle, after this cycle's reads
  always_comb begin
    unread = '0;
    for (int k = 0; k < RECORDS; k++) begin
      for (int r = 0; r < 4; r++) begin
        int from_word;
        from_word = int'(sub_window[k][r].first_word);
        if (started[k][r]) begin
          from_word = (int'(read_slot[r]) + SLOTS - int'(window[k].base)) % SLOTS;
        end
        if (valid[k] & (age[k] == 2'd3) & active[k][r] & ~finished[k][r] & ~(started[k][r] & last_pair[r])) begin
          for (int w = 0; w < WINDOW_WORDS; w++) begin
            if (w >= from_word && w <= int'(sub_window[k][r].last_word) && w < int'(received[k])) begin
              unread[(int'(window[k].base) + w) % SLOTS] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_write[s]) begin
          assert (!unread[s])
            else $error("word overwrites slot %0d before a detector has read it", s);
        end
      end
      for (int k = 0; k < RECORDS; k++) begin
        if (command & oldest[k]) begin
          assert (!valid[k] || ((finished[k] & active[k]) == active[k]))
            else $error("window command before the detectors of the window %0d back have finished", RECORDS);
        end
      end
      assert (!allocate || complete || queue_used != 4'(QUEUE))
        else $error("more than %0d windows wait for completion", QUEUE);
      for (int r = 0; r < 4; r++) begin
        assert (!(first[r] & result & (run_set[r] == result_set) & (run_record[r] != result_record)))
          else $error("detector %0d loads set %0d as another window's result is written into it", r, result_set);
      end
    end
  end

endmodule
