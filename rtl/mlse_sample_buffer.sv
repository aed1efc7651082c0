module mlse_sample_buffer #(
  parameter int TAPS = mlse_pkg::TAPS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [mlse_pkg::SLOTS-1:0] write_enable,
  input  logic [287:0]              word,
  input  logic [3:0]                port_load,
  input  logic [3:0][4:0]           port_load_slot,
  input  logic [3:0][5:0]           port_load_offset,
  input  logic [3:0]                port_advance,
  output logic [3:0][TAPS:0][5:0]   sample,
  output logic [3:0][4:0]           read_slot
);

  localparam int SLOTS = mlse_pkg::SLOTS;
  localparam int BANKS = 8;
  localparam int ROWS = 6;

  // word slots, each on its own clock gate
  logic [SLOTS-1:0][287:0] slot;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic         slot_clk;
    logic [287:0] data;

    mlse_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable[k] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= word;
    end

    assign slot[k] = data;
  end

  // read ports: eight banks by sample index mod 8, so a port reads eight
  // consecutive samples as one row or two neighbouring rows
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [4:0]               position_slot;
    logic [5:0]               position_offset;
    logic [4:0]               slot_next;
    logic [5:0]               offset_next;
    logic [2:0]               bank_offset;
    logic [BANKS-1:0][5:0]    bank_sample;

    always_comb begin
      logic [4:0] following;
      following = (position_slot == 5'(SLOTS - 1)) ? 5'd0 : position_slot + 5'd1;
      slot_next = position_slot;
      offset_next = position_offset;
      if (!rst_n) begin
        slot_next = '0;
        offset_next = '0;
      end else if (port_load[p]) begin
        slot_next = port_load_slot[p];
        offset_next = port_load_offset[p];
      end else if (port_advance[p]) begin
        if (position_offset >= 6'd46) begin
          slot_next = following;
          offset_next = position_offset - 6'd46;
        end else begin
          offset_next = position_offset + 6'd2;
        end
      end
    end

    always_ff @(posedge clk) begin
      position_slot <= slot_next;
      position_offset <= offset_next;
    end

    assign read_slot[p] = slot_next;

    // one-hot selects are registered from the next position, one slot select
    // a row, so the read starts at flops instead of a decoder with 288 loads;
    // row 0 lies in the next slot only when the read wraps from row 5 to row 0
    logic [ROWS-1:0][SLOTS-1:0] slot_select;
    logic [BANKS-1:0][ROWS-1:0] row_select;

    always_ff @(posedge clk) begin
      logic [4:0] following_next;
      logic [2:0] row_next;
      logic [2:0] bank_next;
      following_next = (slot_next == 5'(SLOTS - 1)) ? 5'd0 : slot_next + 5'd1;
      row_next = offset_next[5:3];
      bank_next = offset_next[2:0];
      for (int q = 0; q < ROWS; q++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (q == 0 && row_next == 3'(ROWS - 1)) begin
            slot_select[q][s] <= following_next == 5'(s);
          end else begin
            slot_select[q][s] <= slot_next == 5'(s);
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int q = 0; q < ROWS; q++) begin
          if (3'(b) < bank_next) begin
            row_select[b][q] <= (row_next == 3'(ROWS - 1)) ? (q == 0) : (3'(q) == row_next + 3'd1);
          end else begin
            row_select[b][q] <= 3'(q) == row_next;
          end
        end
      end
    end

    assign bank_offset = position_offset[2:0];

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        bank_sample[b] = '0;
        for (int q = 0; q < ROWS; q++) begin
          logic [5:0] in_row;
          in_row = '0;
          for (int s = 0; s < SLOTS; s++) begin
            in_row = in_row | ({6{slot_select[q][s]}} & slot[s][(q * BANKS + b) * 6 +: 6]);
          end
          bank_sample[b] = bank_sample[b] | ({6{row_select[b][q]}} & in_row);
        end
      end
    end

    always_comb begin
      for (int k = 0; k <= TAPS; k++) begin
        sample[p][k] = bank_sample[bank_offset + 3'(k)];
      end
    end
  end

endmodule
