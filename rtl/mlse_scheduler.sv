module mlse_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        map_open,
  input  logic        mode_50g,

  input  logic        mac_frame_sync,
  input  logic        mac_bwm_accept,
  input  logic [52:0] mac_bwm_data,
  output logic        bwm_ready,

  input  logic        west_word,
  output logic [22:0] frame_symbol,
  output logic        frame_parity,
  output logic        frame_valid,
  output logic [22:0] frame_length,

  output logic        entry_arrived,
  output logic        entry_checked,
  output logic        offer_valid,
  output logic [23:0] offer_first,
  output logic [1:0]  offer_profile,
  output logic        offer_parity,
  output logic [7:0]  offer_onu,
  output logic [19:0] offer_length,
  output logic [9:0]  offer_window,
  output logic [5:0]  offer_entry,
  output logic        offer_tag,
  input  logic        offer_taken,
  input  logic        search_closed,
  input  logic        search_found,

  output logic        reject_valid,
  output logic [5:0]  reject_entry,
  output logic [7:0]  reject_onu,
  input  logic        status_sent,

  output logic        reject_event,
  output logic        empty
);

  localparam int DEPTH = 4;
  localparam int STATUS_SLOTS = 8;

  // frame length in symbols, 125 us
  localparam logic [22:0] FRAME_50G = 23'd6220800;
  localparam logic [22:0] FRAME_25G = 23'd3110400;

  // map entry and frame sync at the MAC pins
  logic        entry_valid;
  logic [52:0] entry_data;
  logic        sync_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      sync_port <= 1'b0;
    end else begin
      entry_valid <= mac_bwm_accept;
      sync_port <= mac_frame_sync;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= mac_bwm_data;
  end

  assign entry_arrived = entry_valid;

  // Frame symbol count of the word in the search's slice stage. The valid
  // bit and the frame sync each pass two registers first, one of them at
  // their own pins, so that the count needs no logic on the long paths. The
  // count plus the lead of the map rule is kept beside it.
  logic        valid_late;
  logic        sync_late;
  logic [22:0] count;
  logic [23:0] count_lead;
  logic        parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_late <= 1'b0;
      sync_late <= 1'b0;
      count <= '0;
      count_lead <= 24'd104;
      parity <= 1'b0;
    end else begin
      valid_late <= west_word;
      sync_late <= sync_port;
      if (sync_late) begin
        count <= valid_late ? 23'd48 : 23'd0;
        count_lead <= valid_late ? 24'd152 : 24'd104;
      end else if (valid_late) begin
        count <= count + 23'd48;
        count_lead <= count_lead + 24'd48;
      end
      parity <= parity ^ sync_late;
    end
  end

  assign frame_valid = valid_late;

  // Map rules against the last entry accepted without a fault. Its end
  // reference is kept in the frame of the entry being checked, lowered by a
  // frame at each frame sync, and 0 once nothing is left to compare.
  logic        check_valid;
  logic [7:0]  check_onu;
  logic [1:0]  check_profile;
  logic [22:0] check_start;
  logic [23:0] check_start_before;
  logic        check_beyond;
  logic [19:0] check_length;
  logic [5:0]  check_entry;
  logic [5:0]  entry_number;
  logic [23:0] check_lead;
  logic        check_parity;
  logic [23:0] previous_limit;
  logic        gap_kept;
  logic        entry_good;

  assign frame_length = mode_50g ? FRAME_50G : FRAME_25G;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      entry_number <= '0;
    end else begin
      check_valid <= entry_valid;
      if (entry_valid) begin
        entry_number <= entry_number + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_onu <= entry_data[7:0];
    check_profile <= entry_data[9:8];
    check_start <= entry_data[32:10];
    check_start_before <= {1'b0, entry_data[32:10]} + {1'b0, frame_length};
    check_beyond <= entry_data[32:10] >= frame_length;
    check_length <= entry_data[52:33];
    check_entry <= entry_number;
  end

  // the count at acceptance is that of the word in the slice stage now,
  // kept in a register of its own beside the count
  logic [23:0] lead_now;
  logic        parity_now;
  logic [22:0] symbol_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_now <= 24'd104;
      parity_now <= 1'b0;
      symbol_now <= '0;
    end else begin
      if (sync_port) begin
        symbol_now <= '0;
      end else if (sync_late) begin
        symbol_now <= valid_late ? 23'd48 : 23'd0;
      end else if (valid_late) begin
        symbol_now <= count + 23'd48;
      end else begin
        symbol_now <= count;
      end
      if (sync_port) begin
        lead_now <= 24'd104;
      end else if (sync_late) begin
        lead_now <= valid_late ? 24'd152 : 24'd104;
      end else if (valid_late) begin
        lead_now <= count_lead + 24'd48;
      end else begin
        lead_now <= count_lead;
      end
      parity_now <= parity ^ sync_late ^ sync_port;
    end
  end

  assign check_lead = lead_now;
  assign check_parity = parity_now;
  assign frame_symbol = symbol_now;
  assign frame_parity = parity_now;

  // An entry accepted together with a frame sync starts the new frame, so
  // its start is compared as a start in the frame before.
  assign gap_kept = sync_late ? (check_start_before >= previous_limit) : ({1'b0, check_start} >= previous_limit);
  assign entry_good = (check_length != 20'd0) & ~check_beyond & gap_kept & ({1'b0, check_start} > check_lead);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_limit <= '0;
    end else if (check_valid && entry_good) begin
      previous_limit <= {1'b0, check_start} + 24'(check_length) + 24'd128;
    end else if (sync_late) begin
      previous_limit <= (previous_limit > {1'b0, frame_length}) ? previous_limit - {1'b0, frame_length} : '0;
    end
  end

  assign entry_checked = check_valid;

  // rejected entries become status words at once and never enter the queue
  logic rejected;

  assign rejected = check_valid & ~entry_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_valid <= 1'b0;
      reject_event <= 1'b0;
    end else begin
      reject_valid <= rejected;
      reject_event <= rejected;
    end
  end

  always_ff @(posedge clk) begin
    reject_entry <= check_entry;
    reject_onu <= check_onu;
  end

  // Entries waiting for their search. The oldest is offered to the search
  // from registers; the queue behind it is held inverted, so that its
  // registers' inverting outputs feed the offer directly. An entry that
  // finds nothing ahead of it goes straight to the offer.
  logic [70:0] queue_record [DEPTH];
  logic [70:0] check_record;
  logic [9:0]  check_window;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  stored;
  logic        push;
  logic        offer_free;
  logic        from_queue;
  logic        from_check;
  logic        queue_push;
  logic        take_check;

  // The data of every checked entry are written; only a good one moves a
  // pointer or makes the offer valid, so that the rules gate no wide enable.
  assign push = check_valid & entry_good;
  assign offer_free = ~offer_valid | offer_taken;
  assign from_queue = offer_free & (stored != 3'd0);
  assign take_check = offer_free & (stored == 3'd0);
  assign from_check = take_check & push;
  assign queue_push = push & ~from_check;

  // the length of the burst's first window, for the window plan
  assign check_window = (check_length > 20'd512) ? 10'd512 : check_length[9:0];
  assign check_record = {{1'b0, check_start} + 24'd23, check_profile, check_parity, check_onu, check_length, check_window, check_entry};

  // each place on a clock gate of its own
  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic        place_clk;
    logic [70:0] record_n;

    mlse_clock_gate u_place_gate (
      .clk      (clk),
      .enable   (~rst_n | (check_valid & (queue_write == 2'(k)))),
      .scan_en  (scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      record_n <= ~check_record;
    end

    assign queue_record[k] = ~record_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      stored <= '0;
      offer_valid <= 1'b0;
      offer_tag <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (from_queue) begin
        queue_read <= queue_read + 2'd1;
      end
      stored <= stored + 3'(queue_push) - 3'(from_queue);
      if (offer_free) begin
        offer_valid <= from_queue | from_check;
      end
      if (from_queue || from_check) begin
        offer_tag <= ~offer_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      {offer_first, offer_profile, offer_parity, offer_onu, offer_length, offer_window, offer_entry} <= queue_record[queue_read];
    end else if (take_check && check_valid) begin
      {offer_first, offer_profile, offer_parity, offer_onu, offer_length, offer_window, offer_entry} <= check_record;
    end
  end

  // Entries leaving the queue and status slots coming free, reported to the
  // MAC side a cycle later. The counts there run ahead of the truth by that
  // cycle, so the map never takes an entry without room for it.
  logic [1:0] leaving;
  logic       slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaving <= '0;
      slot_free <= 1'b0;
    end else begin
      leaving <= 2'(rejected) + 2'(search_closed);
      slot_free <= search_closed & search_found;
    end
  end

  // entries accepted and not yet out of the queue, and status slots held by
  // them: every entry holds one slot until its search finds the delimiter or
  // its status word has left the merge
  logic [2:0] queued;
  logic [3:0] held;
  logic [2:0] queued_next;
  logic [3:0] held_next;
  logic [3:0] released;
  logic       room_taken;
  logic       room_idle;

  assign released = 4'(slot_free) + 4'(status_sent);
  assign queued_next = queued - 3'(leaving);
  assign held_next = held - released;
  assign room_idle = map_open & (queued_next < 3'(DEPTH)) & (held_next < 4'(STATUS_SLOTS));
  assign room_taken = map_open & (queued_next < 3'(DEPTH - 1)) & (held_next < 4'(STATUS_SLOTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      held <= '0;
      bwm_ready <= 1'b0;
    end else begin
      queued <= queued_next + 3'(mac_bwm_accept);
      held <= held_next + 4'(mac_bwm_accept);
      bwm_ready <= mac_bwm_accept ? room_taken : room_idle;
    end
  end

  assign empty = (queued == 3'd0) & (leaving == 2'd0);

endmodule
