module mlse_lane_tb;

  import mlse_model_pkg::*;

  logic clk;
  real period_ns;
  int errors;
  int cycle;

  logic          rst_n;
  logic          smp_valid;
  logic [287:0]  smp_data;
  logic          win_valid;
  logic [9:0]    win_len;
  logic [5:0]    win_off;
  logic [7:0]    win_onu;
  logic [127:0]  coef_default;
  logic          coef_req;
  logic          coef_write;
  logic [7:0]    coef_onu;
  logic          coef_half;
  logic [63:0]   coef_wdata;
  logic          coef_ack;
  logic [63:0]   coef_rdata;
  logic          dec_rd;
  logic          dec_first;
  logic [63:0]   dec_data;
  logic          dec_head;
  logic          stat_ready;
  logic          stat_done;
  logic          stat_busy;
  logic          scan_en;
  logic [1:0]    scan_in;
  logic [1:0]    scan_out;

  mlse_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .win_valid   (win_valid),
    .win_len     (win_len),
    .win_off     (win_off),
    .win_onu     (win_onu),
    .coef_default(coef_default),
    .coef_req    (coef_req),
    .coef_write  (coef_write),
    .coef_onu    (coef_onu),
    .coef_half   (coef_half),
    .coef_wdata  (coef_wdata),
    .coef_ack    (coef_ack),
    .coef_rdata  (coef_rdata),
    .dec_rd      (dec_rd),
    .dec_first   (dec_first),
    .dec_data    (dec_data),
    .dec_head    (dec_head),
    .stat_ready  (stat_ready),
    .stat_done   (stat_done),
    .stat_busy   (stat_busy),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9645;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // watchdog
  initial begin
    #(4000.0 * 0.9645);
    $display("CHECK FAIL watchdog: the lane run is still going after 4000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string text);
    errors++;
    $display("CHECK FAIL cycle %0d: %s", cycle, text);
  endfunction

  // inputs change at the falling edge, outputs are read just after the rising one
  task automatic step();
    @(negedge clk);
  endtask

  task automatic tick();
    @(posedge clk);
    #0.01;
  endtask

  bit [31:0] noise_state;

  function automatic bit next_bit();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[7];
  endfunction

  // the adapted row of each ONU, as detector 0 hands it on
  bit [127:0] rows[int];

  // one window of D symbols at offset o from a noiseless 1+D line, its decisions read back and
  // compared with the model's detectors on the same samples
  task automatic run_window(int length, int offset, int onu, int seed, bit read_ahead = 0);
    burst_c owner;
    window_c w;
    int samples[];
    bit level;
    int busy_low;
    int wait_cycles;
    int entries;
    bit [63:0] read[$];
    bit head;
    int command_cycle;

    owner = new();
    owner.onu = 8'(onu);
    owner.mode50 = 1;
    owner.length = length;
    owner.frame_base = 0;
    owner.payload_start = offset + WARMUP + CENTRE;
    w = new(owner, 0);

    // the line: sample k of the stream is 8 (b(k) + b(k-1)) with b = +-1
    samples = new[48 * w.words];
    noise_state = 32'(seed) * 32'h9E3779B9 + 1;
    level = 0;
    foreach (samples[k]) begin
      bit previous;
      previous = level;
      level = next_bit();
      samples[k] = (level ? 8 : -8) + (previous ? 8 : -8);
    end

    // command with word 0, then one word a cycle
    for (int j = 0; j < w.words; j++) begin
      step();
      smp_valid = 1;
      for (int i = 0; i < 48; i++)
        smp_data[6*i +: 6] = 6'(samples[48 * j + i]);
      win_valid = j == 0;
      if (j == 0)
        command_cycle = cycle;
      win_len = 10'(length);
      win_off = 6'(offset);
      win_onu = 8'(onu);
    end
    step();
    smp_valid = 0;
    win_valid = 0;

    // Entries read ahead of stat_done are freed, but the window is still in progress and must
    // hold stat_busy by itself. What such a read returns is not defined, so it is not compared.
    if (read_ahead) begin
      for (int e = 0; e < w.entries; e++) begin
        dec_rd = 1;
        dec_first = e == 0;
        step();
      end
      dec_rd = 0;
      dec_first = 0;
    end

    // A window in progress holds stat_busy until it is read. The command and the status each
    // pass a lane register, so the check starts five cycles after the command.
    busy_low = 0;
    wait_cycles = 0;
    while (stat_done !== 1'b1 && wait_cycles < 400) begin
      tick();
      if (stat_busy !== 1'b1 && cycle >= command_cycle + 5)
        busy_low++;
      wait_cycles++;
    end
    if (stat_done !== 1'b1) begin
      fail($sformatf("no stat_done for a window of %0d symbols at offset %0d", length, offset));
      return;
    end
    if (busy_low > 0)
      fail($sformatf("stat_busy low in %0d cycles while a window of %0d symbols was in progress", busy_low, length));

    // read its entries, each two cycles after its request
    entries = read_ahead ? 0 : w.entries;
    fork
      begin
        for (int e = 0; e < entries; e++) begin
          step();
          dec_rd = 1;
          dec_first = e == 0;
        end
        step();
        dec_rd = 0;
        dec_first = 0;
      end
      begin
        tick();
        for (int e = 0; e < entries; e++) begin
          tick();
          read.push_back(dec_data);
          if (e == 0)
            head = dec_head;
        end
      end
    join
    if (!read_ahead)
      compare(w, samples, read, head);

    // and no longer busy once it is read
    wait_cycles = 0;
    while (stat_busy === 1'b1 && wait_cycles < 40) begin
      tick();
      wait_cycles++;
    end
    if (stat_busy !== 1'b0)
      fail($sformatf("stat_busy still high 40 cycles after a window of %0d symbols was read", length));
  endtask

  // the model's detectors from the ONU's row, the default until a window has adapted it
  task automatic compare(window_c w, int samples[], bit [63:0] read[$], bit head);
    int stride;
    bit [127:0] row;
    if (rows.exists(int'(w.onu)))
      row = rows[int'(w.onu)];
    else
      row = coef_reset_value();
    stride = w.sub_length <= 16 ? 16 : w.sub_length <= 32 ? 32 : w.sub_length <= 64 ? 64 : 128;
    for (int r = 0; r < 4; r++)
      if (w.active[r]) begin
        int part[];
        bit decided[];
        bit [127:0] result;
        int first;
        part = new[w.steps[r] + TAPS - 1];
        first = w.offset + r * w.sub_length;
        foreach (part[i])
          part[i] = samples[first + i];
        run_detector(part, w.steps[r], row, decided, result);
        if (r == 0)
          rows[int'(w.onu)] = result;
        for (int i = 0; i < w.sub_len[r]; i++) begin
          int position;
          position = r * stride + i;
          if (read[position / 64][position % 64] != decided[WARMUP + i]) begin
            fail($sformatf("decision %0d of detector %0d, window of %0d symbols at offset %0d: %0b, model %0b", i, r,
                           w.length, w.offset, read[position / 64][position % 64], decided[WARMUP + i]));
            return;
          end
        end
        if (r == 0 && head != decided[WARMUP - 1])
          fail($sformatf("head bit %0b, model %0b", head, decided[WARMUP - 1]));
      end
  endtask

  initial begin
    int limit;
    string test;
    errors = 0;
    cycle = 0;
    rst_n = 0;
    smp_valid = 0;
    smp_data = '0;
    win_valid = 0;
    win_len = '0;
    win_off = '0;
    win_onu = '0;
    coef_default = coef_reset_value();
    coef_req = 0;
    coef_write = 0;
    coef_onu = '0;
    coef_half = 0;
    coef_wdata = '0;
    dec_rd = 0;
    dec_first = 0;
    scan_en = 0;
    scan_in = '0;
    repeat (8)
      step();
    rst_n = 1;

    // the store fill holds stat_busy
    limit = 0;
    while (stat_ready !== 1'b1 && limit < 400) begin
      tick();
      if (limit == 100 && stat_busy !== 1'b1)
        fail("stat_busy low during the store fill");
      limit++;
    end
    if (stat_ready !== 1'b1)
      fail("stat_ready not high 400 cycles after reset");

    if (!$value$plusargs("test=%s", test))
      test = "windows";
    case (test)
      // one window at a time, full, short and one symbol
      "windows": begin
        run_window(512, 0, 3, 1);
        run_window(100, 47, 7, 2);
        run_window(1, 20, 9, 3);
        run_window(512, 31, 3, 4);
      end
      // two windows read before they are done, each followed by one read as usual
      "read_ahead": begin
        run_window(64, 5, 21, 5, 1);
        run_window(100, 47, 7, 2);
        run_window(200, 12, 22, 6, 1);
        run_window(512, 31, 3, 4);
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
