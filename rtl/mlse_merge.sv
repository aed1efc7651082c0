module mlse_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            upper_down,

  input  logic            record_valid,
  input  logic [5:0]      record_entry,
  input  logic [7:0]      record_onu,
  input  logic [9:0]      record_length,
  input  logic [2:0]      record_lane,
  input  logic            record_assigned,
  input  logic            record_first,
  input  logic            record_last,
  output logic            order_room,

  input  logic            reject_valid,
  input  logic [5:0]      reject_entry,
  input  logic [7:0]      reject_onu,
  input  logic            miss_valid,
  input  logic [5:0]      miss_entry,
  input  logic [7:0]      miss_onu,
  output logic            status_sent,

  input  logic [7:0]      lane_done,
  input  logic [3:0][63:0] lane_data,
  input  logic [3:0]      lane_head,
  output logic            return_upper,
  output logic [7:0]      dec_read,
  output logic [7:0]      dec_first,

  output logic            mac_valid,
  output logic [47:0]     mac_data,
  output logic [5:0]      mac_count,
  output logic            mac_first,
  output logic            mac_last,
  output logic [7:0]      mac_onu,
  output logic [1:0]      mac_status,

  output logic            burst_delivered,
  output logic            lost_event,
  output logic            return_active,
  output logic            idle
);

  // The distributor admits a burst, and assigns a window, only while fewer
  // than ORDER_LIMIT records are held. Up to three records are on their way
  // behind the count, and an admitted burst that meets a full queue still
  // writes the record of its last window, so the four places above the limit
  // keep every record that the distributor writes.
  localparam int ORDER_DEPTH = mlse_pkg::ORDER_PLACES;
  localparam int ORDER_LIMIT = ORDER_DEPTH - 4;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH + 1);
  localparam int STATUS_DEPTH = 8;
  localparam int SEGMENTS = 8;
  localparam int GRANULES = 9;

  localparam logic [1:0] ITEM_ENTRY = 2'd0;
  localparam logic [1:0] ITEM_LOST = 2'd1;
  localparam logic [1:0] ITEM_STATUS = 2'd2;

  localparam logic [1:0] MODE_SINGLE = 2'd0;
  localparam logic [1:0] MODE_PAIR = 2'd1;
  localparam logic [1:0] MODE_QUAD = 2'd2;

  typedef struct packed {
    logic [1:0]      kind;
    logic [2:0]      lane;
    logic            reserve;
    logic            window_start;
    logic            burst_start;
    logic            burst_end;
    logic [6:0]      bits;
    logic [1:0]      mode;
    logic [3:0][6:0] part;
    logic [7:0]      onu;
    logic [1:0]      code;
  } item_t;

  logic [5:0] expected_entry;
  item_t      ask;
  logic       ask_valid;
  logic       ask_last_item;

  // order queue
  logic [29:0] order_record [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic [ORDER_BITS-1:0] order_count;
  logic       order_push;
  logic       order_pop;

  // Records are registered on arrival. Each place of the queue has a clock
  // gate of its own, so that its registers take the record with no select
  // in front; they hold it inverted, so that their inverting outputs feed the
  // read select directly.
  logic       in_valid;
  logic [5:0] in_entry;
  logic [7:0] in_onu;
  logic [9:0] in_length;
  logic [2:0] in_lane;
  logic       in_assigned;
  logic       in_first;
  logic       in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry <= record_entry;
    in_onu <= record_onu;
    in_length <= record_length;
    in_lane <= record_lane;
    in_assigned <= record_assigned;
    in_first <= record_first;
    in_last <= record_last;
  end

  assign order_push = in_valid & (order_count < ORDER_BITS'(ORDER_DEPTH));

  // a record that finds no place is lost, and its burst with it
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (order_count < ORDER_BITS'(ORDER_DEPTH))
        else $error("order queue full: a record of entry %0d is lost", in_entry);
    end
  end

  // room for a record, from the count of the next cycle so that it leaves a register
  logic [ORDER_BITS-1:0] order_count_next;

  assign order_count_next = order_count + ORDER_BITS'(order_push) - ORDER_BITS'(order_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_room <= 1'b1;
    end else begin
      order_room <= order_count_next < ORDER_BITS'(ORDER_LIMIT);
    end
  end

  logic [29:0] in_record;

  assign in_record = {in_entry, in_onu, in_length, in_lane, in_assigned, in_first, in_last};

  for (genvar k = 0; k < ORDER_DEPTH; k++) begin : g_order
    logic        place_clk;
    logic [29:0] record_n;

    mlse_clock_gate u_place_gate (
      .clk      (clk),
      .enable   (~rst_n | (order_push & (order_write == ORDER_BITS'(k)))),
      .scan_en  (scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      record_n <= ~in_record;
    end

    assign order_record[k] = ~record_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_write + ORDER_BITS'(1);
      end
      if (order_pop) begin
        order_read <= (order_read == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_read + ORDER_BITS'(1);
      end
      order_count <= order_count_next;
    end
  end

  // status words wait in slots until the merge reaches their entry; the
  // map holds a slot for every entry it takes, so one is always free
  logic       reject_in;
  logic [5:0] reject_in_entry;
  logic [7:0] reject_in_onu;
  logic       miss_in;
  logic [5:0] miss_in_entry;
  logic [7:0] miss_in_onu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_in <= 1'b0;
      miss_in <= 1'b0;
    end else begin
      reject_in <= reject_valid;
      miss_in <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    reject_in_entry <= reject_entry;
    reject_in_onu <= reject_onu;
    miss_in_entry <= miss_entry;
    miss_in_onu <= miss_onu;
  end

  logic       status_used [STATUS_DEPTH];
  logic [5:0] status_entry_q [STATUS_DEPTH];
  logic [7:0] status_onu_q [STATUS_DEPTH];
  logic       status_reject [STATUS_DEPTH];
  logic       status_pop;
  logic       status_found;
  logic [2:0] status_slot;
  logic [2:0] miss_slot;
  logic [2:0] reject_slot;
  logic       miss_place;
  logic       reject_place;
  logic [3:0] status_free;

  always_comb begin
    logic [3:0] count;
    count = '0;
    miss_place = 1'b0;
    reject_place = 1'b0;
    miss_slot = '0;
    reject_slot = '0;
    status_found = 1'b0;
    status_slot = '0;
    for (int s = 0; s < STATUS_DEPTH; s++) begin
      if (!status_used[s]) begin
        count = count + 4'd1;
        if (!miss_place) begin
          miss_place = 1'b1;
          miss_slot = 3'(s);
        end else if (!reject_place) begin
          reject_place = 1'b1;
          reject_slot = 3'(s);
        end
      end
      if (!status_found && status_used[s] && status_entry_q[s] == expected_entry) begin
        status_found = 1'b1;
        status_slot = 3'(s);
      end
    end
    if (!miss_in) begin
      reject_slot = miss_slot;
      reject_place = miss_place;
    end
    status_free = count;
  end

  // every status word that leaves gives its slot back to the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sent <= 1'b0;
    end else begin
      status_sent <= status_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STATUS_DEPTH; s++) begin
      if (!rst_n) begin
        status_used[s] <= 1'b0;
      end else if (miss_in && miss_place && miss_slot == 3'(s)) begin
        status_used[s] <= 1'b1;
      end else if (reject_in && reject_place && reject_slot == 3'(s)) begin
        status_used[s] <= 1'b1;
      end else if (status_pop && status_slot == 3'(s)) begin
        status_used[s] <= 1'b0;
      end
    end
  end

  // each slot on a clock gate of its own, taking the miss or the reject
  for (genvar k = 0; k < STATUS_DEPTH; k++) begin : g_status
    logic       slot_clk;
    logic       miss_here;
    logic       reject_here;
    logic [5:0] slot_entry;
    logic [7:0] slot_onu;
    logic       slot_reject;

    assign miss_here = miss_in & miss_place & (miss_slot == 3'(k));
    assign reject_here = reject_in & reject_place & (reject_slot == 3'(k));

    mlse_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (~rst_n | miss_here | reject_here),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= miss_here ? miss_in_entry : reject_in_entry;
      slot_onu <= miss_here ? miss_in_onu : reject_in_onu;
      slot_reject <= ~miss_here;
    end

    assign status_entry_q[k] = slot_entry;
    assign status_onu_q[k] = slot_onu;
    assign status_reject[k] = slot_reject;
  end

  // The rail state comes from far; a local copy a cycle late serves, since
  // the moment at which lanes 4 to 7 are cut is free within a few cycles.
  logic upper_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_cut <= 1'b1;
    end else begin
      upper_cut <= upper_down;
    end
  end

  // finished windows seen per lane
  logic [4:0] done_count [8];
  logic [7:0] done_take;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || (i >= 4 && upper_cut)) begin
        done_count[i] <= '0;
      end else begin
        done_count[i] <= done_count[i] + 5'(lane_done[i]) - 5'(done_take[i]);
      end
    end
  end

  // window being read
  logic       window_valid;
  logic [2:0] window_lane;
  logic       window_lost;
  logic       window_plain;
  logic       next_lost;
  logic       window_first;
  logic       window_last;
  logic [7:0] window_onu;
  logic [9:0] window_length;
  logic [7:0] window_unit;
  logic [7:0] window_tail;
  logic [2:0] window_parts;
  logic [1:0] window_stride;
  logic [3:0] window_items;
  logic [3:0] window_index;
  logic [5:0] expected_after;
  logic       window_ending;
  logic       entry_ending;
  logic       window_activate;
  logic       window_cut;

  // next window, with its geometry
  logic       next_valid;
  logic [5:0] next_entry;
  logic [7:0] next_onu;
  logic [9:0] next_length;
  logic [2:0] next_lane;
  logic       next_assigned;
  logic       next_first;
  logic       next_last;
  logic       next_load;

  // geometry of the next window, from its own registers
  logic [7:0] next_unit;
  logic [2:0] next_parts;
  logic [7:0] next_tail;
  logic [1:0] next_stride;
  logic [3:0] next_items;

  always_comb begin
    logic [9:0] covered;
    next_unit = 8'((next_length + 10'd3) >> 2);
    next_parts = 3'd1;
    for (int r = 1; r < 4; r++) begin
      if (10'(r * next_unit) < next_length) begin
        next_parts = 3'(r + 1);
      end
    end
    covered = 10'(10'(next_parts - 3'd1) * 10'(next_unit));
    next_tail = 8'(next_length - covered);
    if (next_unit <= 8'd16) begin
      next_stride = 2'd0;
      next_items = 4'd1;
    end else if (next_unit <= 8'd32) begin
      next_stride = 2'd1;
      next_items = 4'((next_parts + 3'd1) >> 1);
    end else if (next_unit <= 8'd64) begin
      next_stride = 2'd2;
      next_items = 4'(next_parts);
    end else begin
      next_stride = 2'd3;
      next_items = 4'({next_parts, 1'b0});
    end
  end

  assign next_load = (~next_valid | window_activate) & (order_count != '0);
  assign order_pop = next_load;

  always_ff @(posedge clk) begin
    if (next_load) begin
      {next_entry, next_onu, next_length, next_lane, next_assigned, next_first, next_last} <= order_record[order_read];
    end
  end

  // the next window is taken in the cycle that asks for the last item of the current one
  assign window_ending = window_valid & ask_valid & ask_last_item;
  assign entry_ending = status_pop | (window_ending & window_last);
  assign expected_after = expected_entry + 6'(entry_ending);
  assign window_activate = next_valid & (next_entry == expected_after) & (~window_valid | window_ending);
  assign window_cut = window_valid & ~window_lost & window_lane[2] & upper_cut;
  assign next_lost = ~next_assigned | (next_lane[2] & upper_cut);

  // accounting of the output buffer in bits, one cycle ahead of the data
  item_t      item_pipe [5];
  logic [8:0] valid_pipe;

  logic [8:0] segment_bits [SEGMENTS];
  logic       segment_closed [SEGMENTS];
  logic       segment_fresh [SEGMENTS];
  logic [7:0] segment_onu [SEGMENTS];
  logic [1:0] segment_code [SEGMENTS];
  logic [2:0] segment_head;
  logic [2:0] segment_tail;
  logic [3:0] segment_count;
  logic [8:0] buffer_bits;

  item_t      arriving;
  logic       arriving_valid;
  logic [8:0] after_bits [SEGMENTS];
  logic       after_closed [SEGMENTS];
  logic       after_fresh [SEGMENTS];
  logic [7:0] after_onu [SEGMENTS];
  logic [1:0] after_code [SEGMENTS];
  logic [2:0] after_tail;
  logic [3:0] after_count;
  logic       leave;
  logic [5:0] leave_count;
  logic       leave_first;
  logic       leave_last;
  logic [7:0] leave_onu;
  logic [1:0] leave_code;
  logic [8:0] buffer_next;

  assign arriving = ~item_pipe[3];

  // the column return registers take the row of the entry that arrives next
  assign return_upper = arriving.lane[2];
  assign arriving_valid = valid_pipe[3];

  always_comb begin
    logic [2:0] slot;
    logic [8:0] head_bits;
    slot = segment_tail;
    for (int s = 0; s < SEGMENTS; s++) begin
      after_bits[s] = segment_bits[s];
      after_closed[s] = segment_closed[s];
      after_fresh[s] = segment_fresh[s];
      after_onu[s] = segment_onu[s];
      after_code[s] = segment_code[s];
    end
    after_tail = segment_tail;
    after_count = segment_count;
    if (arriving_valid) begin
      if (arriving.kind == ITEM_STATUS || arriving.burst_start) begin
        slot = (segment_count == 4'd0) ? segment_head : segment_tail + 3'd1;
        after_tail = slot;
        after_count = segment_count + 4'd1;
        after_bits[slot] = 9'(arriving.bits);
        after_closed[slot] = (arriving.kind == ITEM_STATUS) | arriving.burst_end;
        after_fresh[slot] = 1'b1;
        after_onu[slot] = arriving.onu;
        after_code[slot] = (arriving.kind == ITEM_STATUS) ? arriving.code : 2'd0;
      end else begin
        after_bits[segment_tail] = segment_bits[segment_tail] + 9'(arriving.bits);
        after_closed[segment_tail] = segment_closed[segment_tail] | arriving.burst_end;
      end
    end
    head_bits = after_bits[segment_head];
    leave = 1'b0;
    leave_count = '0;
    leave_last = 1'b0;
    if (after_count != 4'd0) begin
      if (head_bits >= 9'd48) begin
        leave = 1'b1;
        leave_count = 6'd48;
        leave_last = after_closed[segment_head] & (head_bits == 9'd48);
      end else if (after_closed[segment_head]) begin
        leave = 1'b1;
        leave_count = 6'(head_bits);
        leave_last = 1'b1;
      end
    end
    leave_first = after_fresh[segment_head];
    leave_onu = after_onu[segment_head];
    leave_code = after_code[segment_head];
    buffer_next = buffer_bits + (arriving_valid ? 9'(arriving.bits) : 9'd0) - 9'(leave_count);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_head <= '0;
      segment_tail <= '0;
      segment_count <= '0;
      buffer_bits <= '0;
    end else begin
      segment_tail <= after_tail;
      segment_head <= segment_head + 3'(leave & leave_last);
      segment_count <= after_count - 4'(leave & leave_last);
      buffer_bits <= buffer_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_bits[s] <= after_bits[s];
      segment_closed[s] <= after_closed[s];
      segment_fresh[s] <= after_fresh[s];
      segment_onu[s] <= after_onu[s];
      segment_code[s] <= after_code[s];
    end
    if (leave) begin
      segment_bits[segment_head] <= after_bits[segment_head] - 9'(leave_count);
      segment_fresh[segment_head] <= 1'b0;
    end
  end

  // room rule against the bits held at the start of the cycle. an entry that arrives in this
  // cycle no longer counts as asked, so the buffer can pass 256 bits by up to one entry until the
  // next word leaves
  logic [2:0] reserved;
  logic       room;

  logic [2:0] reserving;

  assign reserving[0] = valid_pipe[0] & item_pipe[0].reserve;
  assign reserving[1] = valid_pipe[1] & ~item_pipe[1].reserve;
  assign reserving[2] = valid_pipe[2] & item_pipe[2].reserve;
  assign reserved = 3'(reserving[0]) + 3'(reserving[1]) + 3'(reserving[2]);
  assign room = ({1'b0, buffer_bits} + {reserved, 6'd0} + 10'd64) <= 10'd256;

  // items asked of the lanes
  logic [7:0] window_part [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (3'(r) < window_parts - 3'd1) begin
        window_part[r] = window_unit;
      end else if (3'(r) == window_parts - 3'd1) begin
        window_part[r] = window_tail;
      end else begin
        window_part[r] = '0;
      end
    end
  end

  always_comb begin
    logic [7:0] part;
    logic [2:0] sub;
    logic       lost;
    ask = '0;
    ask_valid = 1'b0;
    ask_last_item = window_index == window_items - 4'd1;
    status_pop = 1'b0;
    done_take = '0;
    lost = window_lost;
    if (window_valid) begin
      ask.kind = lost ? ITEM_LOST : ITEM_ENTRY;
      ask.lane = window_lane;
      ask.reserve = 1'b1;
      ask.window_start = window_index == 4'd0;
      ask.burst_start = window_first & (window_index == 4'd0);
      ask.burst_end = window_last & ask_last_item;
      ask.onu = window_onu;
      if (window_plain) begin
        ask.mode = MODE_SINGLE;
        ask.bits = ask_last_item ? 7'(window_length - {window_index, 6'd0}) : 7'd64;
        ask.part[0] = ask.bits;
      end else begin
        case (window_stride)
          2'd0: begin
            ask.mode = MODE_QUAD;
            ask.bits = 7'(window_length);
            for (int r = 0; r < 4; r++) begin
              ask.part[r] = 7'(window_part[r]);
            end
          end
          2'd1: begin
            ask.mode = MODE_PAIR;
            sub = {window_index[1:0], 1'b0};
            ask.part[0] = 7'(window_part[sub[1:0]]);
            ask.part[1] = 7'(window_part[2'(sub + 3'd1)]);
            ask.bits = ask.part[0] + ask.part[1];
          end
          2'd2: begin
            ask.mode = MODE_SINGLE;
            ask.part[0] = 7'(window_part[window_index[1:0]]);
            ask.bits = ask.part[0];
          end
          default: begin
            ask.mode = MODE_SINGLE;
            part = window_part[window_index[2:1]];
            if (!window_index[0]) begin
              ask.part[0] = (part > 8'd64) ? 7'd64 : 7'(part);
            end else begin
              ask.part[0] = (part > 8'd64) ? 7'(part - 8'd64) : 7'd0;
            end
            ask.bits = ask.part[0];
          end
        endcase
      end
      // nothing is asked in the cycle in which the rail cut changes the layout
      ask_valid = room & ~window_cut & (lost | (window_index != 4'd0) | (done_count[window_lane] != 5'd0));
      if (ask_valid && !lost && window_index == 4'd0) begin
        done_take[window_lane] = 1'b1;
      end
    end else if (status_found) begin
      ask.kind = ITEM_STATUS;
      ask.burst_start = 1'b1;
      ask.burst_end = 1'b1;
      ask.onu = status_onu_q[status_slot];
      ask.code = status_reject[status_slot] ? 2'd3 : 2'd2;
      ask_valid = 1'b1;
      status_pop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      next_valid <= 1'b0;
      expected_entry <= '0;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (window_activate) begin
        next_valid <= 1'b0;
      end
      if (window_activate) begin
        window_valid <= 1'b1;
      end else if (window_ending) begin
        window_valid <= 1'b0;
      end
      expected_entry <= expected_after;
    end
  end

  // the shape of the window changes only as it starts, on a clock gate of its own
  logic shape_clk;

  mlse_clock_gate u_shape_gate (
    .clk      (clk),
    .enable   (~rst_n | window_activate),
    .scan_en  (scan_en),
    .gated_clk(shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    window_lane <= next_lane;
    window_first <= next_first;
    window_last <= next_last;
    window_onu <= next_onu;
    window_length <= next_length;
    window_unit <= next_unit;
    window_tail <= next_tail;
    window_parts <= next_parts;
    window_stride <= next_stride;
  end

  always_ff @(posedge clk) begin
    if (window_activate) begin
      window_lost <= next_lost;
      window_plain <= next_lost;
      window_items <= next_lost ? 4'((next_length + 10'd63) >> 6) : next_items;
      window_index <= '0;
    end else if (window_cut) begin
      window_lost <= 1'b1;
      if (window_index == 4'd0) begin
        window_plain <= 1'b1;
        window_items <= 4'((window_length + 10'd63) >> 6);
      end
    end else if (ask_valid && window_valid) begin
      window_index <= window_index + 4'd1;
    end
  end

  // read requests and item pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_read <= '0;
      dec_first <= '0;
      valid_pipe <= '0;
    end else begin
      dec_read <= (ask_valid && ask.kind == ITEM_ENTRY) ? 8'(1 << ask.lane) : 8'd0;
      dec_first <= (ask_valid && ask.kind == ITEM_ENTRY && ask.window_start) ? 8'(1 << ask.lane) : 8'd0;
      valid_pipe <= {valid_pipe[7:0], ask_valid};
    end
  end

  always_ff @(posedge clk) begin
    // every other stage held inverted, so that the stages connect without inverters
    item_pipe[0] <= ask;
    for (int k = 1; k < 5; k++) begin
      item_pipe[k] <= ~item_pipe[k-1];
    end
  end

  // departures, replayed on the data five cycles later
  logic [4:0] leave_pipe;
  logic [5:0] leave_count_pipe [5];
  logic [4:0] leave_first_pipe;
  logic [4:0] leave_last_pipe;
  logic [7:0] leave_onu_pipe [5];
  logic [1:0] leave_code_pipe [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_pipe <= '0;
    end else begin
      leave_pipe <= {leave_pipe[3:0], leave};
    end
  end

  always_ff @(posedge clk) begin
    leave_count_pipe[0] <= leave_count;
    leave_first_pipe[0] <= leave_first;
    leave_last_pipe[0] <= leave_last;
    leave_onu_pipe[0] <= leave_onu;
    leave_code_pipe[0] <= leave_code;
    for (int k = 1; k < 5; k++) begin
      leave_count_pipe[k] <= ~leave_count_pipe[k-1];
      leave_first_pipe[k] <= ~leave_first_pipe[k-1];
      leave_last_pipe[k] <= ~leave_last_pipe[k-1];
      leave_onu_pipe[k] <= ~leave_onu_pipe[k-1];
      leave_code_pipe[k] <= ~leave_code_pipe[k-1];
    end
  end

  // A window is counted lost once, at its first lost item in the select
  // stage. Entries of lanes 4 to 7 that were asked before a rail cut and
  // arrive after it are lost there, though their window may have ended.
  logic select_lost;
  logic select_window_lost;

  assign select_lost = valid_pipe[4] & ((item_pipe[4].kind == ITEM_LOST) | ((item_pipe[4].kind == ITEM_ENTRY) & item_pipe[4].lane[2] & upper_cut));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_window_lost <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      if (valid_pipe[4] && item_pipe[4].kind != ITEM_STATUS) begin
        select_window_lost <= (select_window_lost & ~item_pipe[4].window_start) | select_lost;
      end
      lost_event <= select_lost & (item_pipe[4].window_start | ~select_window_lost);
    end
  end

  // entry data from its lane
  item_t       select_item;
  logic        select_valid;
  logic [63:0] select_data;

  always_ff @(posedge clk) begin
    select_item <= item_pipe[4];
    select_valid <= valid_pipe[4];
    if (item_pipe[4].kind == ITEM_ENTRY && !(item_pipe[4].lane[2] && upper_cut)) begin
      select_data <= lane_data[item_pipe[4].lane[1:0]];
    end else begin
      select_data <= '0;
    end
    if (item_pipe[4].kind == ITEM_ENTRY && item_pipe[4].lane[2] && upper_cut) begin
      select_item.kind <= ITEM_LOST;
    end
  end

  // sub-window parts of an entry packed together
  item_t       packed_item;
  logic        packed_valid;
  logic [63:0] packed_data;

  function automatic logic [63:0] keep_low(input logic [63:0] value, input logic [6:0] count);
    logic [63:0] mask;
    mask = (count >= 7'd64) ? '1 : ((64'd1 << count) - 64'd1);
    return value & mask;
  endfunction

  always_ff @(posedge clk) begin
    logic [63:0] low;
    logic [63:0] high;
    packed_item <= select_item;
    packed_valid <= select_valid;
    case (select_item.mode)
      MODE_QUAD: begin
        low = keep_low({48'd0, select_data[15:0]}, select_item.part[0]) | (keep_low({48'd0, select_data[31:16]}, select_item.part[1]) << select_item.part[0]);
        high = keep_low({48'd0, select_data[47:32]}, select_item.part[2]) | (keep_low({48'd0, select_data[63:48]}, select_item.part[3]) << select_item.part[2]);
        packed_data <= low | (high << (select_item.part[0] + select_item.part[1]));
      end
      MODE_PAIR: begin
        packed_data <= keep_low({32'd0, select_data[31:0]}, select_item.part[0]) | (keep_low({32'd0, select_data[63:32]}, select_item.part[1]) << select_item.part[0]);
      end
      default: begin
        packed_data <= keep_low(select_data, select_item.part[0]);
      end
    endcase
  end

  // The entries hold data bits, so a stage with nothing to do is kept to
  // leave the words' timing as it was.
  item_t       plain_item;
  logic        plain_valid;
  logic [63:0] plain_data;

  always_ff @(posedge clk) begin
    plain_item <= packed_item;
    plain_valid <= packed_valid;
    plain_data <= packed_data;
  end

  // output buffer of 48-bit granules, each burst starting on a new one
  logic [47:0] granule [GRANULES];
  logic        granule_lost [GRANULES];
  logic [3:0]  fill_granule;
  logic [5:0]  fill_offset;

  always_ff @(posedge clk) begin
    logic [3:0]   start_granule;
    logic [111:0] placed;
    logic [6:0]   span;
    logic         pop;
    logic         insert;
    logic         restart;
    // a burst that starts in a used granule starts in the next one, at no
    // shift; both placements are made, and the start only picks one
    pop = leave_pipe[4] & (leave_count_pipe[4] != 6'd0);
    insert = plain_valid & (plain_item.kind != ITEM_STATUS);
    restart = plain_item.burst_start & (fill_offset != 6'd0);
    start_granule = fill_granule + 4'(restart) - 4'(pop);
    placed = restart ? {48'd0, plain_data} : ({48'd0, plain_data} << fill_offset);
    span = restart ? plain_item.bits : 7'(fill_offset) + plain_item.bits;
    for (int g = 0; g < GRANULES; g++) begin
      logic [47:0] base;
      logic        base_lost;
      if (pop) begin
        base = (g < GRANULES - 1) ? granule[(g + 1) % GRANULES] : 48'd0;
        base_lost = (g < GRANULES - 1) ? granule_lost[(g + 1) % GRANULES] : 1'b0;
      end else begin
        base = granule[g];
        base_lost = granule_lost[g];
      end
      if (insert && 4'(g) == start_granule) begin
        base = base | placed[47:0];
        base_lost = base_lost | (plain_item.kind == ITEM_LOST);
      end
      if (insert && 4'(g) == start_granule + 4'd1 && span > 7'd48) begin
        base = base | placed[95:48];
        base_lost = base_lost | (plain_item.kind == ITEM_LOST);
      end
      if (insert && 4'(g) == start_granule + 4'd2 && span > 7'd96) begin
        base = base | {32'd0, placed[111:96]};
        base_lost = base_lost | (plain_item.kind == ITEM_LOST);
      end
      // cleared at reset, because words are ORed into the granules
      if (!rst_n) begin
        base_lost = 1'b0;
        base = '0;
      end
      granule[g] <= base;
      granule_lost[g] <= base_lost;
    end
    if (!rst_n) begin
      fill_granule <= '0;
      fill_offset <= '0;
    end else if (insert) begin
      fill_granule <= start_granule + 4'(span / 7'd48);
      fill_offset <= 6'(span % 7'd48);
    end else if (pop) begin
      fill_granule <= (fill_granule == 4'd0) ? 4'd0 : fill_granule - 4'd1;
      if (fill_granule == 4'd0) begin
        fill_offset <= 6'd0;
      end
    end
  end

  // Decided words to the MAC, reset so that no output is unknown. The words
  // are held inverted, so that the registers' inverting outputs drive the
  // pins with no gate between.
  logic        mac_valid_n;
  logic [47:0] mac_data_n;
  logic [5:0]  mac_count_n;
  logic        mac_first_n;
  logic        mac_last_n;
  logic [7:0]  mac_onu_n;
  logic [1:0]  mac_status_n;
  logic [1:0]  word_status;

  assign word_status = (leave_code_pipe[4] != 2'd0) ? leave_code_pipe[4] : {1'b0, granule_lost[0] & (leave_count_pipe[4] != 6'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n || !leave_pipe[4]) begin
      mac_valid_n <= 1'b1;
      mac_data_n <= '1;
      mac_count_n <= '1;
      mac_first_n <= 1'b1;
      mac_last_n <= 1'b1;
      mac_onu_n <= '1;
      mac_status_n <= '1;
    end else begin
      mac_valid_n <= 1'b0;
      mac_data_n <= (leave_count_pipe[4] == 6'd0) ? '1 : ~granule[0];
      mac_count_n <= ~leave_count_pipe[4];
      mac_first_n <= ~leave_first_pipe[4];
      mac_last_n <= ~leave_last_pipe[4];
      mac_onu_n <= ~leave_onu_pipe[4];
      mac_status_n <= ~word_status;
    end
  end

  assign mac_valid = ~mac_valid_n;
  assign mac_data = ~mac_data_n;
  assign mac_count = ~mac_count_n;
  assign mac_first = ~mac_first_n;
  assign mac_last = ~mac_last_n;
  assign mac_onu = ~mac_onu_n;
  assign mac_status = ~mac_status_n;

  // events, from the word's first stage of the way out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_delivered <= 1'b0;
    end else begin
      burst_delivered <= leave_pipe[0] & leave_last_pipe[0] & (leave_code_pipe[0] == 2'd0);
    end
  end

  assign return_active = |valid_pipe[4:0];
  assign idle = ~in_valid & ~reject_in & ~miss_in & (order_count == '0) & (status_free == 4'(STATUS_DEPTH)) & ~next_valid & ~window_valid & (valid_pipe == 9'd0) & (segment_count == 4'd0) & (leave_pipe == 5'd0) & ~mac_valid;

endmodule
