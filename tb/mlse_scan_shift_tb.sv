`include "tb/mlse_top_dut.svh"

module mlse_scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 19;
  localparam string LEVEL = "mlse_top";
`else
  localparam int CHAINS = 2;
  localparam string LEVEL = "mlse_lane";
`endif
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk;
  logic hclk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int chain_count;
  int length[CHAINS];
  bit invert[CHAINS];
  int longest;
  int errors;

  `include "scan_clamps.svh"

  // both clocks run together at the shift period
  initial begin
    clk = 0;
    forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(clk)
    hclk = clk;

`ifdef SCAN_TOP
  logic scan_en;
  logic test_mode;

  mlse_top_if bus (
    .clk (clk),
    .hclk(hclk)
  );

  // functional inputs at rest
  assign bus.rst_n = 1'b1;
  assign bus.hresetn = 1'b1;
  assign bus.smp_data = '0;
  assign bus.smp_valid = 1'b0;
  assign bus.mac_frame_sync = 1'b0;
  assign bus.mac_bwm_valid = 1'b0;
  assign bus.mac_bwm_data = '0;
  assign bus.ahb_hsel = 1'b0;
  assign bus.ahb_haddr = '0;
  assign bus.ahb_htrans = '0;
  assign bus.ahb_hwrite = 1'b0;
  assign bus.ahb_hsize = '0;
  assign bus.ahb_hburst = '0;
  assign bus.ahb_hprot = '0;
  assign bus.ahb_hwdata = '0;
  assign bus.vdd_sw_good = 1'b1;
  assign bus.scan_en = scan_en;
  assign bus.test_mode = test_mode;
  assign bus.scan_in = scan_in;
  assign scan_out = bus.scan_out;

  `MLSE_TOP_INSTANCE(dut, bus, bus)

  // Lanes 4 to 7 reach scan_out through their clamps, which hold their state
  // in test mode. The clamps are held open, as software leaves them after a
  // 50G entry, because that sequence is too slow to run on the netlist.
  task automatic prepare();
    open_clamps();
    test_mode = 1;
    scan_en = 1;
  endtask
`else
  logic scan_en;

  mlse_lane dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_data    ('0),
    .win_valid   (1'b0),
    .win_len     ('0),
    .win_off     ('0),
    .win_onu     ('0),
    .coef_default('0),
    .coef_req    (1'b0),
    .coef_write  (1'b0),
    .coef_onu    ('0),
    .coef_half   (1'b0),
    .coef_wdata  ('0),
    .coef_ack    (),
    .coef_rdata  (),
    .dec_rd      (1'b0),
    .dec_first   (1'b0),
    .dec_data    (),
    .dec_head    (),
    .stat_ready  (),
    .stat_done   (),
    .stat_busy   (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic prepare();
    open_clamps();
    scan_en = 1;
  endtask
`endif

  // one shift cycle: the output is sampled before the input moves
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = value;
  endtask

  // A random burst and then zeros enter every chain from its unknown start.
  // The chain's length is the one delay at which scan_out repeats the input
  // from the burst to the end. The zeros behind the burst keep most
  // flip-flops still, which makes the netlist run faster.
  task automatic run_chains();
    localparam int BURST = 512;
    logic [CHAINS-1:0] sent[$];
    logic [CHAINS-1:0] seen[$];
    int total;

    total = BURST + longest + 64;
    for (int cycle = 0; cycle <= total; cycle++) begin
      logic [CHAINS-1:0] value;
      logic [CHAINS-1:0] out;
      value = cycle < BURST ? CHAINS'({$urandom, $urandom}) : '0;
      shift(value, out);
      sent.push_back(value);
      seen.push_back(out);
    end

    for (int k = 0; k < chain_count; k++) begin
      int found;
      int polarity;
      found = -1;
      for (int delay = 1; delay + BURST <= total && found < 0; delay++)
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          bit matched;
          matched = 1;
          for (int cycle = delay; cycle <= total && matched; cycle++)
            matched = seen[cycle][k] === (sent[cycle - delay][k] ^ 1'(flip));
          if (matched) begin
            found = delay;
            polarity = flip;
          end
        end
      if (found < 0) begin
        errors++;
        $error("chain %0d: scan_out never repeats scan_in, broken or unknown (last value %b)", k, seen[total][k]);
      end else if (found != length[k] || polarity != int'(invert[k])) begin
        errors++;
        $error("chain %0d: shifts through %0d flip-flops, %0s, where the netlist's chain has %0d, %0s", k, found,
               polarity ? "inverting" : "not inverting", length[k], invert[k] ? "inverting" : "not inverting");
      end
    end
  endtask

  initial begin
    string text;
    errors = 0;
    void'($urandom(7));
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("SCAN FAIL %s: chain count missing or not %0d", LEVEL, CHAINS);
      $error("no chain table");
      $finish;
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", k), value)) begin
        $display("SCAN FAIL %s: no length or polarity for chain %0d", LEVEL, k);
        $error("no chain table");
        $finish;
      end
      invert[k] = value[0];
      if (length[k] > longest)
        longest = length[k];
    end

    prepare();
    run_chains();

    text = "";
    for (int k = 0; k < CHAINS; k++)
      text = {text, $sformatf(" %0d", length[k])};
    if (errors == 0)
      $display("SCAN PASS %s: %0d chains shifted, lengths%s as in the netlist", LEVEL, CHAINS, text);
    else
      $display("SCAN FAIL %s: %0d errors over %0d chains of lengths%s", LEVEL, errors, CHAINS, text);
    $finish;
  end

endmodule
