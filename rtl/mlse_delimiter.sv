module mlse_delimiter #(
  parameter int TAPS = mlse_pkg::TAPS
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [287:0]    west_data,
  input  logic            west_valid,

  input  logic [22:0]     frame_symbol,
  input  logic            frame_parity,
  input  logic            frame_valid,
  input  logic [22:0]     frame_length,

  input  logic            entry_checked,
  input  logic            offer_valid,
  input  logic [23:0]     offer_first,
  input  logic [1:0]      offer_profile,
  input  logic            offer_parity,
  input  logic [7:0]      offer_onu,
  input  logic [19:0]     offer_length,
  input  logic [9:0]      offer_window,
  input  logic [5:0]      offer_entry,
  input  logic            offer_tag,
  output logic            offer_taken,
  output logic [7:0]      head_onu,
  output logic [9:0]      head_window,

  input  logic [5:0]      slice_threshold,
  input  logic [3:0][31:0] profile_pattern,
  input  logic [15:0]     profile_tolerance,
  input  logic [47:0]     below_early,
  input  logic [47:0]     below_late,

  output logic            search_closed,
  output logic            search_found,
  output logic            miss_valid,
  output logic [5:0]      miss_entry,
  output logic [7:0]      miss_onu,
  output logic            result_valid,
  output logic            result_match,
  output logic [5:0]      result_index,
  output logic            result_early,
  output logic            result_carry,
  output logic [7:0]      result_sequence,
  output logic [7:0]      result_onu,
  output logic [19:0]     result_length,
  output logic [5:0]      result_entry,
  output logic            miss_event,
  output logic            path_request
);

  localparam int SIDE = 24;
  localparam int SIXTH = 8;
  localparam int SPLIT = 11 + (TAPS - 1) / 2;

  // word index and frame of the word in the slice stage
  logic [22:0] slice_symbol;
  logic        slice_parity;
  logic [7:0]  slice_sequence;

  assign slice_symbol = frame_symbol;
  assign slice_parity = frame_parity;

  // The entry under search and the one after it, in two slots beside the
  // search. When a search ends the other slot heads in the same cycle by a
  // flip of the head pointer alone, so the scheduler's offer has a few cycles
  // to refill the slot. An offer is taken once, by its tag, and only while a
  // slot is free at the start of the cycle.
  logic [1:0]       slot_valid;
  logic [1:0][23:0] slot_first;
  logic [1:0][24:0] slot_first_after;
  logic [1:0][1:0]  slot_profile;
  logic [1:0]       slot_parity;
  logic [1:0][7:0]  slot_onu;
  logic [1:0][19:0] slot_length;
  logic [19:0]      head_length;
  logic [1:0][9:0]  slot_window;
  logic             head_plan;
  logic [1:0][5:0]  slot_entry;
  logic             head;
  logic             taken_tag;
  logic             take;
  logic             take_slot;
  logic             search_close;
  logic             head_valid;
  logic [23:0]      head_first;
  logic             head_parity;
  logic [5:0]       head_entry;
  logic             head_after;

  assign head_valid = slot_valid[head];
  assign head_first = slot_first[head];
  assign head_parity = slot_parity[head];
  assign head_onu = slot_onu[head];
  assign head_length = slot_length[head];

  // a copy of the head pointer for the window plan, which has a long way to go
  assign head_window = slot_window[head_plan];
  assign head_entry = slot_entry[head];

  assign take = offer_valid & (offer_tag != taken_tag) & ~(slot_valid[0] & slot_valid[1]);
  assign take_slot = slot_valid[head] ? ~head : head;
  assign head_after = head ^ search_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head <= 1'b0;
      head_plan <= 1'b0;
      taken_tag <= 1'b0;
      offer_taken <= 1'b0;
    end else begin
      head <= head_after;
      head_plan <= head_after;
      for (int k = 0; k < 2; k++) begin
        if (take && take_slot == 1'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (search_close && head == 1'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
      if (take) begin
        taken_tag <= offer_tag;
      end
      offer_taken <= take;
    end
  end

  // each slot on a clock gate of its own
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic        slot_clk;
    logic [23:0] first;
    logic [24:0] first_after;
    logic [1:0]  profile;
    logic        parity;
    logic [7:0]  onu;
    logic [19:0] length;
    logic [9:0]  window;
    logic [5:0]  entry;

    mlse_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (~rst_n | (take & (take_slot == 1'(k)))),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      first <= offer_first;
      first_after <= {1'b0, offer_first} - {2'b00, frame_length};
      profile <= offer_profile;
      parity <= offer_parity;
      onu <= offer_onu;
      length <= offer_length;
      window <= offer_window;
      entry <= offer_entry;
    end

    assign slot_first[k] = first;
    assign slot_first_after[k] = first_after;
    assign slot_profile[k] = profile;
    assign slot_parity[k] = parity;
    assign slot_onu[k] = onu;
    assign slot_length[k] = length;
    assign slot_window[k] = window;
    assign slot_entry[k] = entry;
  end

  // Profile of the entry that heads in the next cycle. Both candidates are
  // looked up ahead of the search's end, which then only picks one.
  logic       flip_from_offer;
  logic [1:0] stay_profile;
  logic [1:0] flip_profile;

  assign flip_from_offer = take & (take_slot == ~head);
  assign stay_profile = (take && take_slot == head) ? offer_profile : slot_profile[head];
  assign flip_profile = flip_from_offer ? offer_profile : slot_profile[~head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_sequence <= '0;
    end else if (frame_valid) begin
      slice_sequence <= slice_sequence + 8'd1;
    end
  end

  // Search clock from a few words before the window until the head entry
  // leaves, from a registered distance to the head. It also runs for a few
  // cycles after every entry that passes its checks, because the entry and
  // its distance come too late to start it for a window at the shortest lead.
  logic [24:0] ahead;
  logic        ahead_valid;
  logic        near;
  logic        near_1;
  logic        near_2;
  logic [3:0]  checked;
  logic        search_run;
  logic        search_clk;

  always_ff @(posedge clk) begin
    ahead <= {1'b0, head_first} - {2'b00, frame_symbol};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= head_valid & (slice_parity == head_parity);
    end
  end

  assign near = head_valid & (($signed(ahead) <= $signed(25'd336)) | ~ahead_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_1 <= 1'b0;
      near_2 <= 1'b0;
      checked <= '0;
      search_run <= 1'b1;
    end else begin
      near_1 <= near;
      near_2 <= near_1;
      checked <= {checked[2:0], entry_checked};
      search_run <= near | near_1 | near_2 | entry_checked | (|checked);
    end
  end

  mlse_clock_gate u_search_gate (
    .clk      (clk),
    .enable   (search_run),
    .scan_en  (scan_en),
    .gated_clk(search_clk)
  );

  assign path_request = near | near_1;

  // samples sliced to data bits, kept twice so that each copy feeds half the positions
  logic [1:0][47:0] slice_current;
  logic [30:0]      slice_previous;
  logic             slice_valid;

  function automatic logic slice_bit(input logic [5:0] sample, input logic [5:0] threshold);
    logic [5:0] magnitude;
    magnitude = sample[5] ? (~sample + 6'd1) : sample;
    return magnitude < threshold;
  endfunction

  always_ff @(posedge search_clk) begin
    if (west_valid) begin
      for (int i = 0; i < 48; i++) begin
        slice_current[0][i] <= slice_bit(west_data[6*i +: 6], slice_threshold);
        slice_current[1][i] <= slice_bit(west_data[6*i +: 6], slice_threshold);
      end
      slice_previous <= slice_current[1][47:17];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= west_valid;
    end
  end

  // profile of the head entry, taken at the edge at which the head changes,
  // once for each sixth of the positions and held inverted, which the
  // compare absorbs
  logic [5:0][31:0] pattern_n;
  logic [3:0]       tolerance;

  logic [31:0] stay_pattern;
  logic [31:0] flip_pattern;
  logic [3:0]  stay_tolerance;
  logic [3:0]  flip_tolerance;

  assign stay_pattern = profile_pattern[stay_profile];
  assign flip_pattern = profile_pattern[flip_profile];
  assign stay_tolerance = profile_tolerance[4*stay_profile +: 4];
  assign flip_tolerance = profile_tolerance[4*flip_profile +: 4];

  // The profile registers change only when the head does, on a clock gate
  // of their own. A search ends only while the head is valid and an idle
  // search takes a new head only while it is not, so the head's validity
  // picks the candidate and the end of the search only opens the gate.
  logic profile_clk;

  mlse_clock_gate u_profile_gate (
    .clk      (clk),
    .enable   (~rst_n | search_close | (take & ~head_valid)),
    .scan_en  (scan_en),
    .gated_clk(profile_clk)
  );

  always_ff @(posedge profile_clk) begin
    for (int q = 0; q < 6; q++) begin
      pattern_n[q] <= ~(head_valid ? flip_pattern : stay_pattern);
    end
    tolerance <= head_valid ? flip_tolerance : stay_tolerance;
  end

  // every position whose last symbol is in this word
  logic [1:0][78:0] line_bits;
  logic [47:0]      position_hit;

  assign line_bits[0] = {slice_current[0], slice_previous};
  assign line_bits[1] = {slice_current[1], slice_previous};

  always_comb begin
    logic [31:0] difference;
    logic [5:0]  errors;
    for (int p = 0; p < 48; p++) begin
      difference = ~(line_bits[p / SIDE][p +: 32] ^ pattern_n[p / SIXTH]);
      errors = '0;
      for (int b = 0; b < 32; b++) begin
        errors = errors + 6'(difference[b]);
      end
      position_hit[p] = errors <= {2'b00, tolerance};
    end
  end

  // Positions counted for the head entry, from start - 8 to start + 8. Both
  // slots are measured and the head pointer picks one, to keep the pointer's
  // mux off the subtraction. The positions of an entry that starts near the
  // end of a frame can lie in the next one, so once the frame parity has
  // moved on they are measured from the start less a frame.
  logic [1:0][47:0] slot_counted;
  logic [1:0]       slot_close;

  always_comb begin
    logic [24:0] low;
    logic        window_open;
    logic        window_closes;
    logic        window_passed;
    logic [6:0]  offset;
    for (int k = 0; k < 2; k++) begin
      if (slice_parity == slot_parity[k]) begin
        low = {1'b0, slot_first[k]} - {2'b00, slice_symbol};
      end else begin
        low = slot_first_after[k] - {2'b00, slice_symbol};
      end
      window_open = ($signed(low) <= $signed(25'd47)) & ($signed(low) >= -$signed(25'd16));
      window_closes = $signed(low) <= $signed(25'd31);
      window_passed = $signed(low) < -$signed(25'd16);
      for (int p = 0; p < 48; p++) begin
        offset = 7'(p) - low[6:0];
        slot_counted[k][p] = window_open & ~offset[6] & (offset <= 7'd16);
      end
      slot_close[k] = (window_open & window_closes) | window_passed;
    end
  end

  logic [47:0] stage2_hit;
  logic [47:0] stage2_counted;
  logic        stage2_valid;
  logic        stage2_close;
  logic        stage2_generation;
  logic [7:0]  stage2_sequence;
  logic        generation;

  always_ff @(posedge search_clk) begin
    stage2_hit <= position_hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= slice_valid & head_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_counted <= slot_counted[head];
    stage2_close <= slot_close[head];
    stage2_generation <= generation;
    stage2_sequence <= slice_sequence;
  end

  // lowest matching position, or a miss once the window has closed
  logic [47:0] counted_hit;
  logic        found;
  logic [5:0]  lowest;
  logic        stage3_active;

  assign counted_hit = stage2_hit & stage2_counted;
  assign found = |counted_hit;

  always_comb begin
    lowest = '0;
    for (int p = 47; p >= 0; p--) begin
      if (counted_hit[p]) begin
        lowest = 6'(p);
      end
    end
  end

  // Whether the window's first sample lies in the word before, and whether
  // the window spans one word more, both found from the hits beside the
  // position itself, so that the distributor decides from registers. The
  // distributor gives the positions below which the span has no carry.
  logic        early;
  logic        carry;

  assign early = |counted_hit[SPLIT-1:0];
  assign carry = early ? ~|(counted_hit & below_early) : ~|(counted_hit & below_late);

  assign stage3_active = stage2_valid & head_valid & (stage2_generation == generation);
  assign search_close = stage3_active & (found | stage2_close);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= 1'b0;
      result_valid <= 1'b0;
      miss_event <= 1'b0;
      miss_valid <= 1'b0;
      search_closed <= 1'b0;
      search_found <= 1'b0;
    end else begin
      generation <= generation ^ search_close;
      result_valid <= search_close;
      miss_event <= search_close & ~found;
      miss_valid <= search_close & ~found;
      search_closed <= search_close;
      search_found <= search_close & found;
    end
  end

  always_ff @(posedge clk) begin
    miss_entry <= head_entry;
    miss_onu <= head_onu;
  end

  always_ff @(posedge clk) begin
    result_match <= found;
    result_index <= lowest;
    result_early <= early;
    result_carry <= carry;
    result_sequence <= stage2_sequence;
    result_onu <= head_onu;
    result_length <= head_length;
    result_entry <= head_entry;
  end

endmodule
