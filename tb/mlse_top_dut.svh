// mlse_top with its inputs from one mlse_top_if and its outputs to another, usually the same
`define MLSE_TOP_INSTANCE(NAME, IN, OUT) \
  mlse_top NAME ( \
    .clk           (IN.clk), \
    .rst_n         (IN.rst_n), \
    .hclk          (IN.hclk), \
    .hresetn       (IN.hresetn), \
    .smp_data      (IN.smp_data), \
    .smp_valid     (IN.smp_valid), \
    .mac_frame_sync(IN.mac_frame_sync), \
    .mac_bwm_valid (IN.mac_bwm_valid), \
    .mac_bwm_ready (OUT.mac_bwm_ready), \
    .mac_bwm_data  (IN.mac_bwm_data), \
    .mac_dec_valid (OUT.mac_dec_valid), \
    .mac_dec_data  (OUT.mac_dec_data), \
    .mac_dec_count (OUT.mac_dec_count), \
    .mac_dec_first (OUT.mac_dec_first), \
    .mac_dec_last  (OUT.mac_dec_last), \
    .mac_dec_onu   (OUT.mac_dec_onu), \
    .mac_dec_status(OUT.mac_dec_status), \
    .ahb_hsel      (IN.ahb_hsel), \
    .ahb_haddr     (IN.ahb_haddr), \
    .ahb_htrans    (IN.ahb_htrans), \
    .ahb_hwrite    (IN.ahb_hwrite), \
    .ahb_hsize     (IN.ahb_hsize), \
    .ahb_hburst    (IN.ahb_hburst), \
    .ahb_hprot     (IN.ahb_hprot), \
    .ahb_hwdata    (IN.ahb_hwdata), \
    .ahb_hready    (OUT.ahb_hready), \
    .ahb_hreadyout (OUT.ahb_hreadyout), \
    .ahb_hrdata    (OUT.ahb_hrdata), \
    .ahb_hresp     (OUT.ahb_hresp), \
    .vdd_sw_req    (OUT.vdd_sw_req), \
    .vdd_sw_good   (IN.vdd_sw_good), \
    .scan_en       (IN.scan_en), \
    .test_mode     (IN.test_mode), \
    .scan_in       (IN.scan_in), \
    .scan_out      (OUT.scan_out) \
  );
