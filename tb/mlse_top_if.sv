interface mlse_top_if (
  input logic clk,
  input logic hclk
);

  logic rst_n;
  logic hresetn;

  logic [287:0] smp_data;
  logic smp_valid;

  logic mac_frame_sync;
  logic mac_bwm_valid;
  logic mac_bwm_ready;
  logic [52:0] mac_bwm_data;
  logic mac_dec_valid;
  logic [47:0] mac_dec_data;
  logic [5:0] mac_dec_count;
  logic mac_dec_first;
  logic mac_dec_last;
  logic [7:0] mac_dec_onu;
  logic [1:0] mac_dec_status;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic vdd_sw_req;
  logic vdd_sw_good;

  // fabric clock period, which the bench's clock generator reads every half period
  real hclk_period_ns = 2.5;

  logic scan_en;
  logic test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  // Single slave on the bus by default. With shared_bus set, another slave answers every
  // cycle in which this one has no data phase, so HREADY is high there whatever HREADYOUT is.
  bit shared_bus = 0;
  logic data_phase;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel & ahb_htrans[1];
  end

  assign ahb_hready = (shared_bus && !data_phase) ? 1'b1 : ahb_hreadyout;

  // The bench classes read the DUT outputs only through these copies, taken at the falling
  // edge. Verilator does not settle when a class reads an interface member that
  // combinational logic drives.
  logic seen_bwm_ready;
  logic seen_dec_valid;
  logic [47:0] seen_dec_data;
  logic [5:0] seen_dec_count;
  logic seen_dec_first;
  logic seen_dec_last;
  logic [7:0] seen_dec_onu;
  logic [1:0] seen_dec_status;
  logic seen_vdd_sw_req;
  logic seen_hreadyout;
  logic seen_hready;
  logic [31:0] seen_hrdata;
  logic seen_hresp;
  int reset_failures;

  always @(negedge clk) begin
    seen_bwm_ready <= mac_bwm_ready;
    seen_dec_valid <= mac_dec_valid;
    seen_dec_data <= mac_dec_data;
    seen_dec_count <= mac_dec_count;
    seen_dec_first <= mac_dec_first;
    seen_dec_last <= mac_dec_last;
    seen_dec_onu <= mac_dec_onu;
    seen_dec_status <= mac_dec_status;
    seen_vdd_sw_req <= vdd_sw_req;
  end

  always @(negedge hclk) begin
    seen_hreadyout <= ahb_hreadyout;
    seen_hready <= ahb_hready;
    seen_hrdata <= ahb_hrdata;
    seen_hresp <= ahb_hresp;
  end

  // no map entry is taken while the core is in reset
  initial
    reset_failures = 0;

  always @(negedge rst_n) begin
    #0.001;
    if (mac_bwm_ready !== 1'b0) begin
      reset_failures++;
      $display("CHECK FAIL at %0t: mac_bwm_ready not low right after rst_n fell", $realtime);
    end
  end

  // A random start can hold rst_n low from time 0 with no falling edge, and the reset then acts
  // only at the first clock edge, so that edge is not judged.
  bit reset_acted = 0;

  always @(negedge rst_n)
    reset_acted = 1;

  always @(posedge clk) begin
    if (!rst_n && reset_acted && mac_bwm_ready !== 1'b0) begin
      reset_failures++;
      $display("CHECK FAIL at %0t: mac_bwm_ready high at a clock edge with rst_n low", $realtime);
    end
    if (!rst_n)
      reset_acted = 1;
  end

  // With check_ready set, HREADYOUT must be high with OKAY at every hclk edge without a data phase
  // of this slave, and at every edge in a fabric reset after its first.
  bit check_ready = 0;
  int ready_failures = 0;
  int fabric_reset_edges = 0;

  always @(posedge hclk) begin
    string phase;
    phase = hresetn ? "without a data phase" : "in a fabric reset";
    if (check_ready && (hresetn ? !data_phase : fabric_reset_edges > 0)
        && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      ready_failures++;
      if (ready_failures <= 20)
        $display("CHECK FAIL at %0t: HREADYOUT %b and HRESP %b at an hclk edge %s", $realtime, ahb_hreadyout,
                 ahb_hresp, phase);
    end
    fabric_reset_edges = hresetn ? 0 : fabric_reset_edges + 1;
  end

endinterface
