`include "tb/mlse_top_dut.svh"

module mlse_top_extra_tb;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  logic clk;
  logic hclk;
  real period_ns;
  string test;
  int seed;
  mlse_env env;

  localparam int CLEAN_BURSTS = 18;
  localparam int NOISY_BURSTS = 12;
  localparam real NOISY_LEVEL = 4.0;
  localparam int HELD_LANE = 0;
  localparam int FRAME_END_ONU = 180;
  localparam int FRAME_END_LENGTH = 300;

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

  // fabric clock starts at an odd phase of the core clock, 400 MHz unless a run sets it slower
  initial begin
    hclk = 0;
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
      limit = $test$plusargs("test=frame_end") ? 600000 : $test$plusargs("test=write_reset") ? 60000
            : $test$plusargs("test=rail_cut") ? 50000 : 20000;
    #(real'(limit) * 0.9645);
    $display("CHECK FAIL watchdog: run %s still going after %0d cycles", test, limit);
    $display("BENCH FAIL");
    $finish;
  end

  // runs

  // payloads of 512k + 1 symbols and ONUs in turn at the minimum gap, no window may be lost
  task automatic run_odd(bit mode50);
    int lengths[$];
    int counts[4];
    int multiples[4];
    int at;
    env.reset_port();
    env.configure();
    if (mode50)
      env.enter50();
    env.new_frame(1400);
    multiples = '{1, 2, 3, 8};
    counts = mode50 ? '{8, 6, 16, 4} : '{4, 4, 3, 2};
    foreach (multiples[i])
      repeat (counts[i])
        lengths.push_back(WINDOW * multiples[i] + 1);
    at = env.pack(env.first_start(), lengths, '{121, 122});
    env.wait_drained(mode50 ? at / 48 + 800 : at / 24 + 800);
    if (env.model.windows_lost > 0)
      env.fail($sformatf("%0d windows lost with payloads of 512k + 1 symbols at the minimum gap",
                         env.model.windows_lost));
    env.check_plans();
    env.check_quiet();
  endtask

  // long bursts of ONUs in turn at the minimum gap in 25G
  task automatic run_long25();
    int at;
    env.reset_port();
    env.configure();
    env.new_frame(4000);
    at = env.pack(env.first_start(), '{4096, 4096, 4096, 4096, 4096, 4096}, '{131, 132});
    env.wait_drained(at / 24 + 800);
    if (env.model.windows_lost > 0)
      env.fail($sformatf("%0d windows lost with long bursts at the minimum gap", env.model.windows_lost));
    env.check_plans();
    env.check_quiet();
  endtask

  // a full window followed by 16-symbol payloads at the minimum gap in 25G
  task automatic run_capacity25();
    int lengths[$];
    int at;
    env.reset_port();
    env.configure();
    env.new_frame(3000);
    lengths = '{512};
    repeat (16)
      lengths.push_back(16);
    lengths.push_back(512);
    repeat (16)
      lengths.push_back(16);
    at = env.pack(env.first_start(), lengths, '{141, 142, 143});
    env.wait_drained(at / 24 + 800);
    env.check_plans();
    env.check_quiet();
  endtask

  // the densest 50G map on the ONUs' own channels without noise: after its first window in a
  // lane, an ONU is decided without error
  task automatic run_clean50();
    env.clean_phase(CLEAN_BURSTS);
  endtask

  // long bursts at a noise that leaves decisions near their thresholds, so that a small error
  // in an equalizer, a metric or an LMS update changes decided bits
  task automatic run_noisy50();
    int lengths[$];
    int at;
    env.noise = NOISY_LEVEL;
    env.reset_port();
    env.configure();
    env.enter50();
    env.new_frame(1100);
    repeat (NOISY_BURSTS)
      lengths.push_back(4 * WINDOW);
    at = env.pack(env.first_start(), lengths, '{3, 7, 131});
    env.wait_drained(at / 48 + 800);
    env.check_plans();
    env.check_quiet();
    $display("FIGURE noisy_decision_errors %0d", env.model.bit_errors);
  endtask

  // decision errors of one lane's windows of one ONU in the bursts from a history index on
  function automatic int lane_errors(int from, int lane, int onu, output int windows);
    int count;
    count = 0;
    windows = 0;
    for (int h = from; h < env.model.history.size(); h++) begin
      burst_c b;
      b = env.model.history[h];
      if (b.kind != 0 || !b.has_reference || b.onu != onu)
        continue;
      foreach (b.windows[k]) begin
        window_c w;
        w = b.windows[k];
        if (!w.assigned || !w.computed || w.lane != lane)
          continue;
        windows++;
        for (int i = 0; i < w.length; i++)
          if (b.bits[WINDOW * k + i] != b.reference[WINDOW * k + i])
            count++;
      end
    end
    return count;
  endfunction

  // one-window bursts of one ONU, one for each lane of the mode in rotation
  task automatic lane_round(int onu, output int from);
    int lengths[$];
    int at;
    from = env.model.history.size();
    env.new_frame(env.rate50 ? 300 : 150);
    repeat (env.rate50 ? LANES : LANES / 2)
      lengths.push_back(WINDOW);
    at = env.pack(env.first_start(), lengths, '{onu});
    env.wait_drained(env.rate50 ? at / 48 + 800 : at / 24 + 800);
  endtask

  // the decisions of the target lane's window of one ONU, against what the row written by
  // software would give
  task automatic expect_row(int from, int onu, bit written, string what);
    int errors;
    int windows;
    errors = lane_errors(from, HELD_LANE, onu, windows);
    $display("BENCH %s: lane %0d, onu %0d, %0d windows, %0d decision errors", what, HELD_LANE, onu, windows, errors);
    if (windows == 0)
      env.fail($sformatf("%s: no window of onu %0d in lane %0d", what, onu, HELD_LANE));
    else if (written != (errors > WINDOW / 8))
      env.fail($sformatf("%s: %0d decision errors in lane %0d, the written row %s", what, errors, HELD_LANE,
                         written ? "was expected in use" : "was expected unused"));
  endtask

  // the gain of a row as read back through COEF_RDATA; the model checks the whole half-row
  task automatic read_gain(int onu, output int gain, input string what);
    bit [63:0] data;
    int waits;
    env.coef_read(HELD_LANE, onu, 1, data, 0, waits);
    gain = int'(data[89-64:84-64]);
    $display("BENCH %s: row of onu %0d in lane %0d reads gain %0d", what, onu, HELD_LANE, gain);
  endtask

  // A long burst of one ONU keeps its set in every lane busy while software writes a row with a
  // gain of 0 to it; the set's write-back must replace the written row.
  task automatic write_while_held(int onu, bit [63:0] high, string what);
    int at;
    int start;
    int waits;
    int gain;
    env.new_frame(env.rate50 ? 900 : 450);
    start = env.first_start();
    at = env.pack(start, '{(env.rate50 ? 32 : 16) * WINDOW}, '{onu});
    env.wait_symbol(start + 4 * WINDOW);
    if (env.model.lanes[HELD_LANE].set_onu[0] != onu && env.model.lanes[HELD_LANE].set_onu[1] != onu
        && env.model.lanes[HELD_LANE].set_onu[2] != onu)
      env.fail($sformatf("%s: lane %0d holds no set of onu %0d at the write", what, HELD_LANE, onu));
    env.coef_write(HELD_LANE, onu, 1, high, 0, waits);
    env.wait_drained(env.rate50 ? at / 48 + 800 : at / 24 + 800);
    read_gain(onu, gain, what);
    if (gain == 0)
      env.fail($sformatf("%s: the written row of onu %0d survived the set's write-back", what, onu));
  endtask

  // Software writes with a gain of 0, on a clean line, where the default row decides without error
  // and the written row about half the bits wrongly. A row written after the ONU's last window is
  // read back as written and used by its next window, in 50G and again in 25G on lanes 0 to 3 that
  // kept their stores through the change. A row written while a window of the ONU is in flight is
  // replaced by the set's write-back.
  task automatic run_held_write();
    bit [127:0] row;
    int waits;
    int from;
    int ignored;
    int gain;
    row = coef_reset_value();
    row[89:84] = 6'd0;
    env.noise = 0.0;
    env.clean = 1;
    env.reset_port();
    env.configure();
    env.enter50();

    lane_round(90, ignored);
    env.coef_write(HELD_LANE, 90, 1, row[127:64], 0, waits);
    read_gain(90, gain, "50G write after the last window of an onu");
    if (gain != 0)
      env.fail("50G write after the last window of an onu: not read back as written");
    lane_round(90, from);
    expect_row(from, 90, 1, "50G window after the write");
    lane_round(91, from);
    expect_row(from, 91, 0, "50G window of an onu without a write");
    write_while_held(92, row[127:64], "50G write while the onu's set is live");

    // the same after the change to 25G, on the rows that lane 0 kept
    env.enter25();
    env.coef_write(HELD_LANE, 91, 1, row[127:64], 0, waits);
    lane_round(91, from);
    expect_row(from, 91, 1, "25G window after a write made in 25G");
    lane_round(94, from);
    expect_row(from, 94, 0, "25G window of an onu without a write");
    write_while_held(93, row[127:64], "25G write while the onu's set is live");
    env.check_plans();
    env.check_quiet();
  endtask

  // One map entry a frame, with its start in the last 30 symbols of the frame and its delimiter
  // sent up to 8 symbols from it, so that the delimiter ends at or after the next frame sync,
  // which comes exactly one frame after the one before. The burst must decode as any other. The
  // line of the next frame starts at that sync and carries the rest of the burst.
  task automatic run_frame_end(bit mode50);
    int cases;
    int frame;
    int words;
    int lasts[$];
    int shifts[$];
    env.reset_port();
    env.configure();
    if (mode50)
      env.enter50();
    frame = mode50 ? FRAME_SYMBOLS_50 : FRAME_SYMBOLS_25;
    words = frame / 48;

    // the start's distance to the frame's last symbol, and the delimiter's shift
    if (mode50) begin
      lasts = '{5, 29, 29};
      shifts = '{4, 8, -2};
    end else begin
      lasts = '{29, 0, 0, 20};
      shifts = '{-1, 8, -8, 0};
    end

    // the sign-off's extra bench takes the first cases alone, since each takes a whole frame
    if ($value$plusargs("frame_end_cases=%d", cases))
      while (lasts.size() > cases) begin
        void'(lasts.pop_back());
        void'(shifts.pop_back());
      end
    env.new_frame(words);
    foreach (lasts[i]) begin
      plan_c plan;
      line_c next;
      int seen;
      plan = env.make_plan(FRAME_END_ONU + i, frame - 1 - lasts[i], FRAME_END_LENGTH);
      plan.shift = shifts[i];
      env.place(plan);
      env.step($sformatf("delimiter ends %0d symbols after the next frame sync",
                         plan.start + plan.shift + DELIMITER - 1 - frame));
      next = new(words, env.noise, env.random.next());
      plan.start -= frame;
      next.add(plan, env.random);
      plan.start += frame;
      env.follow = next;
      env.sync_word = words;
      seen = env.syncs;
      while (env.syncs == seen)
        @(posedge clk);
      env.planned = next;
    end
    env.wait_drained(mode50 ? 2000 : 3000);
    env.check_plans();
    env.check_quiet();
  endtask

  // A map file of tests/legal_maps.py, +map=FILE; fails on any window lost. Where the map ends
  // payloads in data ones, it also fails on any bit decided wrongly.
  task automatic run_map_file();
    string name;
    map_file_c map;
    int ones;
    if (!$value$plusargs("map=%s", name)) begin
      env.fail("no map file given, +map=FILE");
      return;
    end
    map = new();
    if (!env.read_map(name, map))
      return;
    env.reset_port();
    env.configure();
    if (map.mode == 50)
      env.enter50();
    env.play_map(map, name);
    $display("BENCH map %0d of %s, %0d payloads in %0dG: %0d windows, %0d lost by the model, %0d words marked lost",
             map.number, name, map.onus.size(), map.mode, env.model.windows_assigned + env.model.windows_lost,
             env.model.windows_lost, env.lost_words);

    // payloads that end in ones
    ones = 0;
    foreach (map.ones[i])
      ones += map.ones[i];
    if (ones > 0 && env.model.bit_errors > 0)
      env.fail($sformatf("%0d decision errors against the sent data on a map whose payloads end in data ones",
                         env.model.bit_errors));
  endtask

  initial begin
    bit passed;
    if (!$value$plusargs("test=%s", test))
      test = "odd50";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    env = new(bus, seed);
    env.model.verbose = $test$plusargs("verbose");
    env.quiet_pins();
    env.start();
    case (test)
      "odd50": run_odd(1);
      "odd25": run_odd(0);
      "long25": run_long25();
      "capacity25": run_capacity25();
      "map_file": run_map_file();
      "clean50": run_clean50();
      "noisy50": run_noisy50();
      "held_write": run_held_write();
      "frame_end25": run_frame_end(0);
      "frame_end50": run_frame_end(1);
      "write_reset_sweep": write_reset_sweep(env, 40);
      "rail_cut_sweep": rail_cut_sweep(env, seed, '{-8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8});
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
