module mlse_coef_store #(
  parameter int TAPS = mlse_pkg::TAPS,
  parameter int SETS = mlse_pkg::SETS,
  parameter int SET_BITS = $clog2(SETS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [127:0]                default_row,
  input  logic                  command,
  input  logic [7:0]                  command_onu,
  input  logic [SETS-1:0]             set_release_now,
  input  logic [SETS-1:0]             set_release_next,
  output logic [SET_BITS-1:0]         command_set,
  input  logic                  result,
  input  logic [SET_BITS-1:0]         result_set,
  input  logic [TAPS-1:0][11:0]       result_tap,
  input  logic [3:0][8:0]             result_level,
  output logic [SETS-1:0][TAPS-1:0][11:0] set_tap,
  output logic [SETS-1:0][5:0]        set_gain,
  output logic [SETS-1:0][3:0][8:0]   set_level,
  input  logic                  access_request,
  input  logic                  access_write,
  input  logic [7:0]                  access_onu,
  input  logic                  access_half,
  input  logic [63:0]                 access_data,
  output logic                        access_done,
  output logic [63:0]                 access_read_data,
  output logic                        ready,
  output logic                        filling,
  output logic                        access_busy
);

  localparam logic [1:0] FROM_DEFAULT = 2'd0;
  localparam logic [1:0] FROM_SET = 2'd1;
  localparam logic [1:0] FROM_ACCESS = 2'd2;

  // Live sets. A set holds its ONU (valid) until the end of its write-back
  // cycle, and owes a write-back (pending) from its command until that cycle
  // is chosen.
  logic [SETS-1:0]              set_valid;
  logic [SETS-1:0]              set_pending;
  logic [SETS-1:0]              set_writing;
  logic [SETS-1:0][7:0]         set_onu;
  logic [SETS-1:0][6:0][11:0]   set_row_tap;
  logic [SETS-1:0][5:0]         row_gain;
  logic [SETS-1:0][3:0][8:0]    row_level;

  // set choice: the set that holds the ONU, else the lowest empty one
  logic [SETS-1:0] holds;
  logic [SETS-1:0] empty;
  logic            take;

  always_comb begin
    for (int k = 0; k < SETS; k++) begin
      holds[k] = set_valid[k] & (set_onu[k] == command_onu);
      empty[k] = ~set_valid[k] | ~set_pending[k] | set_release_now[k];
    end
    take = ~|holds;
    command_set = '0;
    for (int k = SETS - 1; k >= 0; k--) begin
      if (take ? empty[k] : holds[k]) begin
        command_set = SET_BITS'(k);
      end
    end
  end

  // sram schedule, decided one cycle ahead
  logic                      fill_done;
  logic [7:0]                fill_row;
  logic                      swap_read;
  logic [7:0]                swap_onu;
  logic [SET_BITS-1:0]       swap_set;
  logic [1:0]                capture_pipe;
  logic [SET_BITS-1:0]       capture_set;
  logic                      access_pending;
  logic                      access_write_q;
  logic [7:0]                access_onu_q;
  logic                      access_half_q;
  logic [63:0]               access_data_q;
  logic [1:0]                access_pipe;
  logic [1:0]                sram_select;
  logic                      sram_write;
  logic [7:0]                sram_address;
  logic [1:0]                sram_source;
  logic [SET_BITS-1:0]       sram_set;
  logic [SETS-1:0]           write_due;
  logic [SETS-1:0]           write_chosen;
  logic [SET_BITS-1:0]       write_set;
  logic                      writeback;
  logic                      access_issue;

  // A released set is written back in the cycle after its release, or in
  // the release cycle itself when the swap read of a new row takes the cycle
  // after. A set that its next window takes again is not written back.
  always_comb begin
    for (int k = 0; k < SETS; k++) begin
      write_due[k] = set_pending[k] & ~(command & holds[k])
                   & (set_release_now[k] | (command & take & set_release_next[k]));
    end
    write_chosen = '0;
    write_set = '0;
    for (int k = SETS - 1; k >= 0; k--) begin
      if (write_due[k]) begin
        write_chosen = SETS'(1) << k;
        write_set = SET_BITS'(k);
      end
    end
  end

  assign writeback = (|write_due) & ~filling & ~swap_read;
  assign access_issue = access_pending & ~filling & ~writeback & ~swap_read;

  // the distributor's schedule gives every new ONU an empty set and every
  // write-back its cycle
  always_ff @(posedge clk) begin
    if (rst_n && !filling) begin
      assert (!(command & take) || (|empty))
        else $error("window of onu %0d finds no empty coefficient set", command_onu);
      assert ((write_due & ~(writeback ? write_chosen : '0)) == '0)
        else $error("coefficient set written back later than the cycle after its release");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b1;
      fill_done <= 1'b0;
      ready <= 1'b0;
      fill_row <= '0;
      swap_read <= 1'b0;
      capture_pipe <= '0;
      sram_select <= '0;
      sram_write <= 1'b0;
    end else begin
      fill_done <= filling & (fill_row == 8'd255);
      if (fill_done) begin
        ready <= 1'b1;
      end
      swap_read <= command & take;
      capture_pipe <= {capture_pipe[0], swap_read};
      sram_select <= '0;
      sram_write <= 1'b0;
      if (filling) begin
        sram_select <= 2'b11;
        sram_write <= 1'b1;
        fill_row <= fill_row + 8'd1;
        if (fill_row == 8'd255) begin
          filling <= 1'b0;
        end
      end else if (swap_read) begin
        sram_select <= 2'b11;
      end else if (writeback) begin
        sram_select <= 2'b11;
        sram_write <= 1'b1;
      end else if (access_issue) begin
        sram_select <= access_half_q ? 2'b10 : 2'b01;
        sram_write <= access_write_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      swap_onu <= command_onu;
      swap_set <= command_set;
    end
    if (swap_read) begin
      capture_set <= swap_set;
    end
    if (filling) begin
      sram_address <= fill_row;
      sram_source <= FROM_DEFAULT;
    end else if (swap_read) begin
      sram_address <= swap_onu;
    end else if (writeback) begin
      sram_address <= set_onu[write_set];
      sram_source <= FROM_SET;
      sram_set <= write_set;
    end else if (access_issue) begin
      sram_address <= access_onu_q;
      sram_source <= FROM_ACCESS;
    end
  end

  // the two srams, a for row bits 63:0 and b for 127:64
  logic [1:0][63:0] sram_write_data;
  logic [1:0][63:0] sram_read_data;
  logic [127:0]     stored_row;

  always_comb begin
    stored_row = '0;
    for (int k = 0; k < SETS; k++) begin
      if (sram_set == SET_BITS'(k)) begin
        for (int i = 0; i < 7; i++) begin
          stored_row[12 * i +: 12] = set_row_tap[k][i];
        end
        stored_row[89:84] = row_gain[k];
        for (int j = 0; j < 4; j++) begin
          stored_row[90 + 9 * j +: 9] = row_level[k][j];
        end
      end
    end
    case (sram_source)
      FROM_SET: begin
        sram_write_data = stored_row;
      end
      FROM_ACCESS: begin
        sram_write_data = {access_data_q, access_data_q};
      end
      default: begin
        sram_write_data = default_row;
      end
    endcase
  end

  for (genvar h = 0; h < 2; h++) begin : g_sram
    mlse_sram u_sram (
      .clk        (clk),
      .select     (sram_select[h]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data[h]),
      .read_data  (sram_read_data[h])
    );
  end

  // set registers; loaded rows arrive the cycle after the read, and the
  // window result replaces only the adapted fields
  logic [127:0] loaded_row;

  assign loaded_row = sram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_pending <= '0;
      set_writing <= '0;
    end else begin
      for (int k = 0; k < SETS; k++) begin
        logic taken;
        taken = command & (command_set == SET_BITS'(k));
        set_writing[k] <= writeback & write_chosen[k] & ~taken;
        if (taken) begin
          set_valid[k] <= 1'b1;
          set_pending[k] <= 1'b1;
        end else begin
          if (set_writing[k]) begin
            set_valid[k] <= 1'b0;
          end
          if (writeback & write_chosen[k]) begin
            set_pending[k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      set_onu[command_set] <= command_onu;
    end
  end

  for (genvar k = 0; k < SETS; k++) begin : g_set
    logic row_clk;
    logic adapted_clk;
    logic capture;
    logic update;

    assign capture = capture_pipe[1] & (capture_set == SET_BITS'(k));
    assign update = result & (result_set == SET_BITS'(k));

    mlse_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (capture | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    mlse_clock_gate u_adapted_gate (
      .clk       (clk),
      .enable    (capture | update | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (adapted_clk)
    );

    logic [TAPS-1:0][11:0] tap;
    logic [5:0]            gain;
    logic [3:0][8:0]       level;

    always_ff @(posedge row_clk) begin
      gain <= loaded_row[89:84];
    end

    always_ff @(posedge adapted_clk) begin
      for (int i = 0; i < TAPS; i++) begin
        tap[i] <= capture ? loaded_row[12 * i +: 12] : result_tap[i];
      end
      for (int j = 0; j < 4; j++) begin
        level[j] <= capture ? loaded_row[90 + 9 * j +: 9] : result_level[j];
      end
    end

    // taps beyond the equalizer length are only carried through the store
    if (TAPS < 7) begin : g_spare
      logic [6-TAPS:0][11:0] spare;

      always_ff @(posedge row_clk) begin
        spare <= loaded_row[12 * TAPS +: 12 * (7 - TAPS)];
      end

      assign set_row_tap[k][6:TAPS] = spare;
    end

    assign set_row_tap[k][TAPS-1:0] = tap;
    assign row_gain[k] = gain;
    assign row_level[k] = level;
    assign set_tap[k] = tap;
    assign set_gain[k] = gain;
    assign set_level[k] = level;
  end

  // indirect access in any sram cycle that the swap and the fill leave free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_pipe <= '0;
      access_done <= 1'b0;
    end else begin
      if (access_request & ready & ~access_busy) begin
        access_pending <= 1'b1;
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
      access_pipe <= {access_pipe[0], access_issue};
      access_done <= access_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (access_request & ready & ~access_busy) begin
      access_write_q <= access_write;
      access_onu_q <= access_onu;
      access_half_q <= access_half;
      access_data_q <= access_data;
    end
    if (access_pipe[1] & ~access_write_q) begin
      access_read_data <= sram_read_data[access_half_q];
    end
  end

  assign access_busy = access_pending | (|access_pipe) | access_done;

endmodule
