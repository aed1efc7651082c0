`include "tb/mlse_top_dut.svh"

module mlse_xprop_tb;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  logic clk;
  logic hclk;
  real period_ns;
  string test;
  mlse_env env;
  bit power_off;
  bit settled;
  bit checking;
  int cycle;
  int unknown_outputs;
  int output_differences;
  int register_leak_count;
  int leak_reports;

  mlse_top_if bus (
    .clk (clk),
    .hclk(hclk)
  );

  // the reference copy sees the same inputs and keeps its own outputs
  mlse_top_if twin (
    .clk (clk),
    .hclk(hclk)
  );

  `MLSE_TOP_INSTANCE(dut, bus, bus)

  `MLSE_TOP_INSTANCE(reference, bus, twin)

  `include "xprop_checks.svh"

  function automatic void report_leak(string name, int at);
    leak_reports++;
    if (leak_reports <= 20)
      $display("CHECK FAIL cycle %0d: %s is unknown, and known in the reference copy", at, name);
  endfunction

  // clocks, as in the main bench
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
    #(30000.0 * 0.9645);
    $display("CHECK FAIL watchdog: run %s still going after 30000 cycles", test);
    $display("XPROP FAIL %s: watchdog", test);
    $error("watchdog");
    $finish;
  end

  // control outputs after reset, on the clock that launches them
  function automatic void unknown_output(string name, logic [63:0] value);
    unknown_outputs++;
    if (unknown_outputs <= 20)
      $display("CHECK FAIL cycle %0d: %s is %b after reset", cycle, name, value);
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(bus.mac_bwm_ready))
        unknown_output("mac_bwm_ready", 64'(bus.mac_bwm_ready));
      if ($isunknown(bus.mac_dec_valid))
        unknown_output("mac_dec_valid", 64'(bus.mac_dec_valid));
      if ($isunknown(bus.mac_dec_first))
        unknown_output("mac_dec_first", 64'(bus.mac_dec_first));
      if ($isunknown(bus.mac_dec_last))
        unknown_output("mac_dec_last", 64'(bus.mac_dec_last));
      if ($isunknown(bus.mac_dec_count))
        unknown_output("mac_dec_count", 64'(bus.mac_dec_count));
      if ($isunknown(bus.mac_dec_status))
        unknown_output("mac_dec_status", 64'(bus.mac_dec_status));
      if ($isunknown(bus.vdd_sw_req))
        unknown_output("vdd_sw_req", 64'(bus.vdd_sw_req));
      if ($isunknown(bus.scan_out))
        unknown_output("scan_out", 64'(bus.scan_out));
      if (bus.mac_dec_valid === 1'b1 && $isunknown({bus.mac_dec_data, bus.mac_dec_onu}))
        unknown_output("mac_dec_data or mac_dec_onu with mac_dec_valid", 64'(bus.mac_dec_data));
    end
    if (settled) begin
      register_leak_count += register_leaks(cycle);
      compare_outputs();
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(bus.ahb_hreadyout))
        unknown_output("ahb_hreadyout", 64'(bus.ahb_hreadyout));
      if ($isunknown(bus.ahb_hresp))
        unknown_output("ahb_hresp", 64'(bus.ahb_hresp));
      if (bus.ahb_hreadyout === 1'b1 && env.ahb_pending && !env.ahb_write && $isunknown(bus.ahb_hrdata))
        unknown_output("ahb_hrdata at the end of a read", 64'(bus.ahb_hrdata));
    end
  end

  // every output of the copy under test against the reference copy
  task automatic compare_outputs();
    logic [511:0] mine;
    logic [511:0] theirs;
    mine = {bus.mac_bwm_ready, bus.mac_dec_valid, bus.mac_dec_data, bus.mac_dec_count, bus.mac_dec_first,
            bus.mac_dec_last, bus.mac_dec_onu, bus.mac_dec_status, bus.ahb_hreadyout, bus.ahb_hrdata,
            bus.ahb_hresp, bus.vdd_sw_req, bus.scan_out};
    theirs = {twin.mac_bwm_ready, twin.mac_dec_valid, twin.mac_dec_data, twin.mac_dec_count, twin.mac_dec_first,
              twin.mac_dec_last, twin.mac_dec_onu, twin.mac_dec_status, twin.ahb_hreadyout, twin.ahb_hrdata,
              twin.ahb_hresp, twin.vdd_sw_req, twin.scan_out};
    if (mine !== theirs) begin
      output_differences++;
      if (output_differences <= 10)
        $display("CHECK FAIL cycle %0d: outputs differ from the reference copy, %h against %h", cycle, mine, theirs);
    end
  endtask

  // 50G with lanes 4 to 7 in use, then 25G, with an access to each kind of lane
  task automatic run_control();
    bit [63:0] data;
    int waits;
    int at;
    env.configure();
    env.enter50();
    env.new_frame(2500);
    at = env.pack(env.first_start(), '{2049, 513, 1025, 700}, '{11, 12, 13});
    env.coef_read(6, 11, 0, data, 0, waits);
    env.wait_drained(at / 48 + 800);
    env.enter25();
    env.coef_read(5, 11, 1, data, 1, waits);
    env.new_frame(2000);
    at = env.pack(env.first_start(), '{1025, 300}, '{14, 15});
    env.wait_drained(at / 24 + 600);
    env.check_plans();
    env.check_quiet();
  endtask

  // 25G traffic with lanes 4 to 7 unpowered, and a 50G request that the rail never answers
  task automatic run_power_off();
    bit [31:0] status;
    bit [63:0] data;
    int waits;
    int at;
    env.configure();
    env.new_frame(3000);
    at = env.pack(env.first_start(), '{1025, 2049, 513, 300}, '{5, 133, 7});
    env.coef_read(5, 5, 0, data, 1, waits);
    env.coef_read(1, 5, 0, data, 0, waits);
    env.wait_drained(at / 24 + 600);
    env.switch_broken = 1;
    env.ahb.write(REG_SEQ_TIMEOUT, 400);
    env.ahb.write(REG_CTRL, 1);
    env.wait_mode(1, 300, status);
    if (status[ST_MODE] || !status[ST_SEQ_ERROR] || status[15:8] != 8'h0F)
      env.fail($sformatf("50G request without the rail: STATUS 0x%08h", status));
    env.new_frame(2000);
    at = env.pack(env.first_start(), '{700, 1025}, '{9, 10});
    env.wait_drained(at / 24 + 600);
    env.check_plans();
    env.check_quiet();
  endtask

  initial begin
    bit passed;
    cycle = 0;
    settled = 0;
    checking = 0;
    unknown_outputs = 0;
    output_differences = 0;
    register_leak_count = 0;
    leak_reports = 0;
    if (!$value$plusargs("test=%s", test))
      test = "control";
    power_off = test == "power_off";
    if (power_off)
      force_switched_outputs();
    env = new(bus, 1);
    env.quiet_pins();

    // Checks and monitors start once the reset has reached every register,
    // because outputs and the clamp enables are unknown for the first two edges
    // of a reset from power-up.
    repeat (4)
      @(posedge clk);
    settled = 1;
    env.start();
    env.reset_port();
    checking = 1;
    case (test)
      "control": run_control();
      "power_off": run_power_off();
      default: env.fail($sformatf("unknown run %s", test));
    endcase
    passed = env.finish();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE registers_checked %0d", CHECKED_REGISTERS);
    $display("FIGURE register_arrays_checked %0d", CHECKED_ARRAYS);
    $display("FIGURE unknown_outputs %0d", unknown_outputs);
    $display("FIGURE outputs_unlike_reference %0d", output_differences);
    $display("FIGURE register_leaks %0d", register_leak_count);
    if (passed && unknown_outputs == 0 && output_differences == 0 && register_leak_count == 0) begin
      $display("XPROP PASS %s: %0d cycles, %0d registers and %0d arrays checked, no unknown output", test, cycle,
               CHECKED_REGISTERS, CHECKED_ARRAYS);
    end else begin
      $display("XPROP FAIL %s: %0d bench failures, %0d unknown outputs, %0d output differences, %0d register leaks",
               test, env.failures(), unknown_outputs, output_differences, register_leak_count);
      $error("four-state run failed");
    end
    $finish;
  end

endmodule
