module mlse_decision_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  allocate,
  input  logic [3:0]            allocate_count,
  output logic [4:0]            allocate_entry,
  input  logic [3:0]            write_low,
  input  logic [3:0]            write_high,
  input  logic [3:0][127:0]     decided,
  input  logic                  head,
  input  logic [3:0][4:0]       first_entry,
  input  logic [3:0][1:0]       stride,
  input  logic                  read,
  input  logic                  read_first,
  output logic [63:0]           data,
  output logic                  data_head,
  output logic                  occupied
);

  localparam int ENTRIES = mlse_pkg::DECISION_ENTRIES;
  localparam logic [1:0] STRIDE_128 = 2'd3;

  function automatic logic [4:0] ring_add(logic [4:0] entry, logic [3:0] distance);
    logic [5:0] sum;
    sum = 6'(entry) + 6'(distance);
    return (sum >= 6'(ENTRIES)) ? 5'(sum - 6'(ENTRIES)) : 5'(sum);
  endfunction

  // ring pointers
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        write_pointer <= ring_add(write_pointer, allocate_count);
      end
      if (read) begin
        read_pointer <= ring_add(read_pointer, 4'd1);
      end
      count <= count + (allocate ? 5'(allocate_count) : 5'd0) - (read ? 5'd1 : 5'd0);
    end
  end

  // the distributor keeps its own count and never overfills the ring
  always_ff @(posedge clk) begin
    if (rst_n && !clear && allocate) begin
      assert (6'(count) + 6'(allocate_count) <= 6'(ENTRIES) + 6'(read))
        else $error("window allocated %0d entries with %0d of %0d in use", allocate_count, count, ENTRIES);
    end
  end

  assign allocate_entry = write_pointer;
  assign occupied = count != 5'd0;

  // place each sub-window at bit r * stride of its window
  logic [3:0]            writing;
  logic [3:0][4:0]       target;
  logic [3:0][3:0]       quarter_mask;
  logic [3:0][63:0]      placed;

  for (genvar r = 0; r < 4; r++) begin : g_detector
    logic [3:0]  low_distance;
    logic [4:0]  low_target;
    logic [4:0]  high_target;
    logic [3:0]  low_mask;
    logic [63:0] low_data;

    always_comb begin
      case (stride[r])
        2'd0: begin
          low_distance = 4'd0;
          low_mask = 4'b0001 << r;
          low_data = {4{decided[r][15:0]}};
        end
        2'd1: begin
          low_distance = 4'(r / 2);
          low_mask = (r % 2 == 1) ? 4'b1100 : 4'b0011;
          low_data = {2{decided[r][31:0]}};
        end
        2'd2: begin
          low_distance = 4'(r);
          low_mask = 4'b1111;
          low_data = decided[r][63:0];
        end
        default: begin
          low_distance = 4'(2 * r);
          low_mask = 4'b1111;
          low_data = decided[r][63:0];
        end
      endcase
    end

    assign writing[r] = write_low[r] | (write_high[r] & (stride[r] == STRIDE_128));
    // both targets come from registers, so the write strobe only selects
    assign low_target = ring_add(first_entry[r], low_distance);
    assign high_target = ring_add(first_entry[r], 4'(2 * r + 1));
    assign target[r] = write_low[r] ? low_target : high_target;
    assign quarter_mask[r] = write_low[r] ? low_mask : 4'b1111;
    assign placed[r] = write_low[r] ? low_data : decided[r][127:64];
  end

  // entries in quarters of 16 bits, each quarter on its own clock gate; a
  // quarter that is enabled with no detector selected is cleared
  logic [ENTRIES-1:0][63:0] entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic clear_entry;

    assign clear_entry = clear | (read & (read_pointer == 5'(e)));

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic [3:0]  select;
      logic [15:0] value;
      logic        quarter_clk;
      logic [15:0] bits;

      always_comb begin
        value = '0;
        for (int r = 0; r < 4; r++) begin
          select[r] = writing[r] & (target[r] == 5'(e)) & quarter_mask[r][q];
          if (select[r]) begin
            value = value | placed[r][16 * q +: 16];
          end
        end
      end

      mlse_clock_gate u_gate (
        .clk       (clk),
        .enable    ((|select) | clear_entry | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        bits <= value;
      end

      assign entry[e][16 * q +: 16] = bits;
    end
  end

  // head bit of each window beside its first entry
  logic [ENTRIES-1:0] head_bit;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_bit <= '0;
    end else begin
      if (read) begin
        head_bit[read_pointer] <= 1'b0;
      end
      if (write_low[0]) begin
        head_bit[first_entry[0]] <= head;
      end
    end
  end

  // read port, registered at the lane edge
  logic read_clk;

  mlse_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    data <= entry[read_pointer];
    data_head <= read_first & head_bit[read_pointer];
  end

endmodule
