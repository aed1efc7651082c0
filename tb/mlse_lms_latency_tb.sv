`include "tb/mlse_top_dut.svh"

module mlse_lms_probe #(
  parameter int TAPS = mlse_pkg::TAPS,
  parameter int LANE = 0,
  parameter int DETECTOR = 0
) (
  input logic                  clk,
  input logic                  start,
  input logic                  decision_valid,
  input logic                  decision_first,
  input logic [1:0]            level_first,
  input logic [1:0]            level_second,
  input logic [1:0][8:0]       equalized,
  input logic [3:0][8:0]       level,
  input logic [TAPS-1:0][11:0] tap,
  input logic [TAPS:0][5:0]    sample
);

  localparam int LONGEST = 16;
  localparam int CENTRE = (TAPS - 1) / 2;

  typedef struct {
    bit decision;
    bit first;
    int level_first;
    int level_second;
    int equalized[2];
    int level[4];
    int tap[TAPS];
    int sample[TAPS + 1];
    bit unknown_sample;
    bit unknown_metric;
    bit unknown_rest;
  } cycle_t;

  // Every run of the detector is tried against each latency, in core cycles
  // from a decision leaving the add-compare-select to the first cycle that
  // uses its update, and the latencies that explain every change of the taps
  // and levels in use are kept.
  cycle_t history[$];
  int run_begin;

  function automatic int sign_of(int value);
    return value > 0 ? 1 : value < 0 ? -1 : 0;
  endfunction

  function automatic int saturate(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // The update of the decision in history[at], on working copies with four
  // fraction bits: its pair was in S3 three cycles earlier and in S1 five
  // cycles earlier.
  function automatic void apply_update(int at, ref int taps[TAPS], ref int levels[4]);
    cycle_t now;
    cycle_t metric;
    cycle_t products;
    int first_sign;
    int second_sign;
    now = history[at];
    metric = history[at - 3];
    products = history[at - 5];
    first_sign = sign_of(metric.equalized[0] - metric.level[now.level_first]);
    second_sign = sign_of(metric.equalized[1] - metric.level[now.level_second]);
    for (int i = 0; i < TAPS; i++)
      if (i != CENTRE)
        taps[i] = saturate(taps[i] - first_sign * products.sample[i] - second_sign * products.sample[i + 1], -32768, 32767);
    levels[now.level_first] = saturate(levels[now.level_first] + first_sign, -4096, 4095);
    levels[now.level_second] = saturate(levels[now.level_second] + second_sign, -4096, 4095);
  endfunction

  // the run from its first decision up to the next start
  function automatic void close_run(int last);
    bit tap_fits[LONGEST + 1];
    bit level_fits[LONGEST + 1];
    int tap_changes;
    int level_changes;
    tap_changes = 0;
    level_changes = 0;
    // the first pairs reach back to their S1 and S3 cycles before the run's first decision
    for (int n = run_begin - 5; n <= last; n++) begin
      if (n < 0 || history[n].unknown_sample || (n >= run_begin - 3 && history[n].unknown_metric) ||
          (n >= run_begin && history[n].unknown_rest)) begin
        mlse_lms_latency_tb.skipped++;
        return;
      end
      if (n > run_begin) begin
        tap_changes += int'(history[n].tap != history[n - 1].tap);
        level_changes += int'(history[n].level != history[n - 1].level);
      end
    end
    for (int latency = 1; latency <= LONGEST; latency++) begin
      int taps[TAPS];
      int levels[4];
      int working_taps[TAPS];
      int working_levels[4];
      int expected_taps[TAPS];
      int expected_levels[4];
      tap_fits[latency] = 1;
      level_fits[latency] = 1;

      // a run loads its working copies half an LSB above the stored word
      foreach (working_taps[i])
        working_taps[i] = 16 * history[run_begin].tap[i] + 8;
      foreach (working_levels[j])
        working_levels[j] = 16 * history[run_begin].level[j] + 8;
      for (int n = run_begin + 1; n <= last; n++) begin
        int at;
        at = n - latency;
        if (at >= run_begin && history[at].decision) begin
          taps = working_taps;
          levels = working_levels;
          apply_update(at, taps, levels);
          working_taps = taps;
          working_levels = levels;
        end
        foreach (expected_taps[i])
          expected_taps[i] = working_taps[i] >>> 4;
        foreach (expected_levels[j])
          expected_levels[j] = working_levels[j] >>> 4;
        if (history[n].tap != expected_taps)
          tap_fits[latency] = 0;
        if (history[n].level != expected_levels)
          level_fits[latency] = 0;
      end
    end
    mlse_lms_latency_tb.note_run(LANE, DETECTOR, tap_fits, level_fits, tap_changes, level_changes);
  endfunction

  always @(negedge clk) begin
    cycle_t now;
    now.decision = decision_valid === 1'b1;
    now.first = decision_first === 1'b1;
    now.level_first = int'(level_first);
    now.level_second = int'(level_second);
    for (int t = 0; t < 2; t++)
      now.equalized[t] = int'(signed'(equalized[t]));
    for (int j = 0; j < 4; j++)
      now.level[j] = int'(signed'(level[j]));
    for (int i = 0; i < TAPS; i++)
      now.tap[i] = int'(signed'(tap[i]));
    for (int i = 0; i <= TAPS; i++)
      now.sample[i] = int'(signed'(sample[i]));
    now.unknown_sample = $isunknown(sample);
    now.unknown_metric = $isunknown({equalized, level});
    now.unknown_rest = $isunknown(tap) || (now.decision && $isunknown({level_first, level_second}));
    history.push_back(now);

    // a start loads new taps at this edge, so the run before it ends here
    if (start === 1'b1 && run_begin >= 0) begin
      close_run(history.size() - 1);
      run_begin = -1;
    end
    if (now.decision && now.first)
      run_begin = history.size() - 1;
  end

  initial begin
    run_begin = -1;
    @(mlse_lms_latency_tb.drained);
    if (run_begin >= 0)
      close_run(history.size() - 1);
    run_begin = -1;
  end

endmodule

module mlse_lms_latency_tb;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  // the specification's fixed loop latency and the limit it must meet
  localparam int LOOP_LATENCY = 8;
  localparam int LOOP_LIMIT = 9;
  localparam int LONGEST = 16;

  logic clk;
  logic hclk;
  real period_ns;
  mlse_env env;

  bit tap_fits[LONGEST + 1];
  bit level_fits[LONGEST + 1];
  int runs;
  int skipped;
  int tap_changes;
  int level_changes;
  bit [7:0][3:0] detector_seen;
  event drained;

  mlse_top_if bus (
    .clk (clk),
    .hclk(hclk)
  );

  `MLSE_TOP_INSTANCE(dut, bus, bus)

  // one probe on every detector of every lane
  `define LMS_PROBE(L, R) \
    mlse_lms_probe #(.LANE(L), .DETECTOR(R)) u_probe_``L``_``R ( \
      .clk           (clk), \
      .start         (dut.u_lane_``L.pair_first[R]), \
      .decision_valid(dut.u_lane_``L.g_detector[R].decision_valid), \
      .decision_first(dut.u_lane_``L.g_detector[R].decision_first), \
      .level_first   (dut.u_lane_``L.g_detector[R].decision_level_first), \
      .level_second  (dut.u_lane_``L.g_detector[R].decision_level_second), \
      .equalized     (dut.u_lane_``L.g_detector[R].equalized), \
      .level         (dut.u_lane_``L.level[R]), \
      .tap           (dut.u_lane_``L.tap[R]), \
      .sample        (dut.u_lane_``L.g_detector[R].sample) \
    );

  `define LMS_LANE_PROBES(L) \
    `LMS_PROBE(L, 0) \
    `LMS_PROBE(L, 1) \
    `LMS_PROBE(L, 2) \
    `LMS_PROBE(L, 3)

  `LMS_LANE_PROBES(0)
  `LMS_LANE_PROBES(1)
  `LMS_LANE_PROBES(2)
  `LMS_LANE_PROBES(3)
  `LMS_LANE_PROBES(4)
  `LMS_LANE_PROBES(5)
  `LMS_LANE_PROBES(6)
  `LMS_LANE_PROBES(7)

  function automatic void note_run(int lane, int detector, bit run_tap_fits[LONGEST + 1],
                                   bit run_level_fits[LONGEST + 1], int run_tap_changes, int run_level_changes);
    runs++;
    detector_seen[lane][detector] = 1;
    tap_changes += run_tap_changes;
    level_changes += run_level_changes;
    for (int latency = 1; latency <= LONGEST; latency++) begin
      tap_fits[latency] &= run_tap_fits[latency];
      level_fits[latency] &= run_level_fits[latency];
    end
  endfunction

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9645;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #0.377;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #(20000.0 * 0.9645);
    $display("LMS FAIL: watchdog after 20000 cycles");
    $error("watchdog");
    $finish;
  end

  // bursts of several ONUs on all eight lanes, with channel noise
  initial begin
    int at;
    runs = 0;
    skipped = 0;
    tap_changes = 0;
    level_changes = 0;
    detector_seen = '0;
    foreach (tap_fits[latency]) begin
      tap_fits[latency] = latency > 0;
      level_fits[latency] = latency > 0;
    end
    env = new(bus, 3);
    env.quiet_pins();
    repeat (4)
      @(posedge clk);
    env.start();
    env.reset_port();
    env.configure();
    env.enter50();
    env.new_frame(3000);
    at = env.pack(env.first_start(), '{4097, 2049, 1025, 4097, 700}, '{21, 22, 23});
    env.wait_drained(at / 48 + 800);
    env.check_plans();
    void'(env.finish());
    -> drained;
    #1;
    report();
    $finish;
  end

  task automatic report();
    int tap_latency;
    int level_latency;
    int tap_count;
    int level_count;
    bit failed;
    tap_count = 0;
    level_count = 0;
    tap_latency = 0;
    level_latency = 0;
    for (int latency = LONGEST; latency >= 1; latency--) begin
      if (tap_fits[latency]) begin
        tap_count++;
        tap_latency = latency;
      end
      if (level_fits[latency]) begin
        level_count++;
        level_latency = latency;
      end
    end
    $display("FIGURE lms_runs %0d", runs);
    $display("FIGURE lms_runs_with_unknown_values %0d", skipped);
    $display("FIGURE lms_tap_changes %0d", tap_changes);
    $display("FIGURE lms_level_changes %0d", level_changes);
    $display("FIGURE lms_tap_latency %0d", tap_count == 1 ? tap_latency : -1);
    $display("FIGURE lms_level_latency %0d", level_count == 1 ? level_latency : -1);
    failed = env.failures() != 0;
    if (env.failures() != 0)
      $display("CHECK FAIL the bench saw %0d failures", env.failures());
    if (detector_seen != '1) begin
      failed = 1;
      $display("CHECK FAIL detectors without a measured run: %b", ~detector_seen);
    end
    if (tap_changes == 0 || level_changes == 0) begin
      failed = 1;
      $display("CHECK FAIL no tap or level moved, so no latency can be measured");
    end
    if (tap_count != 1 || level_count != 1) begin
      failed = 1;
      $display("CHECK FAIL %0d latencies explain the taps and %0d the levels, where exactly one must", tap_count,
               level_count);
    end else if (tap_latency != LOOP_LATENCY || level_latency != LOOP_LATENCY || tap_latency > LOOP_LIMIT ||
                 level_latency > LOOP_LIMIT) begin
      failed = 1;
      $display("CHECK FAIL loop latency %0d cycles to the taps and %0d to the levels, the specification fixes %0d",
               tap_latency, level_latency, LOOP_LATENCY);
    end
    if (failed) begin
      $display("LMS FAIL: loop latency taps %0d, levels %0d, over %0d runs", tap_count == 1 ? tap_latency : -1,
               level_count == 1 ? level_latency : -1, runs);
      $error("lms loop latency check failed");
    end else
      $display("LMS PASS: loop latency %0d cycles to taps and levels over %0d runs on 32 detectors, limit %0d",
               tap_latency, runs, LOOP_LIMIT);
  endtask

endmodule
