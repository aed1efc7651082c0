module mlse_ahb_bridge (
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        core_ready_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        fabric_core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    FAULT,
    FAULT_END,
    DONE
  } state_t;

  // fabric side
  state_t      state;
  state_t      state_next;
  logic        request;
  logic        answer_seen;
  logic        start;
  logic        start_fault;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic [31:0] answer_data;
  logic        answer_error;

  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready & ((state == IDLE) | (state == DONE) | (state == FAULT_END));

  // The core side leaves the fabric reset a few cycles after this side. A
  // transfer waits in DATA, with HREADYOUT low, until the link is up.
  logic link_up;

  mlse_sync u_link_sync (
    .clk  (hclk),
    .rst_n(fabric_rst_n),
    .d    (fabric_core_rst_n),
    .q    (link_up)
  );
  assign start_fault = ~core_ready_n | (ahb_hsize != 3'b010);

  // The synchronizer releases this side at the second hclk edge after
  // hresetn rises, the first edge at which a master reset by the same
  // hresetn can present a transfer. An address phase is therefore taken in
  // reset too; one that is still in DATA while the reset holds was sampled
  // before the release and is answered with an error.
  logic fabric_held;

  always_ff @(posedge hclk) begin
    fabric_held <= ~fabric_rst_n;
  end

  always_comb begin
    state_next = state;
    if (!fabric_rst_n) begin
      if (state == DATA && fabric_held) begin
        state_next = FAULT;
      end else if (state == FAULT) begin
        state_next = FAULT_END;
      end else begin
        state_next = IDLE;
      end
    end else begin
      case (state)
        DATA: begin
          if (!core_ready_n) begin
            state_next = FAULT;
          end else if (link_up) begin
            state_next = WAIT;
          end
        end
        WAIT: begin
          if (!core_ready_n) begin
            state_next = FAULT;
          end else if (answer_seen == request) begin
            state_next = answer_error ? FAULT : DONE;
          end
        end
        FAULT: begin
          state_next = FAULT_END;
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
    if (start) begin
      state_next = start_fault ? FAULT : DATA;
    end
  end

  // HREADYOUT is low only in the data phase of a transfer of this slave
  always_ff @(posedge hclk) begin
    state <= state_next;
    ahb_hreadyout <= (state_next == IDLE) | (state_next == DONE) | (state_next == FAULT_END);
    ahb_hresp <= (state_next == FAULT) | (state_next == FAULT_END);
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      held_address <= ahb_haddr;
      held_write <= ahb_hwrite;
    end
    if (state == DATA) begin
      held_data <= ahb_hwdata;
    end
    if (state == WAIT && state_next == DONE) begin
      ahb_hrdata <= answer_data;
    end else if (state_next != DONE) begin
      ahb_hrdata <= '0;
    end
  end

  // request toggles once the write data is held, the answer comes back the same way
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (state == DATA && core_ready_n && link_up) begin
      request <= ~request;
    end
  end

  logic answer;

  mlse_sync u_answer_sync (
    .clk  (hclk),
    .rst_n(fabric_rst_n),
    .d    (answer),
    .q    (answer_seen)
  );

  // core side
  logic core_link_rst_n;
  logic request_seen;
  logic taken;
  logic busy;
  logic [31:0] core_data;
  logic        core_error;

  assign core_link_rst_n = core_rst_n & fabric_core_rst_n;

  // A core reset can pass between two hclk edges, so the toggle may not move
  // while the core side is in reset. The core side takes the toggle that it
  // sees as answered instead, and its synchronizer runs on through the
  // reset, so that no request from before a reset is performed after it.
  mlse_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_seen)
  );

  assign access_valid = core_link_rst_n & (request_seen != taken) & ~busy & access_ready;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_data = held_data;

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      taken <= request_seen;
      busy <= 1'b0;
      answer <= request_seen;
    end else begin
      if (access_valid) begin
        taken <= request_seen;
        busy <= 1'b1;
      end else if (busy && access_done) begin
        busy <= 1'b0;
        answer <= taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && access_done) begin
      core_data <= access_read_data;
      core_error <= access_error;
    end
  end

  assign answer_data = core_data;
  assign answer_error = core_error;

endmodule
