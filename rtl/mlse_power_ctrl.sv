module mlse_power_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        mode_request,
  input  logic        mode_write,
  input  logic [15:0] settle_cycles,
  input  logic [7:0]  reset_cycles,
  input  logic [19:0] timeout_cycles,

  input  logic        rail_good,
  input  logic [7:0]  lane_ready,
  input  logic        drained,

  output logic        vdd_sw_req,
  output logic [3:0]  isolate,
  output logic [7:0]  lane_rst_n,
  output logic [7:0]  lane_clock,
  output logic [7:0]  lane_usable,
  output logic [7:0]  lane_open,
  output logic        mode_50g,
  output logic        upper_down,
  output logic        sequence_busy,
  output logic        map_open,
  output logic        error_event,
  output logic        rail_lost_event
);

  typedef enum logic [3:0] {
    START_RESET,
    START_FILL,
    STEADY,
    DRAIN,
    UP_POWER,
    UP_SETTLE,
    UP_RESET,
    UP_RELEASE,
    UP_FILL,
    DOWN
  } state_t;

  // inputs from across the block, registered beside the sequence
  logic        rail_up;
  logic [7:0]  ready;
  logic        quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rail_up <= 1'b0;
      ready <= '0;
      quiet <= 1'b0;
    end else begin
      rail_up <= rail_good;
      ready <= lane_ready;
      quiet <= drained;
    end
  end

  state_t      state;
  state_t      state_next;
  logic        request_pending;
  logic        request_live;
  logic        upper_in_use;
  logic        mode_now;
  logic        request_now;
  logic [3:0]  isolate_now;
  logic [7:0]  lane_reset_now;
  logic [7:0]  lane_clock_now;
  logic        lower_started;
  logic [19:0] wait_count;
  logic [15:0] step_count;
  logic [7:0]  reset_length;
  logic        wait_expired;
  logic        rail_lost;
  logic        abort;
  logic        entering;

  assign reset_length = (reset_cycles < 8'd4) ? 8'd4 : reset_cycles;
  assign wait_expired = wait_count >= timeout_cycles;
  assign request_live = request_pending & ((mode_request != mode_now) | (mode_request & ~upper_in_use));
  assign rail_lost = upper_in_use & ~rail_up & (state == STEADY || state == DRAIN);

  // sequence steps
  always_comb begin
    state_next = state;
    abort = 1'b0;
    case (state)
      START_RESET: begin
        if (step_count >= 16'(reset_length)) begin
          state_next = START_FILL;
        end
      end
      START_FILL: begin
        if (&ready[3:0]) begin
          state_next = STEADY;
        end else if (wait_expired) begin
          state_next = STEADY;
          abort = 1'b1;
        end
      end
      STEADY: begin
        if (request_live && !rail_lost) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        // an entry taken as the map closed reaches the drained flag within
        // four cycles
        if (quiet && !rail_lost && step_count >= 16'd4) begin
          state_next = mode_request ? UP_POWER : DOWN;
        end
      end
      UP_POWER: begin
        if (rail_up) begin
          state_next = UP_SETTLE;
        end else if (wait_expired) begin
          abort = 1'b1;
        end
      end
      UP_SETTLE: begin
        if (step_count >= settle_cycles) begin
          state_next = UP_RESET;
        end else if (wait_expired) begin
          abort = 1'b1;
        end
      end
      UP_RESET: begin
        if (!rail_up) begin
          abort = 1'b1;
        end else if (step_count >= 16'(reset_length)) begin
          state_next = UP_RELEASE;
        end
      end
      UP_RELEASE: begin
        if (!rail_up) begin
          abort = 1'b1;
        end else begin
          state_next = UP_FILL;
        end
      end
      UP_FILL: begin
        if (!rail_up || (wait_expired && !(&ready[7:4]))) begin
          abort = 1'b1;
        end else if (&ready[7:4]) begin
          state_next = STEADY;
        end
      end
      default: begin
        state_next = STEADY;
      end
    endcase
    if (abort) begin
      state_next = (state == START_FILL) ? STEADY : DOWN;
    end
  end

  assign entering = state_next != state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START_RESET;
      wait_count <= '0;
      step_count <= '0;
    end else begin
      state <= state_next;
      if (entering) begin
        wait_count <= '0;
        step_count <= '0;
      end else begin
        if (!wait_expired) begin
          wait_count <= wait_count + 20'd1;
        end
        if (state == UP_SETTLE && !rail_up) begin
          step_count <= '0;
        end else if (step_count != 16'hFFFF) begin
          step_count <= step_count + 16'd1;
        end
      end
    end
  end

  // requests wait for the sequence in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (mode_write) begin
      request_pending <= 1'b1;
    end else if (state == STEADY && (state_next == DRAIN || !request_live)) begin
      request_pending <= 1'b0;
    end
  end

  // port mode and lane control, as the sequence sees them
  logic going_down;

  assign going_down = (state == DOWN) | (abort & (state != START_FILL)) | rail_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_now <= 1'b0;
      upper_in_use <= 1'b0;
      lower_started <= 1'b0;
      lane_reset_now <= '0;
      lane_clock_now <= 8'h0F;
      request_now <= 1'b0;
      isolate_now <= 4'hF;
    end else begin
      if (state == START_RESET && state_next == START_FILL) begin
        lane_reset_now[3:0] <= 4'hF;
        lower_started <= 1'b1;
      end
      if (state == START_FILL && state_next == STEADY) begin
        lane_clock_now[3:0] <= 4'h0;
      end
      if (state == UP_SETTLE && state_next == UP_RESET) begin
        lane_clock_now[7:4] <= 4'hF;
      end
      if (state == UP_RELEASE && state_next == UP_FILL) begin
        lane_reset_now[7:4] <= 4'hF;
      end
      if (state == UP_FILL && state_next == STEADY) begin
        lane_clock_now[7:4] <= 4'h0;
        mode_now <= 1'b1;
        upper_in_use <= 1'b1;
      end
      if (state == DRAIN && state_next == UP_POWER) begin
        request_now <= 1'b1;
      end
      if (state == UP_RESET && state_next == UP_RELEASE) begin
        isolate_now <= 4'h0;
      end
      if (going_down) begin
        lane_reset_now[7:4] <= 4'h0;
        lane_clock_now[7:4] <= 4'h0;
        upper_in_use <= 1'b0;
        request_now <= 1'b0;
        isolate_now <= 4'hF;
        if (!rail_lost) begin
          mode_now <= 1'b0;
        end
      end
    end
  end

  // Outputs, each from a register of its own a cycle after the sequence, so
  // that they can sit beside their loads across the block. All of them move
  // together, so the order of the steps is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_50g <= 1'b0;
      lane_rst_n <= '0;
      lane_clock <= 8'h0F;
      lane_usable <= '0;
      lane_open <= '0;
      upper_down <= 1'b1;
      sequence_busy <= 1'b1;
      map_open <= 1'b0;
      error_event <= 1'b0;
      rail_lost_event <= 1'b0;
    end else begin
      mode_50g <= mode_now;
      lane_rst_n <= lane_reset_now;
      lane_clock <= lane_clock_now;
      for (int i = 0; i < 4; i++) begin
        lane_usable[i] <= lower_started & lane_reset_now[i] & ready[i];
        lane_usable[i+4] <= upper_in_use & ready[i+4];
        lane_open[i] <= lane_reset_now[i];
        lane_open[i+4] <= lane_reset_now[i+4] & ~isolate_now[i];
      end
      upper_down <= ~upper_in_use;
      sequence_busy <= state != STEADY;
      map_open <= (state == STEADY) & ~request_live;
      error_event <= abort;
      rail_lost_event <= rail_lost;
    end
  end

  // rail request and clamps hold their value through scan
  always_ff @(posedge clk) begin
    if (test_mode) begin
      vdd_sw_req <= vdd_sw_req;
      isolate <= isolate;
    end else if (!rst_n) begin
      vdd_sw_req <= 1'b0;
      isolate <= 4'hF;
    end else begin
      vdd_sw_req <= request_now;
      isolate <= isolate_now;
    end
  end

endmodule
