module mlse_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [287:0] smp_data,
  input  logic         smp_valid,

  input  logic         mac_frame_sync,
  input  logic         mac_bwm_valid,
  output logic         mac_bwm_ready,
  input  logic [52:0]  mac_bwm_data,
  output logic         mac_dec_valid,
  output logic [47:0]  mac_dec_data,
  output logic [5:0]   mac_dec_count,
  output logic         mac_dec_first,
  output logic         mac_dec_last,
  output logic [7:0]   mac_dec_onu,
  output logic [1:0]   mac_dec_status,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         vdd_sw_req,
  input  logic         vdd_sw_good,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // tap count shared with mlse_lane
  localparam int TAPS = mlse_pkg::TAPS;

  // resets, each released in every domain that it clears
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_ready_n;
  logic fabric_core_rst_n;

  mlse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  // A synchronizer of its own for the gate of the map's ready, beside the
  // MAC pins. Its test bypass is tied off, so that no path runs from the
  // reset pin to the ready pin; the gate needs only the asynchronous assert.
  logic ready_rst_n;

  mlse_reset_sync u_ready_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_sync_n(ready_rst_n)
  );

  mlse_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst_sync_n(fabric_rst_n)
  );

  mlse_reset_sync u_core_reset_fabric (
    .clk       (hclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_ready_n)
  );

  mlse_reset_sync u_fabric_reset_core (
    .clk       (clk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst_sync_n(fabric_core_rst_n)
  );

  // One registered copy of the core reset for each unit, and one of the
  // fabric reset for the bridge's core side. Each copy gets its own tree
  // near its unit, and the core's copies release in the same cycle.
  logic scheduler_rst_n;
  logic delimiter_rst_n;
  logic distributor_rst_n;
  logic merge_rst_n;
  logic control_rst_n;
  logic spine_rst_n;
  logic fabric_link_rst_n;

  always_ff @(posedge clk) begin
    scheduler_rst_n <= core_rst_n;
    delimiter_rst_n <= core_rst_n;
    distributor_rst_n <= core_rst_n;
    merge_rst_n <= core_rst_n;
    control_rst_n <= core_rst_n;
    spine_rst_n <= core_rst_n;
    fabric_link_rst_n <= fabric_core_rst_n;
  end

  logic rail_good;

  mlse_sync u_rail_sync (
    .clk  (clk),
    .rst_n(control_rst_n),
    .d    (vdd_sw_good),
    .q    (rail_good)
  );

  // lane signals
  logic [7:0]        lane_clk;
  logic [7:0]        lane_enable;
  logic [7:0]        lane_enable_next;
  logic [7:0]        lane_reset_n;
  logic [7:0]        lane_command;
  logic [7:0]        lane_read;
  logic [7:0]        lane_read_first;
  logic [7:0]        lane_coef_request;
  logic [7:0]        lane_coef_ack;
  logic [7:0][63:0]  lane_coef_data;
  logic [7:0][63:0]  lane_dec_data;
  logic [7:0]        lane_dec_head;
  logic [7:0]        lane_ready;
  logic [7:0]        lane_done;
  logic [7:0]        lane_busy;
  logic [7:0][1:0]   lane_scan_out;

  // lane outputs after the clamps
  logic [7:0]        out_coef_ack;
  logic [7:0][63:0]  out_coef_data;
  logic [7:0][63:0]  out_dec_data;
  logic [7:0]        out_dec_head;
  logic [7:0]        out_ready;
  logic [7:0]        out_done;
  logic [7:0]        out_busy;
  logic [7:0][1:0]   out_scan;

  // lane outputs in the return registers
  logic [7:0]        back_coef_ack;
  logic [3:0][63:0]  back_coef_data;
  logic [3:0][63:0]  back_dec_data;
  logic [3:0]        back_dec_head;
  logic              return_upper;
  logic              coef_upper;
  logic [7:0]        back_ready;
  logic [7:0]        back_done;
  logic [7:0]        back_busy;

  // units
  logic             map_open;
  logic             bwm_ready;
  logic             bwm_accept;
  logic [22:0]      frame_symbol;
  logic             frame_parity;
  logic             frame_valid;
  logic [22:0]      frame_length;
  logic             entry_arrived;
  logic             entry_checked;
  logic             offer_valid;
  logic [23:0]      offer_first;
  logic [1:0]       offer_profile;
  logic             offer_parity;
  logic [7:0]       offer_onu;
  logic [19:0]      offer_length;
  logic [9:0]       offer_window;
  logic [9:0]       head_window;
  logic [5:0]       offer_entry;
  logic             offer_tag;
  logic             offer_taken;
  logic [7:0]       head_onu;
  logic             search_closed;
  logic             search_found;
  logic             reject_valid;
  logic [5:0]       reject_entry;
  logic [7:0]       reject_onu;
  logic             miss_valid;
  logic [5:0]       miss_entry;
  logic [7:0]       miss_onu;
  logic             status_sent;
  logic             reject_event;
  logic             scheduler_empty;

  logic [287:0]     west_data;
  logic             west_valid;
  logic             west_word;
  logic             result_valid;
  logic             result_match;
  logic [5:0]       result_index;
  logic             result_early;
  logic             result_carry;
  logic [47:0]      below_early;
  logic [47:0]      below_late;
  logic [7:0]       result_sequence;
  logic [7:0]       result_onu;
  logic [19:0]      result_length;
  logic [5:0]       result_entry;
  logic             miss_event;
  logic             search_request;
  logic [5:0]       slice_threshold;
  logic [3:0][31:0] profile_pattern;
  logic [15:0]      profile_tolerance;

  logic             record_valid;
  logic [5:0]       record_entry;
  logic [7:0]       record_onu;
  logic [9:0]       record_length;
  logic [2:0]       record_lane;
  logic             record_assigned;
  logic             record_first;
  logic             record_last;
  logic             order_room;
  logic [3:0][287:0] column_data;
  logic [3:0]       column_valid;
  logic [3:0][9:0]  column_length;
  logic [3:0][5:0]  column_offset;
  logic [3:0][7:0]  column_onu;
  logic [7:0]       lane_active;
  logic             distributor_idle;

  logic             burst_event;
  logic             lost_event;
  logic             drop_event;
  logic             return_active;
  logic             merge_idle;

  logic             mode_request;
  logic             mode_write;
  logic [15:0]      settle_cycles;
  logic [7:0]       reset_cycles;
  logic [19:0]      timeout_cycles;
  logic [127:0]     coef_default;
  logic             coef_write;
  logic [7:0]       coef_onu;
  logic             coef_half;
  logic [63:0]      coef_wdata;
  logic [7:0]       coef_active;

  logic [3:0]       isolate;
  logic [7:0]       lane_rst_n;
  logic [7:0]       lane_clock;
  logic [7:0]       lane_usable;
  logic [7:0]       lane_open;
  logic             mode_50g;
  logic             upper_down;
  logic             sequence_busy;
  logic             error_event;
  logic             rail_lost_event;
  logic             drained;

  logic             access_valid;
  logic             access_write;
  logic [11:0]      access_address;
  logic [31:0]      access_data;
  logic             access_ready;
  logic             access_done;
  logic             access_error;
  logic [31:0]      access_read_data;

  // map input, ready gated by the asynchronously asserted reset
  assign mac_bwm_ready = bwm_ready & ready_rst_n;
  assign bwm_accept = mac_bwm_valid & mac_bwm_ready;

  mlse_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (scheduler_rst_n),
    .scan_en       (scan_en),
    .map_open      (map_open),
    .mode_50g      (mode_50g),
    .mac_frame_sync(mac_frame_sync),
    .mac_bwm_accept(bwm_accept),
    .mac_bwm_data  (mac_bwm_data),
    .bwm_ready     (bwm_ready),
    .west_word     (west_word),
    .frame_symbol  (frame_symbol),
    .frame_parity  (frame_parity),
    .frame_valid   (frame_valid),
    .frame_length  (frame_length),
    .entry_arrived (entry_arrived),
    .entry_checked (entry_checked),
    .offer_valid   (offer_valid),
    .offer_first   (offer_first),
    .offer_profile (offer_profile),
    .offer_parity  (offer_parity),
    .offer_onu     (offer_onu),
    .offer_length  (offer_length),
    .offer_window  (offer_window),
    .offer_entry   (offer_entry),
    .offer_tag     (offer_tag),
    .offer_taken   (offer_taken),
    .search_closed (search_closed),
    .search_found  (search_found),
    .reject_valid  (reject_valid),
    .reject_entry  (reject_entry),
    .reject_onu    (reject_onu),
    .status_sent   (status_sent),
    .reject_event  (reject_event),
    .empty         (scheduler_empty)
  );

  mlse_delimiter #(
    .TAPS(TAPS)
  ) u_delimiter (
    .clk              (clk),
    .rst_n            (delimiter_rst_n),
    .scan_en          (scan_en),
    .west_data        (west_data),
    .west_valid       (west_valid),
    .frame_symbol     (frame_symbol),
    .frame_parity     (frame_parity),
    .frame_valid      (frame_valid),
    .frame_length     (frame_length),
    .entry_checked    (entry_checked),
    .offer_valid      (offer_valid),
    .offer_first      (offer_first),
    .offer_profile    (offer_profile),
    .offer_parity     (offer_parity),
    .offer_onu        (offer_onu),
    .offer_length     (offer_length),
    .offer_window     (offer_window),
    .offer_entry      (offer_entry),
    .offer_tag        (offer_tag),
    .offer_taken      (offer_taken),
    .head_onu         (head_onu),
    .head_window      (head_window),
    .slice_threshold  (slice_threshold),
    .profile_pattern  (profile_pattern),
    .profile_tolerance(profile_tolerance),
    .below_early      (below_early),
    .below_late       (below_late),
    .search_closed    (search_closed),
    .search_found     (search_found),
    .miss_valid       (miss_valid),
    .miss_entry       (miss_entry),
    .miss_onu         (miss_onu),
    .result_valid     (result_valid),
    .result_match     (result_match),
    .result_index     (result_index),
    .result_early     (result_early),
    .result_carry     (result_carry),
    .result_sequence  (result_sequence),
    .result_onu       (result_onu),
    .result_length    (result_length),
    .result_entry     (result_entry),
    .miss_event       (miss_event),
    .path_request     (search_request)
  );


  mlse_distributor #(
    .TAPS(TAPS)
  ) u_distributor (
    .clk            (clk),
    .rst_n          (distributor_rst_n),
    .scan_en        (scan_en),
    .mode_50g       (mode_50g),
    .lane_usable    (lane_usable),
    .lane_clear     (~lane_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .west_data      (west_data),
    .west_valid     (west_valid),
    .west_word      (west_word),
    .path_request   (search_request),
    .entry_arrived  (entry_arrived),
    .head_window    (head_window),
    .head_onu       (head_onu),
    .below_early    (below_early),
    .below_late     (below_late),
    .result_valid   (result_valid),
    .result_match   (result_match),
    .result_index   (result_index),
    .result_early   (result_early),
    .result_carry   (result_carry),
    .result_sequence(result_sequence),
    .result_onu     (result_onu),
    .result_length  (result_length),
    .result_entry   (result_entry),
    .entry_read     (lane_read),
    .order_room     (order_room),
    .record_valid   (record_valid),
    .record_entry   (record_entry),
    .record_onu     (record_onu),
    .record_length  (record_length),
    .record_lane    (record_lane),
    .record_assigned(record_assigned),
    .record_first   (record_first),
    .record_last    (record_last),
    .drop_event     (drop_event),
    .column_data    (column_data),
    .column_valid   (column_valid),
    .column_length  (column_length),
    .column_offset  (column_offset),
    .column_onu     (column_onu),
    .lane_command   (lane_command),
    .lane_active    (lane_active),
    .idle           (distributor_idle)
  );

  mlse_merge u_merge (
    .clk            (clk),
    .rst_n          (merge_rst_n),
    .scan_en        (scan_en),
    .upper_down     (upper_down),
    .record_valid   (record_valid),
    .record_entry   (record_entry),
    .record_onu     (record_onu),
    .record_length  (record_length),
    .record_lane    (record_lane),
    .record_assigned(record_assigned),
    .record_first   (record_first),
    .record_last    (record_last),
    .order_room     (order_room),
    .reject_valid   (reject_valid),
    .reject_entry   (reject_entry),
    .reject_onu     (reject_onu),
    .miss_valid     (miss_valid),
    .miss_entry     (miss_entry),
    .miss_onu       (miss_onu),
    .status_sent    (status_sent),
    .lane_done      (back_done),
    .lane_data      (back_dec_data),
    .lane_head      (back_dec_head),
    .return_upper   (return_upper),
    .dec_read       (lane_read),
    .dec_first      (lane_read_first),
    .mac_valid      (mac_dec_valid),
    .mac_data       (mac_dec_data),
    .mac_count      (mac_dec_count),
    .mac_first      (mac_dec_first),
    .mac_last       (mac_dec_last),
    .mac_onu        (mac_dec_onu),
    .mac_status     (mac_dec_status),
    .burst_delivered(burst_event),
    .lost_event     (lost_event),
    .return_active  (return_active),
    .idle           (merge_idle)
  );

  assign drained = scheduler_empty & ~result_valid & ~miss_valid & distributor_idle & merge_idle;

  mlse_power_ctrl u_power_ctrl (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .test_mode      (test_mode),
    .mode_request   (mode_request),
    .mode_write     (mode_write),
    .settle_cycles  (settle_cycles),
    .reset_cycles   (reset_cycles),
    .timeout_cycles (timeout_cycles),
    .rail_good      (rail_good),
    .lane_ready     (back_ready),
    .drained        (drained),
    .vdd_sw_req     (vdd_sw_req),
    .isolate        (isolate),
    .lane_rst_n     (lane_rst_n),
    .lane_clock     (lane_clock),
    .lane_usable    (lane_usable),
    .lane_open      (lane_open),
    .mode_50g       (mode_50g),
    .upper_down     (upper_down),
    .sequence_busy  (sequence_busy),
    .map_open       (map_open),
    .error_event    (error_event),
    .rail_lost_event(rail_lost_event)
  );

  mlse_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_ready     (access_ready),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data),
    .mode_request     (mode_request),
    .mode_write       (mode_write),
    .settle_cycles    (settle_cycles),
    .reset_cycles     (reset_cycles),
    .timeout_cycles   (timeout_cycles),
    .slice_threshold  (slice_threshold),
    .profile_pattern  (profile_pattern),
    .profile_tolerance(profile_tolerance),
    .coef_default     (coef_default),
    .mode_50g         (mode_50g),
    .sequence_busy    (sequence_busy),
    .lane_ready       (back_ready),
    .rail_good        (rail_good),
    .vdd_sw_req       (vdd_sw_req),
    .error_event      (error_event),
    .rail_lost_event  (rail_lost_event),
    .reject_event     (reject_event),
    .miss_event       (miss_event),
    .lost_event       (lost_event),
    .drop_event       (drop_event),
    .burst_event      (burst_event),
    .lane_open        (lane_open),
    .coef_request     (lane_coef_request),
    .coef_write       (coef_write),
    .coef_onu         (coef_onu),
    .coef_half        (coef_half),
    .coef_wdata       (coef_wdata),
    .coef_ack         (back_coef_ack),
    .coef_rdata       (back_coef_data),
    .coef_upper       (coef_upper),
    .coef_active      (coef_active)
  );

  mlse_ahb_bridge u_ahb_bridge (
    .hclk             (hclk),
    .fabric_rst_n     (fabric_rst_n),
    .core_ready_n     (core_ready_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .clk              (clk),
    .core_rst_n       (control_rst_n),
    .fabric_core_rst_n(fabric_link_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_ready     (access_ready),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data)
  );

  // spine registers toward the lanes
  logic [7:0] spine_coef_request;
  logic [7:0] spine_read;
  logic [7:0] spine_read_first;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      spine_coef_request <= '0;
      spine_read <= '0;
      spine_read_first <= '0;
      lane_reset_n <= '0;
    end else begin
      spine_coef_request <= lane_coef_request;
      spine_read <= lane_read;
      spine_read_first <= lane_read_first;
      lane_reset_n <= lane_rst_n;
    end
  end

  // Coefficient defaults and access fields, one copy for each half of the
  // spine. The copies are held inverted, so that the registers' inverting
  // outputs drive the lane pins directly.
  logic [1:0][127:0] spine_default_n;
  logic [1:0]        spine_write_n;
  logic [1:0][7:0]   spine_onu_n;
  logic [1:0]        spine_half_n;
  logic [1:0][63:0]  spine_wdata_n;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      spine_default_n[h] <= ~coef_default;
      spine_write_n[h] <= ~coef_write;
      spine_onu_n[h] <= ~coef_onu;
      spine_half_n[h] <= ~coef_half;
      spine_wdata_n[h] <= ~coef_wdata;
    end
  end

  // lane clocks, enables registered beside the root gates
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_enable_next[i] = ~control_rst_n | lane_clock[i] | lane_active[i] | lane_read[i] | spine_read[i] | coef_active[i] | back_busy[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      lane_enable <= '1;
    end else begin
      lane_enable <= lane_enable_next;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_lane_clock
    mlse_clock_gate u_lane_gate (
      .clk      (clk),
      .enable   (lane_enable[i]),
      .scan_en  (scan_en),
      .gated_clk(lane_clk[i])
    );
  end

  // lanes, column c feeds lane c below the spine and lane c+4 above it
  mlse_lane u_lane_0 (
    .clk         (lane_clk[0]),
    .rst_n       (lane_reset_n[0]),
    .smp_valid   (column_valid[0]),
    .smp_data    (column_data[0]),
    .win_valid   (lane_command[0]),
    .win_len     (column_length[0]),
    .win_off     (column_offset[0]),
    .win_onu     (column_onu[0]),
    .coef_default(~spine_default_n[0]),
    .coef_req    (spine_coef_request[0]),
    .coef_write  (~spine_write_n[0]),
    .coef_onu    (~spine_onu_n[0]),
    .coef_half   (~spine_half_n[0]),
    .coef_wdata  (~spine_wdata_n[0]),
    .coef_ack    (lane_coef_ack[0]),
    .coef_rdata  (lane_coef_data[0]),
    .dec_rd      (spine_read[0]),
    .dec_first   (spine_read_first[0]),
    .dec_data    (lane_dec_data[0]),
    .dec_head    (lane_dec_head[0]),
    .stat_ready  (lane_ready[0]),
    .stat_done   (lane_done[0]),
    .stat_busy   (lane_busy[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (lane_scan_out[0])
  );

  mlse_lane u_lane_1 (
    .clk         (lane_clk[1]),
    .rst_n       (lane_reset_n[1]),
    .smp_valid   (column_valid[1]),
    .smp_data    (column_data[1]),
    .win_valid   (lane_command[1]),
    .win_len     (column_length[1]),
    .win_off     (column_offset[1]),
    .win_onu     (column_onu[1]),
    .coef_default(~spine_default_n[0]),
    .coef_req    (spine_coef_request[1]),
    .coef_write  (~spine_write_n[0]),
    .coef_onu    (~spine_onu_n[0]),
    .coef_half   (~spine_half_n[0]),
    .coef_wdata  (~spine_wdata_n[0]),
    .coef_ack    (lane_coef_ack[1]),
    .coef_rdata  (lane_coef_data[1]),
    .dec_rd      (spine_read[1]),
    .dec_first   (spine_read_first[1]),
    .dec_data    (lane_dec_data[1]),
    .dec_head    (lane_dec_head[1]),
    .stat_ready  (lane_ready[1]),
    .stat_done   (lane_done[1]),
    .stat_busy   (lane_busy[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (lane_scan_out[1])
  );

  mlse_lane u_lane_2 (
    .clk         (lane_clk[2]),
    .rst_n       (lane_reset_n[2]),
    .smp_valid   (column_valid[2]),
    .smp_data    (column_data[2]),
    .win_valid   (lane_command[2]),
    .win_len     (column_length[2]),
    .win_off     (column_offset[2]),
    .win_onu     (column_onu[2]),
    .coef_default(~spine_default_n[1]),
    .coef_req    (spine_coef_request[2]),
    .coef_write  (~spine_write_n[1]),
    .coef_onu    (~spine_onu_n[1]),
    .coef_half   (~spine_half_n[1]),
    .coef_wdata  (~spine_wdata_n[1]),
    .coef_ack    (lane_coef_ack[2]),
    .coef_rdata  (lane_coef_data[2]),
    .dec_rd      (spine_read[2]),
    .dec_first   (spine_read_first[2]),
    .dec_data    (lane_dec_data[2]),
    .dec_head    (lane_dec_head[2]),
    .stat_ready  (lane_ready[2]),
    .stat_done   (lane_done[2]),
    .stat_busy   (lane_busy[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (lane_scan_out[2])
  );

  mlse_lane u_lane_3 (
    .clk         (lane_clk[3]),
    .rst_n       (lane_reset_n[3]),
    .smp_valid   (column_valid[3]),
    .smp_data    (column_data[3]),
    .win_valid   (lane_command[3]),
    .win_len     (column_length[3]),
    .win_off     (column_offset[3]),
    .win_onu     (column_onu[3]),
    .coef_default(~spine_default_n[1]),
    .coef_req    (spine_coef_request[3]),
    .coef_write  (~spine_write_n[1]),
    .coef_onu    (~spine_onu_n[1]),
    .coef_half   (~spine_half_n[1]),
    .coef_wdata  (~spine_wdata_n[1]),
    .coef_ack    (lane_coef_ack[3]),
    .coef_rdata  (lane_coef_data[3]),
    .dec_rd      (spine_read[3]),
    .dec_first   (spine_read_first[3]),
    .dec_data    (lane_dec_data[3]),
    .dec_head    (lane_dec_head[3]),
    .stat_ready  (lane_ready[3]),
    .stat_done   (lane_done[3]),
    .stat_busy   (lane_busy[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (lane_scan_out[3])
  );

  mlse_lane u_lane_4 (
    .clk         (lane_clk[4]),
    .rst_n       (lane_reset_n[4]),
    .smp_valid   (column_valid[0]),
    .smp_data    (column_data[0]),
    .win_valid   (lane_command[4]),
    .win_len     (column_length[0]),
    .win_off     (column_offset[0]),
    .win_onu     (column_onu[0]),
    .coef_default(~spine_default_n[0]),
    .coef_req    (spine_coef_request[4]),
    .coef_write  (~spine_write_n[0]),
    .coef_onu    (~spine_onu_n[0]),
    .coef_half   (~spine_half_n[0]),
    .coef_wdata  (~spine_wdata_n[0]),
    .coef_ack    (lane_coef_ack[4]),
    .coef_rdata  (lane_coef_data[4]),
    .dec_rd      (spine_read[4]),
    .dec_first   (spine_read_first[4]),
    .dec_data    (lane_dec_data[4]),
    .dec_head    (lane_dec_head[4]),
    .stat_ready  (lane_ready[4]),
    .stat_done   (lane_done[4]),
    .stat_busy   (lane_busy[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (lane_scan_out[4])
  );

  mlse_lane u_lane_5 (
    .clk         (lane_clk[5]),
    .rst_n       (lane_reset_n[5]),
    .smp_valid   (column_valid[1]),
    .smp_data    (column_data[1]),
    .win_valid   (lane_command[5]),
    .win_len     (column_length[1]),
    .win_off     (column_offset[1]),
    .win_onu     (column_onu[1]),
    .coef_default(~spine_default_n[0]),
    .coef_req    (spine_coef_request[5]),
    .coef_write  (~spine_write_n[0]),
    .coef_onu    (~spine_onu_n[0]),
    .coef_half   (~spine_half_n[0]),
    .coef_wdata  (~spine_wdata_n[0]),
    .coef_ack    (lane_coef_ack[5]),
    .coef_rdata  (lane_coef_data[5]),
    .dec_rd      (spine_read[5]),
    .dec_first   (spine_read_first[5]),
    .dec_data    (lane_dec_data[5]),
    .dec_head    (lane_dec_head[5]),
    .stat_ready  (lane_ready[5]),
    .stat_done   (lane_done[5]),
    .stat_busy   (lane_busy[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (lane_scan_out[5])
  );

  mlse_lane u_lane_6 (
    .clk         (lane_clk[6]),
    .rst_n       (lane_reset_n[6]),
    .smp_valid   (column_valid[2]),
    .smp_data    (column_data[2]),
    .win_valid   (lane_command[6]),
    .win_len     (column_length[2]),
    .win_off     (column_offset[2]),
    .win_onu     (column_onu[2]),
    .coef_default(~spine_default_n[1]),
    .coef_req    (spine_coef_request[6]),
    .coef_write  (~spine_write_n[1]),
    .coef_onu    (~spine_onu_n[1]),
    .coef_half   (~spine_half_n[1]),
    .coef_wdata  (~spine_wdata_n[1]),
    .coef_ack    (lane_coef_ack[6]),
    .coef_rdata  (lane_coef_data[6]),
    .dec_rd      (spine_read[6]),
    .dec_first   (spine_read_first[6]),
    .dec_data    (lane_dec_data[6]),
    .dec_head    (lane_dec_head[6]),
    .stat_ready  (lane_ready[6]),
    .stat_done   (lane_done[6]),
    .stat_busy   (lane_busy[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (lane_scan_out[6])
  );

  mlse_lane u_lane_7 (
    .clk         (lane_clk[7]),
    .rst_n       (lane_reset_n[7]),
    .smp_valid   (column_valid[3]),
    .smp_data    (column_data[3]),
    .win_valid   (lane_command[7]),
    .win_len     (column_length[3]),
    .win_off     (column_offset[3]),
    .win_onu     (column_onu[3]),
    .coef_default(~spine_default_n[1]),
    .coef_req    (spine_coef_request[7]),
    .coef_write  (~spine_write_n[1]),
    .coef_onu    (~spine_onu_n[1]),
    .coef_half   (~spine_half_n[1]),
    .coef_wdata  (~spine_wdata_n[1]),
    .coef_ack    (lane_coef_ack[7]),
    .coef_rdata  (lane_coef_data[7]),
    .dec_rd      (spine_read[7]),
    .dec_first   (spine_read_first[7]),
    .dec_data    (lane_dec_data[7]),
    .dec_head    (lane_dec_head[7]),
    .stat_ready  (lane_ready[7]),
    .stat_done   (lane_done[7]),
    .stat_busy   (lane_busy[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (lane_scan_out[7])
  );

  // always-on lanes pass straight to the spine
  for (genvar i = 0; i < 4; i++) begin : g_lower
    assign out_coef_ack[i] = lane_coef_ack[i];
    assign out_coef_data[i] = lane_coef_data[i];
    assign out_dec_data[i] = lane_dec_data[i];
    assign out_dec_head[i] = lane_dec_head[i];
    assign out_ready[i] = lane_ready[i];
    assign out_done[i] = lane_done[i];
    assign out_busy[i] = lane_busy[i];
    assign out_scan[i] = lane_scan_out[i];
  end

  // Clamp enables, one register for each group of a switched lane's
  // outputs, beside the group's clamps. Like the controller's own they hold
  // their value through scan.
  logic [3:0][3:0] clamp_enable;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (test_mode) begin
        clamp_enable[i] <= clamp_enable[i];
      end else if (!spine_rst_n) begin
        clamp_enable[i] <= 4'hF;
      end else begin
        clamp_enable[i] <= {4{isolate[i]}};
      end
    end
  end

  // switched lanes pass clamps beside their pins
  for (genvar i = 4; i < 8; i++) begin : g_upper
    mlse_clamp #(
      .WIDTH(65)
    ) u_clamp_coef (
      .iso_en  (clamp_enable[i-4][0]),
      .data_in ({lane_coef_data[i], lane_coef_ack[i]}),
      .data_out({out_coef_data[i], out_coef_ack[i]})
    );

    mlse_clamp #(
      .WIDTH(32)
    ) u_clamp_low (
      .iso_en  (clamp_enable[i-4][1]),
      .data_in (lane_dec_data[i][31:0]),
      .data_out(out_dec_data[i][31:0])
    );

    mlse_clamp #(
      .WIDTH(33)
    ) u_clamp_high (
      .iso_en  (clamp_enable[i-4][2]),
      .data_in ({lane_dec_head[i], lane_dec_data[i][63:32]}),
      .data_out({out_dec_head[i], out_dec_data[i][63:32]})
    );

    mlse_clamp #(
      .WIDTH(5)
    ) u_clamp_status (
      .iso_en  (clamp_enable[i-4][3]),
      .data_in ({lane_scan_out[i], lane_busy[i], lane_done[i], lane_ready[i]}),
      .data_out({out_scan[i], out_busy[i], out_done[i], out_ready[i]})
    );
  end

  // return registers, status on the core clock and data on a gated one
  logic return_enable;
  logic return_clk;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      return_enable <= 1'b1;
    end else begin
      return_enable <= return_active | (|coef_active);
    end
  end

  mlse_clock_gate u_return_gate (
    .clk      (clk),
    .enable   (return_enable),
    .scan_en  (scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      back_coef_ack <= '0;
      back_ready <= '0;
      back_done <= '0;
      back_busy <= '0;
    end else begin
      back_coef_ack <= out_coef_ack;
      back_ready <= out_ready;
      back_done <= out_done;
      back_busy <= out_busy;
    end
  end

  // One data return register for each column. Only one lane of a column is
  // read at a time, so the register takes the lane below the spine or the
  // one above it, as the merge or the coefficient access selects.
  // the coefficient row select, copied beside each column; it stands still through an access
  logic [3:0] coef_row;

  always_ff @(posedge clk) begin
    coef_row <= {4{coef_upper}};
  end

  always_ff @(posedge return_clk) begin
    for (int c = 0; c < 4; c++) begin
      back_coef_data[c] <= coef_row[c] ? out_coef_data[c+4] : out_coef_data[c];
      back_dec_data[c] <= return_upper ? out_dec_data[c+4] : out_dec_data[c];
      back_dec_head[c] <= return_upper ? out_dec_head[c+4] : out_dec_head[c];
    end
  end

  // lane chains through the clamps, top chains stitched in the layout
  assign scan_out[15:0] = out_scan;
  assign scan_out[18:16] = '0;

endmodule
