`include "tb/mlse_top_dut.svh"

module mlse_top_tb;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  logic clk;
  logic hclk;
  real period_ns;
  string test;
  int seed;
  mlse_env env;

  localparam int DENSE_LENGTH = 8 * WINDOW + 1;
  localparam int WORKLOAD_BURSTS = 48;
  localparam int RATE25_BURSTS = 8;
  localparam int CAPACITY_SHORT = 48;
  localparam int CAPACITY_RECORDS = 36;
  localparam int HELD_LANE = 5;
  localparam int HELD_ONU = 160;
  localparam int HELD_SHORT = 30;
  localparam int HELD_OFFSET = 16;
  localparam int SATURATION_BURSTS = 12;
  localparam int SATURATION_LENGTH = 1025;
  localparam int CLEAN_BURSTS = 18;
  localparam int NOISY_BURSTS = 24;
  localparam int THRESHOLD_BURSTS = 48;
  localparam real NOISY_LEVEL = 5.0;
  localparam int SHORT_LOST = 24;
  localparam int MARK_ONU = 61;
  localparam int TIE_ONU = 230;
  localparam int TIE_LENGTH = 64;
  localparam int TIE_OFFSET = 29;
  localparam int TIE_SYMBOL = 55;
  localparam int CUT_ONU = 99;
  localparam int CUT_LENGTH = 488;
  localparam int CUT_BURSTS = 16;
  localparam int CUT_TRIES = 4;
  localparam int CUT_LEAD = 6600;
  localparam int CUT_STEP = 300;
  localparam int RESET_TRIES = 10;

  mlse_top_if bus (
    .clk (clk),
    .hclk(hclk)
  );

  `MLSE_TOP_INSTANCE(dut, bus, bus)

  // clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9645;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // fabric clock starts at an odd phase of the core clock, 400 MHz unless asked slower
  initial begin
    real period;
    hclk = 0;
    if ($value$plusargs("hclk_period_ns=%f", period))
      bus.hclk_period_ns = period;
    #0.377;
    forever #(bus.hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // The design's assertions are held off until the first core reset has acted, because a random
  // start leaves the lanes' reset registers unknown for a few cycles.
  initial begin
    $assertoff;
    @(posedge bus.rst_n);
    repeat (4) @(posedge clk);
    $asserton;
  end

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = $test$plusargs("test=crossing") ? 40000 : 20000;
    #(real'(limit) * 0.9645);
    $display("CHECK FAIL watchdog: run %s still going after %0d cycles", test, limit);
    $display("BENCH FAIL");
    $finish;
  end

  // runs

  // The densest legal 50G map: payloads of 512k + 1 symbols at the minimum gap, ONUs in turn.
  // Each payload and gap is one symbol longer than a whole number of words, so the payload
  // start walks through the offsets of a word.
  task automatic run_workload();
    int lengths[$];
    int onus[$];
    int at;
    bit [63:0] data;
    int waits;
    env.reset_port();
    env.configure();
    env.enter50();
    env.new_frame(4700);
    repeat (WORKLOAD_BURSTS)
      lengths.push_back(DENSE_LENGTH);
    onus = '{3, 7, 131};
    at = env.pack(env.first_start(), lengths, onus);
    env.wait_drained(at / 48 + 800);
    env.check_plans();
    for (int lane = 0; lane < 8; lane += 3)
      for (int half = 0; half < 2; half++)
        env.coef_read(lane, 3, half, data, 0, waits);
    env.check_quiet();
    $display("FIGURE decided_bits_per_cycle %0.3f", env.model.figure(1));
    if (env.model.figure(1) < 48.0)
      env.fail("fewer than 48 decided bits a cycle on the densest legal 50G map");
  endtask

  // the densest legal 25G map
  task automatic run_rate25();
    int lengths[$];
    int onus[$];
    int at;
    env.reset_port();
    env.configure();
    env.new_frame(1000);
    repeat (RATE25_BURSTS)
      lengths.push_back(DENSE_LENGTH);
    onus = '{5, 133};
    at = env.pack(env.first_start(), lengths, onus);
    env.wait_drained(at / 24 + 800);
    env.check_plans();
    env.check_quiet();
    $display("FIGURE decided_bits_per_cycle_25g %0.3f", env.model.figure(0));
    if (env.model.figure(0) < 24.0)
      env.fail("fewer than 24 decided bits a cycle on the densest legal 25G map");

    // a legal 25G map that mixes short and long payloads
    env.map_phase("tests/cases/map25_s1_295.map");
  endtask

  // port up in 50G with frames of noise and no map entries
  task automatic run_idle();
    env.reset_port();
    env.configure();
    env.enter50();
    for (int frame = 0; frame < 4; frame++) begin
      env.new_frame(500);
      env.cycles(500);
    end
    env.check_quiet();
  endtask

  // 25G traffic, 50G entry with traffic after it, and back with traffic in flight
  task automatic run_modes();
    bit [31:0] status;
    bit [63:0] data;
    int waits;
    int at;
    env.reset_port();
    env.configure();
    env.new_frame(3000);
    at = env.pack(env.first_start(), '{1500, 700, 2049}, '{21, 22});
    env.wait_drained(at / 24 + 600);

    // entry to 50G, with an access to lane 5 while it starts
    env.ahb.write(REG_CTRL, 1);
    env.coef_read(5, 1, 0, data, 1, waits);
    if (waits > 24)
      env.fail($sformatf("lane 5 error took %0d wait states", waits));
    env.wait_mode(1, 200, status);
    if (!status[ST_MODE] || status[15:8] != 8'hFF)
      env.fail($sformatf("50G entry did not complete, STATUS 0x%08h", status));
    env.rate50 = 1;
    env.new_frame(3000);
    at = env.pack(env.first_start(), '{4096, 1025, 4096}, '{21, 23, 22});

    // back to 25G while the last bursts are still in flight
    env.wait_symbol(at - 4096 - 128);
    env.ahb.write(REG_CTRL, 0);
    fork
      begin
        env.wait_mode(0, 300, status);
        if (status[ST_MODE] || status[15:8] != 8'h0F)
          env.fail($sformatf("25G entry did not complete, STATUS 0x%08h", status));
      end
      begin
        while (bus.seen_vdd_sw_req) begin
          @(posedge clk);
          if (bus.mac_bwm_ready)
            env.fail("map open during the mode change");
        end
      end
    join
    env.rate50 = 0;
    env.wait_drained(2000);
    env.new_frame(2000);
    at = env.pack(env.first_start(), '{513, 1000}, '{24, 21});
    env.wait_drained(at / 24 + 600);
    env.check_plans();
    env.check_quiet();
  endtask

  // each port reset alone in mid-traffic, with an access in the first cycle after it
  task automatic run_resets();
    bit [31:0] value;
    int at;
    plan_c plan;
    env.reset_port();
    env.configure();
    env.enter50();
    env.new_frame(2000);
    at = env.pack(env.first_start(), '{4096, 2000}, '{31, 32});
    env.wait_symbol(env.first_start() + 2000);

    // core reset: a map entry and a register read wait in the first cycle after it
    core_restart_after_valid();
    env.step("core reset released");
    env.new_frame(3000, 0);

    // The core leaves reset on the third clock edge after rst_n rises, and that edge takes a
    // valid word, so the core counts its frame from the fifth edge's word on. The new line
    // starts there with no frame sync, and its burst is only found at that count.
    env.frame_request = 0;
    fork
      begin
        env.cycles(4);
        env.line = env.next_line;
        env.frame_word = 0;
      end
    join_none
    plan = env.burst(33, 300 * 48 + SEARCH_SPAN + LEAD_MIN + LEAD_MARGIN, 700);
    env.ahb.transfer(REG_ID, 0, 0, value);
    if (env.ahb.last_aborted)
      env.fail("access right after the core reset got no response");
    env.configure();
    env.wait_drained(3000);
    env.check_plans();
    env.check_quiet();

    // fabric reset alone, with traffic running and an access in flight
    at = env.pack(env.first_start(), '{2049, 1025, 600}, '{34, 35});
    env.wait_symbol(env.first_start() + 1000);
    fork
      env.ahb.transfer(REG_SLICE_THRESHOLD, 0, 0, value);
      begin
        env.hcycles(2);
        @(negedge hclk);
        bus.hresetn = 0;
        env.hcycles(4);
        @(negedge hclk);
        bus.hresetn = 1;
      end
    join
    env.ahb.transfer(REG_ID, 0, 0, value);
    if (env.ahb.last_aborted)
      env.fail("access right after the fabric reset got no response");
    env.ahb.read(REG_SLICE_THRESHOLD, value);
    env.ahb.read(REG_PROFILE_TOL, value);
    env.wait_drained(at / 24 + 600);
    env.check_plans();
    env.check_quiet();
  endtask

  // The row of one ONU in one lane with a gain of 0, so that the lane's decisions for that ONU no
  // longer follow the line and the words show which lane took each of its windows.
  task automatic mark_lane(int lane, int onu);
    bit [127:0] row;
    int waits;
    row = coef_reset_value();
    row[89:84] = 6'd0;
    env.coef_write(lane, onu, 1, row[127:64], 0, waits);
    env.cycles(64);
  endtask

  // bursts of one ONU, each at the minimum gap plus its extra symbols; returns the symbol after the last gap
  function automatic int place_map(int onu, int start, int lengths[$], int extras[$]);
    int at;
    at = start;
    foreach (lengths[i]) begin
      at += extras[i];
      void'(env.burst(onu, at, lengths[i]));
      at += lengths[i] + GAP_MIN;
    end
    return at;
  endfunction

  // A core reset of the minimum length, held until the word of the first clock edge after the
  // release is a valid one in 25G, so that the valid words fall on the first, third and fifth edges.
  task automatic core_restart_after_valid();
    @(negedge clk);
    bus.rst_n = 0;
    env.rate50 = 0;
    env.forget();
    env.cycles(4);
    while (bus.smp_valid)
      @(posedge clk);
    @(negedge clk);
    bus.rst_n = 1;
  endtask

  // minimum-length resets, alone and together, in each cycle of an AHB write
  task automatic run_crossing();
    bit [31:0] value;
    int offset_limit;
    env.reset_port();
    env.configure();
    offset_limit = 10;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < offset_limit; offset++) begin
        int tries;
        env.hcycles(env.random.range(1, 9));
        env.step($sformatf("reset kind %0d in cycle %0d of a write", kind, offset));
        fork
          env.ahb.transfer(REG_SEQ_SETTLE, 1, 32'(100 + 10 * kind + offset), value);
          begin
            env.hcycles(offset);
            if (env.random.below(2))
              @(negedge hclk);
            else
              @(negedge clk);
            if (kind != 1)
              bus.hresetn = 0;
            if (kind != 0)
              bus.rst_n = 0;
            fork
              if (kind != 1) begin
                env.hcycles(4);
                @(negedge hclk);
                bus.hresetn = 1;
              end
              if (kind != 0) begin
                env.cycles(4);
                @(negedge clk);
                bus.rst_n = 1;
              end
            join
          end
        join
        if (kind != 0)
          env.forget();

        // the first access after the reset, then until the core answers
        tries = 0;
        do begin
          env.ahb.transfer(REG_ID, 0, 0, value);
          tries++;
        end while ((env.ahb.last_error || env.ahb.last_aborted) && tries < 20);
        if (env.ahb.last_error || env.ahb.last_aborted)
          env.fail($sformatf("no good answer after reset kind %0d at transfer cycle %0d", kind, offset));
        env.ahb.read(REG_SEQ_SETTLE, value);
      end
    env.rate50 = 0;
    env.configure();
    env.new_frame(2000);
    void'(env.pack(env.first_start(), '{1025, 513}, '{41, 42}));
    env.wait_drained(2000);
    env.check_plans();
    env.check_quiet();
  endtask

  // map rules, missed delimiters and a reset in each cycle of a map transfer
  task automatic run_map();
    plan_c plan;
    int at;
    int start;
    env.reset_port();
    env.configure();
    env.enter50();

    // Lane 6 decides ONU 61 with a gain of 0. In this map lane 6 takes a full window while its
    // previous one still runs, and later one more that fits its slots only once that window's
    // detectors are done.
    mark_lane(6, MARK_ONU);
    env.new_frame(300);
    at = place_map(MARK_ONU, env.first_start(), '{120, 1025, 4097, 120, 513, 4097}, '{0, 46, 0, 0, 13, 12});
    env.wait_drained(at / 48 + 600);
    env.check_plans();

    env.new_frame(2500);
    at = env.first_start();

    // a delimiter with errors at the tolerance, then one beyond it
    plan = env.make_plan(51, at, 300);
    plan.flips = TOLERANCE;
    env.place(plan);
    at += 300 + GAP_MIN;
    plan = env.make_plan(52, at, 300);
    plan.flips = 9;
    plan.outcome = STATUS_MISS;
    env.place(plan);
    at += 300 + GAP_MIN;

    // length 0, a gap of 127 and a start too close, each rejected
    plan = env.make_plan(53, at, 0);
    plan.outcome = STATUS_REJECT;
    plan.on_line = 0;
    env.place(plan);
    plan = env.burst(54, at, 200);
    plan = env.make_plan(55, at + 200 + GAP_MIN - 1, 100);
    plan.outcome = STATUS_REJECT;
    plan.on_line = 0;
    env.place(plan);
    at += 200 + GAP_MIN;
    plan = env.burst(56, at, 100);
    at += 100 + GAP_MIN;
    plan = env.burst(57, at, 513);
    at += 513 + GAP_MIN;
    env.wait_drained(at / 48 + 400);
    plan = env.make_plan(58, env.frame_symbol() + 60, 100);
    plan.outcome = STATUS_REJECT;
    plan.on_line = 0;
    env.place(plan);
    env.wait_drained(400);

    // a new frame keeps the previous entry, whose end lies a frame length back
    env.new_frame(1500);
    plan = env.burst(59, env.first_start(), 400, 2);
    env.wait_drained(800);
    env.check_plans();
    env.check_quiet();
    frame_rules();

    // core reset at, before and after the acceptance edge of an entry
    for (int phase = 0; phase < 4; phase++) begin
      real delay;
      env.core_restart(4);
      env.configure();
      env.new_frame(2000);
      while (!bus.seen_bwm_ready)
        @(posedge clk);
      plan = env.make_plan(60 + phase, env.first_start(), 200);
      env.place(plan);
      wait (bus.mac_bwm_valid === 1'b1);
      delay = phase == 0 ? 0.45 : phase == 1 ? 0.1 : phase == 2 ? 0.0 : 0.6;
      #(delay * period_ns);
      bus.rst_n = 0;
      env.cycles(4);
      @(negedge clk);
      bus.rst_n = 1;
      env.forget();
    end
    env.configure();
    env.new_frame(1500);
    plan = env.burst(64, env.first_start(), 300);
    env.wait_drained(900);
    env.check_plans();
    env.check_quiet();
  endtask

  // An entry near the end of a frame, whose payload would run 40,000 symbols into the next one:
  // after the frame sync an entry that starts before its end, lowered by the frame length, is
  // rejected and one at that end accepted. The end lies far enough into the frame to keep the lead
  // rule while each outcome is read. Then a start at the frame length is rejected and one a symbol before it
  // accepted. Each outcome is read from CNT_REJECT. The bench's frames are short, so the accepted
  // entries are never searched. The specification does not say what becomes of an entry whose
  // search has not begun at a frame sync, so the words behind them are not compared and the core
  // reset that follows drops them.
  task automatic frame_rules();
    plan_c plan;
    int first;
    int lowered;
    bit [31:0] value;
    int outcomes[$];
    int starts[$];
    int lengths[$];
    first = env.model.history.size();
    env.new_frame(2000);
    plan = env.make_plan(65, FRAME_SYMBOLS_50 - 800, 40672);
    plan.on_line = 0;
    env.place(plan);
    while (env.model.history.size() <= first)
      @(posedge clk);
    lowered = FRAME_SYMBOLS_50 - 800 + 40672 + GAP_MIN - FRAME_SYMBOLS_50;
    env.new_frame(2000);
    starts = '{lowered - 1, lowered, FRAME_SYMBOLS_50, FRAME_SYMBOLS_50 - 1};
    lengths = '{100, 100, 1, 1};
    outcomes = '{STATUS_REJECT, 0, STATUS_REJECT, 0};
    foreach (starts[i]) begin
      plan = env.make_plan(66 + i, starts[i], lengths[i]);
      plan.on_line = 0;
      env.place(plan);
      for (int c = 0; c < 100 && env.model.history.size() < first + 2 + i; c++)
        @(posedge clk);
      env.cycles(4);
      env.model.quiet = 1;
      env.ahb.read(REG_CNT_REJECT, value);
      env.model.quiet = 0;
      if (env.model.history.size() < first + 2 + i)
        env.fail($sformatf("entry with start %0d after the frame sync not taken at the port", starts[i]));
      else if (env.model.history[first + 1 + i].kind != outcomes[i])
        env.fail($sformatf("entry with start %0d after the frame sync: kind %0d in the model, planned %0d",
                           starts[i], env.model.history[first + 1 + i].kind, outcomes[i]));
    end
    env.model.dut_words.delete();
    env.model.dut_word_cycles.delete();
    env.forget();
  endtask

  // payload starts at every offset of a word, a one-symbol last window and head bits
  task automatic run_offsets();
    plan_c plan;
    int at;
    int shifts[$];
    shifts = '{-8, -5, -1, 1, 4, 8};
    env.reset_port();
    env.configure();
    env.enter50();
    env.new_frame(3500);
    at = env.first_start();
    for (int offset = 0; offset < 48; offset++) begin
      at = env.start_at_offset(at, offset);
      plan = env.burst(70 + offset % 4, at, 40 + offset, offset % 4);
      at += plan.length + GAP_MIN;
    end

    // delimiters away from their nominal start
    foreach (shifts[k]) begin
      plan = env.make_plan(75, at, 300);
      plan.shift = shifts[k];
      env.place(plan);
      at += plan.length + GAP_MIN + 2 * SEARCH_SPAN;
    end

    // a one-symbol last window followed at the minimum gap by another ONU
    for (int k = 1; k <= 3; k++) begin
      plan = env.burst(80, at, 512 * k + 1);
      at += plan.length + GAP_MIN;
      plan = env.burst(81 + k, at, 200);
      at += plan.length + GAP_MIN;
    end

    // last delimiter symbol on the line 1 and first data bit 0, and the other three cases
    for (int k = 0; k < 4; k++) begin
      bit parity;
      plan = env.make_plan(85, at, 96);
      parity = ^PATTERNS[0];
      plan.first_line = parity ^ bit'(k < 2);
      plan.data[0] = bit'(k % 2);
      env.place(plan);
      if (plan.head_line != bit'(k < 2))
        env.fail("head bit case not built as planned");
      at += plan.length + GAP_MIN;
    end
    env.wait_drained(at / 48 + 600);
    env.check_plans();
    env.check_quiet();

    // decisions near their thresholds, then two legal maps that mix short and long payloads
    env.noisy_phase(NOISY_BURSTS, NOISY_LEVEL);
    env.noise = 1.0;
    env.map_phase("tests/cases/map50_long4097_s1_044.map");
    env.map_phase("tests/cases/map50_s1_034.map");
    env.threshold_phase(THRESHOLD_BURSTS);
    slot_tie();
  endtask

  // After a port reset, one-symbol bursts take lanes 0 to 6, and the first window of lane 7 is a
  // 64-symbol payload at offset 29 of a word. Its fourth detector then decides word 1, which lane 7
  // writes into slot 1, and payload symbol 55 is sample 36 of that word. That symbol is 1 on the
  // line, and the sample and the next sit 4 and 11 LSB below their levels, as in the threshold
  // bursts, so a loss of 4 LSB in the sample flips a decided bit.
  task automatic slot_tie();
    plan_c plan;
    int at;
    int earlier;
    int symbol;
    burst_c decided;
    env.reset_port();
    env.rate50 = 0;
    env.forget();
    env.configure();
    env.enter50();
    env.noise = 0.0;
    env.clean = 1;
    earlier = env.model.lane_windows[7];
    env.new_frame(300);
    at = env.pack(env.first_start(), '{1, 1, 1, 1, 1, 1, 1}, '{TIE_ONU});

    plan = env.make_plan(TIE_ONU + 1, env.start_at_offset(at, TIE_OFFSET), TIE_LENGTH);
    symbol = plan.payload_start() + TIE_SYMBOL;
    env.near_ties(plan, symbol % 48, TIE_SYMBOL);
    env.clean = 0;
    env.wait_drained(400);
    env.check_plans();
    env.check_quiet();
    env.noise = 1.0;

    decided = env.model.history[env.model.history.size() - 1];
    if (symbol % 48 != 36 || decided.windows[0].lane != 7 || env.model.lane_windows[7] != earlier + 1)
      env.fail($sformatf("tie at sample %0d of a word, window on lane %0d, %0d windows on lane 7 in this part",
                         symbol % 48, decided.windows[0].lane, env.model.lane_windows[7] - earlier));
  endtask

  // indirect coefficient access to busy lanes, and to lane 5 in 25G
  task automatic run_coefficients();
    bit [63:0] data;
    bit [127:0] row;
    int waits;
    int at;
    env.reset_port();
    env.configure();
    env.enter50();
    env.new_frame(4000);
    at = env.pack(env.first_start(), '{4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096}, '{3, 7});
    env.wait_symbol(env.first_start() + 3000);

    // reads and writes while every lane is busy
    row = coef_reset_value();
    row[12*0 +: 12] = 12'(-60);
    row[12*2 +: 12] = 12'(40);
    for (int lane = 0; lane < 8; lane++) begin
      env.coef_write(lane, 100, 0, row[63:0], 0, waits);
      env.coef_read(lane, 100, 0, data, 0, waits);
      env.coef_read(lane, 3, lane % 2, data, 0, waits);
    end

    // a write of one half leaves the other half of the row alone
    for (int lane = 0; lane < 8; lane++) begin
      env.coef_write(lane, 100, 1, row[127:64], 0, waits);
      env.coef_read(lane, 100, 0, data, 0, waits);
    end
    env.coef_read(2, 200, 1, data, 0, waits);

    // two ONUs that differ only in the top bit of the row address keep their own rows
    for (int lane = 1; lane < 8; lane += 5)
      for (int half = 0; half < 2; half++) begin
        env.coef_write(lane, 20, half, {32'h5A5A_0000 + 32'(lane), 32'(half)}, 0, waits);
        env.coef_write(lane, 148, half, {32'hA5A5_0000 + 32'(lane), 32'(half)}, 0, waits);
        env.coef_read(lane, 20, half, data, 0, waits);
      end
    env.wait_drained(at / 48 + 800);
    if (env.ahb_max_waits > 24)
      env.fail($sformatf("coefficient access took %0d wait states, limit 24", env.ahb_max_waits));
    $display("BENCH coefficient access wait states at most %0d", env.ahb_max_waits);

    // the written row in use, then the adapted rows
    at = env.pack(env.first_start(), '{2049, 1025}, '{100});
    env.wait_drained(at / 48 + 600);
    for (int lane = 0; lane < 8; lane += 2)
      env.coef_read(lane, 100, 0, data, 0, waits);

    // lane 5 in 25G answers at once with an error
    env.enter25();
    env.coef_write(5, 100, 0, 64'h0123456789ABCDEF, 1, waits);
    if (waits > 24)
      env.fail($sformatf("lane 5 error took %0d wait states", waits));
    env.coef_read(5, 100, 1, data, 1, waits);
    env.coef_read(1, 100, 0, data, 0, waits);
    saturate();
    env.check_plans();
    env.check_quiet();

    // clean channels from the default rows, then the sets of every lane in turn
    env.clean_phase(CLEAN_BURSTS);
    env.sets_phase();
  endtask

  // A loud channel through a row with a large centre tap and gain drives the equalized samples
  // and the outer levels to their limits. The row is the default, so that lanes 4 to 7 start
  // every ONU from it after the 50G entry, and its four levels are crowded together near the
  // bottom of their range, so that a level one step off changes decisions.
  task automatic saturate();
    int taps[7];
    int levels[4];
    bit [127:0] row;
    bit [63:0] data;
    int waits;
    int at;
    plan_c plan;
    taps = '{200, 2047, 200, 0, 0, 0, 0};
    levels = '{-247, -245, -243, -249};
    row = coef_row(taps, 63, levels);
    for (int w = 0; w < 4; w++)
      env.ahb.write(REG_COEF_DEFAULT + 12'(4 * w), row[32*w +: 32]);
    env.enter50();
    env.new_frame(2500);
    at = env.first_start();
    for (int k = 0; k < SATURATION_BURSTS; k++) begin
      plan = env.make_plan(150 + k, at, SATURATION_LENGTH);
      plan.channel = new(16.0, 0.0, 0.0);

      // one burst on a steady line, at the lowest or the highest level
      if (k == 1)
        foreach (plan.data[i])
          plan.data[i] = 0;
      env.place(plan);
      at += plan.length + GAP_MIN;
    end
    env.wait_drained(at / 48 + 600);
    for (int lane = 4; lane < 8; lane++)
      env.coef_read(lane, 150 + lane % 2, 1, data, 0, waits);
  endtask

  // loss of VDD_SW in 50G traffic, 50G with lanes 4 to 7 lost, and a rail that never comes
  task automatic run_rail();
    bit [31:0] status;
    int at;
    int lengths[$];
    int onus[$];
    env.clean = 1;
    env.noise = 0.0;
    env.reset_port();
    env.configure();
    env.ahb.write(REG_SEQ_TIMEOUT, 600);
    env.enter50();
    env.new_frame(6000);
    at = env.pack(env.first_start(), '{1000, 1000, 1000, 1000, 4096, 4096}, '{91, 92});
    env.wait_symbol(env.first_start() + 5000);
    env.rail_fault = 1;
    env.step("rail lost");
    env.wait_drained(at / 48 + 800);

    // still 50G on lanes 0 to 3: windows without a lane are marked and later ones decode
    at = env.first_start(20 * 48);
    for (int k = 0; k < 3; k++) begin
      void'(env.burst(93, at, 6144));
      at += 6144 + 48 * 100;
    end
    env.wait_drained(at / 48 + 800);

    // A long burst takes a coefficient set in each of lanes 0 to 3, and short bursts of new ONUs
    // behind it find no free set and are lost. The merge asks their bits at once while it waits
    // for the long burst, so that lost bits fill its output buffer. With 24 of them a lost word
    // reaches the seventh word of that buffer, where 16 reached only the sixth.
    lengths = '{2048};
    onus = '{200};
    for (int k = 0; k < SHORT_LOST; k++) begin
      lengths.push_back(49);
      onus.push_back(201 + k);
    end
    at = env.pack(env.first_start(20 * 48), lengths, onus);
    env.wait_drained(at / 48 + 800);
    env.check_quiet();
    read_lost_status();

    // a 50G request in this state brings lanes 4 to 7 back once the rail is good
    rail_back();
    at = env.pack(env.first_start(), '{1025, 2049}, '{97, 98});
    env.wait_drained(at / 48 + 800);
    cut_in_window();

    // 25G, then a 50G request on a rail that never comes good
    env.enter25();
    env.ahb.write(REG_CTRL, 2);
    env.new_frame(2500);
    at = env.pack(env.first_start(), '{1025, 513}, '{94, 95});
    env.wait_drained(at / 24 + 600);
    env.switch_broken = 1;
    env.ahb.write(REG_CTRL, 1);
    env.wait_mode(1, 300, status);
    if (status[ST_MODE] || !status[ST_SEQ_ERROR] || status[15:8] != 8'h0F || status[ST_VDD_SW_REQ])
      env.fail($sformatf("50G request without power good: STATUS 0x%08h", status));
    env.new_frame(2500);
    at = env.pack(env.first_start(), '{700}, '{96});
    env.wait_drained(at / 24 + 600);
    env.check_plans();
    env.check_quiet();
  endtask

  task automatic rail_back();
    bit [31:0] status;
    int polls;
    env.rail_fault = 0;
    env.ahb.write(REG_CTRL, 1);
    polls = 0;
    do begin
      env.hcycles(8);
      env.read_status(status);
      polls++;
    end while ((status[15:8] != 8'hFF || status[ST_SEQ_BUSY]) && polls < 200);
    if (status[15:8] != 8'hFF || !status[ST_MODE] || !status[ST_VDD_SW_REQ])
      env.fail($sformatf("50G request after the rail loss: STATUS 0x%08h", status));
  endtask

  // A rail loss while the merge reads a window of lanes 4 to 7, after its first item. A burst of
  // CUT_LENGTH symbols is one window, read in items of 64 and 58 bits, so its last word then holds
  // only lost bits, and as its sent bits are ones the loose check needs it marked lost. The loss
  // is tried at later points until a burst is seen cut.
  task automatic cut_in_window();
    bit cut_seen;
    bit watching;
    int at;
    int start;
    cut_seen = 0;
    for (int attempt = 0; attempt < CUT_TRIES && !cut_seen; attempt++) begin
      env.new_frame(2500);
      start = env.first_start();
      at = start;
      for (int k = 0; k < CUT_BURSTS; k++) begin
        plan_c plan;
        plan = env.make_plan(CUT_ONU, at, CUT_LENGTH);
        for (int i = CUT_LENGTH - 8; i < CUT_LENGTH; i++)
          plan.data[i] = 1;
        env.place(plan);
        at += CUT_LENGTH + GAP_MIN;
      end

      // a burst with both good and lost words was cut inside its window
      watching = 1;
      fork
        begin
          bit good;
          bit lost;
          good = 0;
          lost = 0;
          while (watching) begin
            @(posedge clk);
            if (bus.seen_dec_valid === 1'b1 && bus.seen_dec_onu == CUT_ONU) begin
              if (bus.seen_dec_first) begin
                good = 0;
                lost = 0;
              end
              if (bus.seen_dec_status == 2'(STATUS_LOST))
                lost = 1;
              else
                good = 1;
              if (bus.seen_dec_last && good && lost)
                cut_seen = 1;
            end
          end
        end
      join_none

      env.wait_symbol(start + CUT_LEAD + CUT_STEP * attempt);
      env.rail_fault = 1;
      env.step("rail lost inside a window");
      env.wait_drained(at / 48 + 800);
      watching = 0;
      env.cycles(2);
      rail_back();
    end
    if (!cut_seen)
      env.fail($sformatf("no rail loss in %0d tries fell inside a window of lanes 4 to 7", CUT_TRIES));
  endtask

  task automatic read_lost_status();
    bit [31:0] status;
    env.read_status(status);
    if (!status[ST_RAIL_LOST] || status[ST_VDD_SW_REQ] || !status[ST_MODE] || status[15:8] != 8'h0F)
      env.fail($sformatf("after the rail loss STATUS is 0x%08h", status));
  endtask

  // full windows followed by one-symbol and 16-symbol payloads at the minimum gap
  task automatic run_capacity();
    int lengths[$];
    int at;
    env.reset_port();
    env.configure();
    env.enter50();
    env.new_frame(2500);
    lengths = '{512};
    repeat (CAPACITY_SHORT)
      lengths.push_back(1);
    lengths.push_back(512);
    repeat (24)
      lengths.push_back(16);
    at = env.pack(env.first_start(), lengths, '{101, 102, 103});

    // Eight full windows hold every lane, and one-symbol payloads of eight ONUs in turn then
    // crowd onto the lanes that finish first, so that coefficient sets decide the lane.
    lengths = '{DENSE_LENGTH};
    repeat (CAPACITY_SHORT)
      lengths.push_back(1);
    at = env.pack(at, lengths, '{104, 105, 106, 107, 108, 109, 110, 111, 112});
    env.wait_drained(at / 48 + 600);
    env.check_plans();
    env.check_quiet();

    // The one-symbol payloads behind a full window hold the most records that a legal map can
    // put in the order queue. Fail if the stimulus no longer reaches that, or if any window of
    // either part is lost (the model counts over the whole run).
    if (env.model.order_peak[0] < CAPACITY_RECORDS)
      env.fail($sformatf("order queue reached only %0d records, the run needs %0d", env.model.order_peak[0],
                         CAPACITY_RECORDS));
    held_sets();
    if (env.model.windows_lost + env.model.windows_dropped > 0)
      env.fail($sformatf("%0d windows lost and %0d dropped on a legal map", env.model.windows_lost,
                         env.model.windows_dropped));
  endtask

  // Lane 5 takes the last full window of a long payload, and one-symbol payloads of new ONUs at the
  // minimum gap then reach it while that window still holds its first set, some of them on their
  // shorter lane choice. Once all its sets are held, the next new ONU must pass lane 5 by. Only
  // the rows that lane 5 writes back would show a wrong choice, so its rows of these ONUs are read.
  task automatic held_sets();
    int lengths[$];
    int onus[$];
    int at;
    bit [63:0] data;
    int waits;
    env.new_frame(700);
    at = env.first_start();

    // rotation brought to the lane before the long payload's first window
    for (int k = (LANES + HELD_LANE - env.model.last_lane) % LANES; k > 0; k--)
      at = env.pack(at, '{1}, '{HELD_ONU + k}, 600);
    at = env.pack(at, '{DENSE_LENGTH}, '{HELD_ONU});

    // one-symbol payloads, each of a new ONU
    repeat (HELD_SHORT) begin
      lengths.push_back(1);
      onus.push_back(HELD_ONU + 8 + onus.size());
    end
    at = env.pack(env.start_at_offset(at, HELD_OFFSET), lengths, onus);
    env.wait_drained(at / 48 + 600);
    env.check_plans();
    env.check_quiet();

    // lane 5's rows of these ONUs
    for (int half = 0; half < 2; half++) begin
      env.coef_read(HELD_LANE, HELD_ONU, half, data, 0, waits);
      foreach (onus[i])
        env.coef_read(HELD_LANE, onus[i], half, data, 0, waits);
    end
  endtask

  // Transfers sampled at the first and the second hclk edge after hresetn rises, while another
  // slave answers outside this slave's data phases, so that HREADY is high at those edges
  // whatever HREADYOUT shows. The interface checks HREADYOUT and HRESP at every edge.
  task automatic run_fabric_release();
    real periods[$];
    int number;
    periods = '{2.5, 10.0};
    env.reset_port();
    env.configure();
    bus.shared_bus = 1;
    bus.check_ready = 1;
    number = 0;
    foreach (periods[f]) begin
      bus.hclk_period_ns = periods[f];
      env.hcycles(2);
      for (int sampled = 1; sampled <= 2; sampled++)
        for (int write = 0; write < 2; write++) begin
          access_after_release(sampled, write, (sampled + write) % 2, 6'(20 + number));
          number++;
        end
    end
    env.check_quiet();
  endtask

  // A fabric reset of the minimum length, released just after an hclk edge, with IDLE on the bus
  // (HSEL as given) until the access is driven. An OKAY read returns the register's value and an
  // OKAY write takes effect.
  task automatic access_after_release(int sampled, bit write, bit selected, bit [5:0] held);
    bit [5:0] written;
    bit [31:0] value;
    bit error;
    string what;
    written = ~held;
    what = $sformatf("%s of SLICE_THRESHOLD sampled at edge %0d after hresetn rose, hclk period %0.3f ns%s",
                     choose(write, "write", "read"), sampled, bus.hclk_period_ns,
                     choose(selected, ", IDLE with HSEL high before it", ""));
    env.ahb.write(REG_SLICE_THRESHOLD, 32'(held));

    @(negedge hclk);
    bus.hresetn = 0;
    bus.ahb_hsel = selected;
    env.hcycles(5);
    #(0.1);
    bus.hresetn = 1;
    repeat (sampled - 1) begin
      @(posedge hclk);
      #(0.1);
    end
    env.step(what);
    env.ahb.transfer(REG_SLICE_THRESHOLD, write, 32'(written), value);
    error = env.ahb.last_error;
    $display("BENCH %s: %s after %0d wait states", what, choose(error, "ERROR", "OKAY"), env.ahb.last_waits);
    if (env.ahb.last_aborted)
      env.fail($sformatf("%s: no response", what));
    else if (!error && !write && value != 32'(held))
      env.fail($sformatf("%s: OKAY with 0x%08h, the register holds 0x%02h", what, value, held));

    env.ahb.read(REG_SLICE_THRESHOLD, value);
    if (write && !error && value != 32'(written))
      env.fail($sformatf("%s: OKAY, but the register reads 0x%08h", what, value));
    else if (value != 32'(held) && value != 32'(written))
      env.fail($sformatf("%s: the register reads 0x%08h, neither 0x%02h nor 0x%02h", what, value, held, written));
  endtask

  // a short sweep of each; the extra bench runs the whole ones
  task automatic run_write_reset();
    write_reset_sweep(env, RESET_TRIES);
  endtask

  task automatic run_rail_cut();
    rail_cut_sweep(env, seed, '{-3, 0, 8});
  endtask

  // scan with VDD_SW on: test mode leaves the rail request and the clamps as software set them,
  // and the core reset that must follow scan brings the port back to decoding
  task automatic run_scan();
    bit [31:0] status_before;
    bit [31:0] status_test;
    bit [31:0] status_after;
    bit [63:0] data;
    int upper_windows[4];
    int rail_moves;
    int waits;
    int at;
    env.reset_port();
    env.configure();
    env.enter50();
    env.new_frame(1500);
    at = env.pack(env.first_start(), '{1025}, '{111});
    env.wait_drained(at / 48 + 600);
    env.read_status(status_before);
    if (!status_before[ST_VDD_SW_REQ])
      env.fail($sformatf("STATUS 0x%08h before scan, the rail is not requested", status_before));

    @(negedge clk);
    bus.test_mode = 1;
    env.step("test mode");
    fork
      begin
        // test mode alone: the clamps stay open, so lanes 4 to 7 decode and answer
        foreach (upper_windows[i])
          upper_windows[i] = env.model.lane_windows[i + 4];
        env.new_frame(2500);
        at = env.pack(env.first_start(), '{DENSE_LENGTH}, '{112});
        env.wait_drained(at / 48 + 600);
        env.check_plans();
        for (int lane = 4; lane < 8; lane++) begin
          env.coef_read(lane, 112, lane % 2, data, 0, waits);
          if (env.model.lane_windows[lane] == upper_windows[lane - 4])
            env.fail($sformatf("no window reached lane %0d in test mode", lane));
        end
        env.read_status(status_test);
        if (status_test[15:8] != 8'hFF || !status_test[ST_MODE] || !status_test[ST_VDD_SW_REQ])
          env.fail($sformatf("STATUS 0x%08h in test mode, 0x%08h before it", status_test, status_before));

        // The shift leaves random state in the top's scan flip-flops, and the lanes and the MAC
        // outputs act on it until the core reset after it has reached them. The design's
        // assertions and the model's output checks are held off from the first shift cycle
        // until then, the model's as after power-up. Chain 18 runs through the bridge, so the
        // fabric reset follows scan too.
        env.step("scan shift");
        $assertoff;
        env.model.power_up_edges = 0;
        scan_patterns(env, 4);
        env.step("core and fabric reset in test mode");
        bus.rst_n = 0;
        bus.hresetn = 0;
        env.rate50 = 0;
        env.cycles(8);
        $asserton;
        @(negedge clk);
        bus.test_mode = 0;
      end
      watch_rail(env, rail_moves);
    join
    if (rail_moves > 0)
      env.fail($sformatf("vdd_sw_req moved at %0d clock edges in test mode", rail_moves));

    // releases through the synchronizers, then software starts again
    fork
      begin
        env.hcycles(4);
        @(negedge hclk);
        bus.hresetn = 1;
      end
      begin
        env.cycles(4);
        @(negedge clk);
        bus.rst_n = 1;
      end
    join
    env.forget();
    env.hcycles(4);
    env.configure();
    env.enter50();
    env.read_status(status_after);
    if (!status_after[ST_MODE] || status_after[15:8] != 8'hFF || !status_after[ST_VDD_SW_REQ])
      env.fail($sformatf("STATUS 0x%08h before scan, 0x%08h after scan and a new 50G entry", status_before, status_after));
    env.new_frame(3000);
    at = env.pack(env.first_start(), '{DENSE_LENGTH, 1025}, '{113, 114});
    env.wait_drained(at / 48 + 600);
    env.check_plans();
    env.check_quiet();
  endtask

  initial begin
    bit passed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    env = new(bus, seed);
    env.model.verbose = $test$plusargs("verbose");
    env.quiet_pins();
    env.start();
    case (test)
      "workload": run_workload();
      "rate25": run_rate25();
      "idle": run_idle();
      "modes": run_modes();
      "resets": begin
        run_resets();
        run_fabric_release();
      end
      "crossing": begin
        run_crossing();
        bus.hclk_period_ns = 10.0;
        run_crossing();
        run_write_reset();
      end
      "map": run_map();
      "offsets": run_offsets();
      "coefficients": run_coefficients();
      "rail": begin
        run_rail();
        run_rail_cut();
      end
      "capacity": run_capacity();
      "scan": run_scan();
      default: env.fail($sformatf("unknown run %s", test));
    endcase
    passed = env.finish();
    $display("FIGURE cycles %0d", env.core_cycle);
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
