module mlse_top_extra_tb;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  logic clk;
  logic hclk;
  real period_ns;
  string test;
  int seed;
  mlse_env env;

  mlse_top_if bus (
    .clk (clk),
    .hclk(hclk)
  );

  mlse_top dut (
    .clk           (clk),
    .rst_n         (bus.rst_n),
    .hclk          (hclk),
    .hresetn       (bus.hresetn),
    .smp_data      (bus.smp_data),
    .smp_valid     (bus.smp_valid),
    .mac_frame_sync(bus.mac_frame_sync),
    .mac_bwm_valid (bus.mac_bwm_valid),
    .mac_bwm_ready (bus.mac_bwm_ready),
    .mac_bwm_data  (bus.mac_bwm_data),
    .mac_dec_valid (bus.mac_dec_valid),
    .mac_dec_data  (bus.mac_dec_data),
    .mac_dec_count (bus.mac_dec_count),
    .mac_dec_first (bus.mac_dec_first),
    .mac_dec_last  (bus.mac_dec_last),
    .mac_dec_onu   (bus.mac_dec_onu),
    .mac_dec_status(bus.mac_dec_status),
    .ahb_hsel      (bus.ahb_hsel),
    .ahb_haddr     (bus.ahb_haddr),
    .ahb_htrans    (bus.ahb_htrans),
    .ahb_hwrite    (bus.ahb_hwrite),
    .ahb_hsize     (bus.ahb_hsize),
    .ahb_hburst    (bus.ahb_hburst),
    .ahb_hprot     (bus.ahb_hprot),
    .ahb_hwdata    (bus.ahb_hwdata),
    .ahb_hready    (bus.ahb_hready),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hrdata    (bus.ahb_hrdata),
    .ahb_hresp     (bus.ahb_hresp),
    .vdd_sw_req    (bus.vdd_sw_req),
    .vdd_sw_good   (bus.vdd_sw_good),
    .scan_en       (bus.scan_en),
    .test_mode     (bus.test_mode),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out)
  );

  // clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9645;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // fabric clock starts at an odd phase of the core clock
  initial begin
    hclk = 0;
    #0.377;
    forever #1.25 hclk = ~hclk;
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
      limit = 20000;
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
