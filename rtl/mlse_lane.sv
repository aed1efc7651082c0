module mlse_lane #(
  parameter int TAPS = mlse_pkg::TAPS,
  parameter int SETS = mlse_pkg::SETS,
  parameter int SET_BITS = $clog2(SETS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          smp_valid,
  input  logic [287:0]  smp_data,
  input  logic          win_valid,
  input  logic [9:0]    win_len,
  input  logic [5:0]    win_off,
  input  logic [7:0]    win_onu,
  input  logic [127:0]  coef_default,
  input  logic          coef_req,
  input  logic          coef_write,
  input  logic [7:0]    coef_onu,
  input  logic          coef_half,
  input  logic [63:0]   coef_wdata,
  output logic          coef_ack,
  output logic [63:0]   coef_rdata,
  input  logic          dec_rd,
  input  logic          dec_first,
  output logic [63:0]   dec_data,
  output logic          dec_head,
  output logic          stat_ready,
  output logic          stat_done,
  output logic          stat_busy,
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out
);

  // input registers
  logic          rst_n_q;
  logic          smp_valid_q;
  logic [287:0]  smp_data_q;
  logic          win_valid_q;
  logic [9:0]    win_len_q;
  logic [5:0]    win_off_q;
  logic [7:0]    win_onu_q;
  logic [127:0]  coef_default_q;
  logic          coef_req_q;
  logic          coef_write_q;
  logic [7:0]    coef_onu_q;
  logic          coef_half_q;
  logic [63:0]   coef_wdata_q;
  logic          dec_rd_q;
  logic          dec_first_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      smp_valid_q <= 1'b0;
      win_valid_q <= 1'b0;
      coef_req_q <= 1'b0;
      dec_rd_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      win_valid_q <= win_valid;
      coef_req_q <= coef_req;
      dec_rd_q <= dec_rd;
    end
  end

  always_ff @(posedge clk) begin
    win_len_q <= win_len;
    win_off_q <= win_off;
    win_onu_q <= win_onu;
    coef_write_q <= coef_write;
    coef_onu_q <= coef_onu;
    coef_half_q <= coef_half;
    coef_wdata_q <= coef_wdata;
    dec_first_q <= dec_first;
  end

  // the sample word is loaded only when a window of this lane can take it
  logic words_expected;
  logic word_clk;

  mlse_clock_gate u_word_gate (
    .clk       (clk),
    .enable    ((smp_valid & (win_valid | words_expected)) | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    smp_data_q <= smp_data;
  end

  // the default row is only read by the store fill
  logic filling;
  logic default_clk;

  mlse_clock_gate u_default_gate (
    .clk       (clk),
    .enable    (filling | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (default_clk)
  );

  always_ff @(posedge default_clk) begin
    coef_default_q <= coef_default;
  end

  // lane control
  logic [SET_BITS-1:0]         command_set;
  logic [SETS-1:0]             set_release_now;
  logic [SETS-1:0]             set_release_next;
  logic [mlse_pkg::SLOTS-1:0]  slot_write;
  logic [3:0]                  port_load;
  logic [3:0][4:0]             port_load_slot;
  logic [3:0][5:0]             port_load_offset;
  logic [3:0]                  port_advance;
  logic [3:0][4:0]             read_slot;
  logic [3:0]                  pair_valid;
  logic [3:0]                  pair_first;
  logic [3:0]                  pair_last;
  logic [3:0][7:0]             run_length;
  logic [3:0][SET_BITS-1:0]    run_set;
  logic [3:0]                  detector_enable;
  logic                        result;
  logic [SET_BITS-1:0]         result_set;
  logic                        allocate;
  logic [3:0]                  allocate_count;
  logic [4:0]                  allocate_entry;
  logic [3:0][4:0]             out_entry;
  logic [3:0][1:0]             out_stride;
  logic [3:0]                  write_low;
  logic [3:0]                  write_high;
  logic                        windows_busy;

  mlse_lane_ctrl #(
    .TAPS (TAPS),
    .SETS (SETS)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .word_valid       (smp_valid_q),
    .command          (win_valid_q),
    .command_length   (win_len_q),
    .command_offset   (win_off_q),
    .command_set      (command_set),
    .set_release_now  (set_release_now),
    .set_release_next (set_release_next),
    .slot_write       (slot_write),
    .words_expected   (words_expected),
    .port_load        (port_load),
    .port_load_slot   (port_load_slot),
    .port_load_offset (port_load_offset),
    .port_advance     (port_advance),
    .read_slot        (read_slot),
    .pair_valid       (pair_valid),
    .pair_first       (pair_first),
    .pair_last        (pair_last),
    .run_length       (run_length),
    .run_set          (run_set),
    .detector_enable  (detector_enable),
    .result           (result),
    .result_set       (result_set),
    .allocate         (allocate),
    .allocate_count   (allocate_count),
    .allocate_entry   (allocate_entry),
    .out_entry        (out_entry),
    .out_stride       (out_stride),
    .written          (write_high),
    .done             (stat_done),
    .busy             (windows_busy)
  );

  // samples
  logic [3:0][TAPS:0][5:0] port_sample;

  mlse_sample_buffer #(
    .TAPS (TAPS)
  ) u_samples (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .write_enable     (slot_write),
    .word             (smp_data_q),
    .port_load        (port_load),
    .port_load_slot   (port_load_slot),
    .port_load_offset (port_load_offset),
    .port_advance     (port_advance),
    .sample           (port_sample),
    .read_slot        (read_slot)
  );

  // coefficient store
  logic [SETS-1:0][TAPS-1:0][11:0] set_tap;
  logic [SETS-1:0][5:0]        set_gain;
  logic [SETS-1:0][3:0][8:0]   set_level;
  logic [3:0][TAPS-1:0][11:0]  tap;
  logic [3:0][3:0][8:0]        level;
  logic                        access_busy;

  mlse_coef_store #(
    .TAPS (TAPS),
    .SETS (SETS)
  ) u_store (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .default_row      (coef_default_q),
    .command          (win_valid_q),
    .command_onu      (win_onu_q),
    .set_release_now  (set_release_now),
    .set_release_next (set_release_next),
    .command_set      (command_set),
    .result           (result),
    .result_set       (result_set),
    .result_tap       (tap[0]),
    .result_level     (level[0]),
    .set_tap          (set_tap),
    .set_gain         (set_gain),
    .set_level        (set_level),
    .access_request   (coef_req_q),
    .access_write     (coef_write_q),
    .access_onu       (coef_onu_q),
    .access_half      (coef_half_q),
    .access_data      (coef_wdata_q),
    .access_done      (coef_ack),
    .access_read_data (coef_rdata),
    .ready            (stat_ready),
    .filling          (filling),
    .access_busy      (access_busy)
  );

  // four detectors, each on its own clock gate
  logic [3:0][127:0] decided;
  logic [3:0]        head;

  for (genvar r = 0; r < 4; r++) begin : g_detector
    logic                  detector_clk;
    logic [TAPS:0][5:0]    sample;
    logic [1:0][8:0]       equalized;
    logic [5:0]            gain;
    logic [1:0][1:0][6:0]  path_sum;
    logic [1:0][1:0]       path_middle;
    logic [1:0][3:0][1:0]  error_sign;
    logic                  decision_valid;
    logic                  decision_first;
    logic [1:0]            decision_level_first;
    logic [1:0]            decision_level_second;
    logic [TAPS-1:0][11:0] load_tap;
    logic [5:0]            load_gain;
    logic [3:0][8:0]       load_level;

    // set of the detector's window, only for the load in its start cycle
    always_comb begin
      load_tap = '0;
      load_gain = '0;
      load_level = '0;
      for (int k = 0; k < SETS; k++) begin
        if (run_set[r] == SET_BITS'(k)) begin
          load_tap = set_tap[k];
          load_gain = set_gain[k];
          load_level = set_level[k];
        end
      end
    end

    mlse_clock_gate u_gate (
      .clk       (clk),
      .enable    (detector_enable[r]),
      .scan_en   (scan_en),
      .gated_clk (detector_clk)
    );

    mlse_ffe #(
      .TAPS (TAPS)
    ) u_ffe (
      .clk       (detector_clk),
      .sample_in (port_sample[r]),
      .tap       (tap[r]),
      .gain      (gain),
      .sample    (sample),
      .equalized (equalized)
    );

    mlse_branch_metric u_metric (
      .clk         (detector_clk),
      .equalized   (equalized),
      .level       (level[r]),
      .path_sum    (path_sum),
      .path_middle (path_middle),
      .error_sign  (error_sign)
    );

    mlse_viterbi u_viterbi (
      .clk                   (detector_clk),
      .rst_n                 (rst_n_q),
      .scan_en               (scan_en),
      .pair_valid            (pair_valid[r]),
      .pair_first            (pair_first[r]),
      .pair_last             (pair_last[r]),
      .length                (run_length[r]),
      .path_sum              (path_sum),
      .path_middle           (path_middle),
      .decision_valid        (decision_valid),
      .decision_first        (decision_first),
      .decision_level_first  (decision_level_first),
      .decision_level_second (decision_level_second),
      .write_low             (write_low[r]),
      .write_high            (write_high[r]),
      .decided               (decided[r]),
      .head                  (head[r])
    );

    mlse_lms #(
      .TAPS (TAPS)
    ) u_lms (
      .clk                   (detector_clk),
      .rst_n                 (rst_n_q),
      .start                 (pair_first[r]),
      .load_tap              (load_tap),
      .load_gain             (load_gain),
      .load_level            (load_level),
      .sample                (sample),
      .error_sign            (error_sign),
      .decision_valid        (decision_valid),
      .decision_first        (decision_first),
      .decision_level_first  (decision_level_first),
      .decision_level_second (decision_level_second),
      .tap                   (tap[r]),
      .gain                  (gain),
      .level                 (level[r])
    );
  end

  // decisions
  logic decisions_held;

  mlse_decision_buffer u_decisions (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .clear          (filling),
    .allocate       (allocate),
    .allocate_count (allocate_count),
    .allocate_entry (allocate_entry),
    .write_low      (write_low),
    .write_high     (write_high),
    .decided        (decided),
    .head           (head[0]),
    .first_entry    (out_entry),
    .stride         (out_stride),
    .read           (dec_rd_q),
    .read_first     (dec_first_q),
    .data           (dec_data),
    .data_head      (dec_head),
    .occupied       (decisions_held)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= windows_busy | filling | access_busy | decisions_held;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
