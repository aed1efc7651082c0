module mlse_lane_tb;

  import mlse_model_pkg::*;
  import mlse_lane_model_pkg::*;

  logic clk;
  real period_ns;
  int errors;
  int cycle;
  string test;
  bit verbose;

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

  lane_model_c model;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9645;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    #(30000.0 * 0.9645);
    $display("CHECK FAIL watchdog: the run is still going after 30000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("CHECK FAIL cycle %0d: %s", cycle, text);
  endfunction

  // the model sees the inputs of the cycle that ends
  always @(posedge clk) begin
    model.clock(rst_n, smp_valid, smp_data, win_valid, win_len, win_off, win_onu, coef_default, coef_req, coef_write,
                coef_onu, coef_half, coef_wdata, dec_rd, dec_first);
    cycle = model.cycle;
  end

  // Every output against the model in every cycle, in the bits that the model defines.
  // scan_out is left out: in the laid-out lane it shows the last flip-flop of its chain.
  function automatic void compare_bits(string name, bit [63:0] actual, bit [63:0] expected, bit [63:0] known);
    if (((actual ^ expected) & known) != 0)
      fail($sformatf("%s is %0h, model %0h", name, actual, expected));
  endfunction

  always @(negedge clk) begin
    if (model != null && model.reset_seen) begin
      compare_bits("dec_data", dec_data, model.dec_data, model.dec_data_known);
      compare_bits("dec_head", 64'(dec_head), 64'(model.dec_head), 64'(model.dec_head_known));
      compare_bits("coef_rdata", coef_rdata, model.coef_rdata, {64{model.coef_rdata_known}});
      compare_bits("coef_ack", 64'(coef_ack), 64'(model.coef_ack), 64'(model.status_known));
      compare_bits("stat_ready", 64'(stat_ready), 64'(model.stat_ready), 64'(model.status_known));
      compare_bits("stat_done", 64'(stat_done), 64'(model.stat_done), 64'(model.status_known));
      compare_bits("stat_busy", 64'(stat_busy), 64'(model.stat_busy), 64'(model.status_known));
    end
  end

  // line: sample k is 8 (b(k) + b(k-1)) with b = +-1, plus noise and a small post-cursor
  bit [31:0] line_state;
  bit        line_previous;
  int        noise;
  int        echo;
  int        amplitude;
  int        echo_previous;

  function automatic bit [31:0] random_next();
    line_state ^= line_state << 13;
    line_state ^= line_state >> 17;
    line_state ^= line_state << 5;
    return line_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % 32'(limit));
  endfunction

  function automatic bit [287:0] next_word();
    bit [287:0] word;
    for (int i = 0; i < 48; i++) begin
      bit level;
      int value;
      level = random_next() >> 7;
      value = (level ? amplitude : -amplitude) + (line_previous ? amplitude : -amplitude);
      value += echo * echo_previous / 8;
      if (noise > 0)
        value += random_below(2 * noise + 1) - noise;
      echo_previous = level ? 8 : -8;
      line_previous = level;
      word[6 * i +: 6] = 6'(clip(value, -32, 31));
    end
    return word;
  endfunction

  // plan of windows, issued when the readiness rule allows
  typedef struct {
    int length;
    int offset;
    int onu;
  } plan_t;

  plan_t plan[$];
  int q;
  bit stream_on;
  int phase;
  int held_back;
  int held_for_set;
  int last_command;

  // what the commands met, from the model's schedule
  int peak_in_flight;
  int peak_sets;
  int overtaken;
  int returned;
  int reloaded;
  int between;
  bit seen_onu[256];

  // merge: entries released at stat_done, read one a cycle or slower
  int order[$];
  int released;
  bit first_pending;
  int read_gap;
  int read_wait;
  bit read_ahead;
  int ahead_delay;

  // indirect accesses
  typedef struct {
    bit write;
    int onu;
    bit half;
    bit [63:0] data;
  } access_t;

  access_t accesses[$];
  int access_gap;
  int access_wait;
  bit access_with_command;
  int acks;

  // reset, and the clamps of a lost rail
  int reset_at;
  int reset_length;
  bit clamped;

  always @(posedge clk)
    if (coef_ack === 1'b1)
      acks++;

  task automatic drive();
    string reason;
    @(negedge clk);

    // reset
    if (reset_at == cycle) begin
      rst_n = 0;
      plan.delete();
      order.delete();
      released = 0;
      first_pending = 1;
    end
    if (reset_at + reset_length == cycle)
      rst_n = 1;

    // samples at the word rate
    phase++;
    smp_valid = stream_on && (q == 1 || phase % 2 == 0);
    if (smp_valid)
      smp_data = next_word();

    // window command
    win_valid = 0;
    if (plan.size() > 0 && smp_valid && rst_n && cycle + 1 >= last_command + 4) begin
      if (model.accepts(plan[0].length, plan[0].offset, 8'(plan[0].onu), cycle + 1, reason)) begin
        note_command(8'(plan[0].onu), cycle + 1);
        win_valid = 1;
        if (verbose)
          $display("BENCH cycle %0d: command D %0d o %0d onu %0d arrives %0d", cycle, plan[0].length, plan[0].offset,
                   plan[0].onu, cycle + 1);
        win_len = 10'(plan[0].length);
        win_off = 6'(plan[0].offset);
        win_onu = 8'(plan[0].onu);
        last_command = cycle;
        begin
          window_c shape;
          burst_c owner;
          owner = new();
          owner.length = plan[0].length;
          owner.payload_start = plan[0].offset + WARMUP + CENTRE;
          shape = new(owner, 0);
          order.push_back(shape.entries);
          if (read_ahead)
            ahead_delay = 0;
        end
        void'(plan.pop_front());
      end else begin
        held_back++;
        if (reason == " no free set")
          held_for_set++;
      end
    end

    // decision reads
    dec_rd = 0;
    dec_first = 0;
    if (stat_done === 1'b1 && !read_ahead && order.size() > 0) begin
      released += order[0];
      void'(order.pop_front());
    end
    if (read_ahead && order.size() > 0) begin
      ahead_delay++;
      if (ahead_delay > 6) begin
        released += order[0];
        void'(order.pop_front());
      end
    end
    if (read_wait > 0)
      read_wait--;
    else if (released > 0 && rst_n) begin
      dec_rd = 1;
      dec_first = first_pending;
      released--;
      read_wait = read_gap;
    end
    if (dec_rd)
      first_pending = 0;
    if (!dec_rd && released == 0)
      first_pending = 1;

    // indirect access, one cycle of coef_req
    coef_req = 0;
    if (access_wait > 0)
      access_wait--;
    else if (accesses.size() > 0 && (!access_with_command || win_valid)) begin
      coef_req = 1;
      coef_write = accesses[0].write;
      coef_onu = 8'(accesses[0].onu);
      coef_half = accesses[0].half;
      coef_wdata = accesses[0].data;
      void'(accesses.pop_front());
      access_wait = access_gap;
    end

    // a lost rail: the spine's clamps hold every input low
    if (clamped) begin
      rst_n = 0;
      smp_valid = 0;
      smp_data = '0;
      win_valid = 0;
      win_len = '0;
      win_off = '0;
      win_onu = '0;
      coef_default = '0;
      coef_req = 0;
      coef_write = 0;
      coef_onu = '0;
      coef_half = 0;
      coef_wdata = '0;
      dec_rd = 0;
      dec_first = 0;
    end
  endtask

  // windows in flight and sets held when a command arrives, and the onus that it meets
  function automatic void note_command(bit [7:0] onu, int at);
    int in_flight;
    int sets;
    int set;
    set = model.holder(onu, at);
    in_flight = model.running(at) + 1;
    sets = 1;
    for (int s = 0; s < SETS; s++)
      if (s != set && !model.set_empty(s, at))
        sets++;
    if (in_flight > peak_in_flight)
      peak_in_flight = in_flight;
    if (sets > peak_sets)
      peak_sets = sets;
    if (model.windows.size() > 0) begin
      lane_window_c newest;
      newest = model.windows[model.windows.size() - 1];
      if (newest.shape.onu != onu && model.finish_of(newest, 0) > at)
        overtaken++;
      if (newest.shape.onu != onu && set >= 0)
        returned++;
    end
    if (set < 0 && seen_onu[onu])
      reloaded++;
    seen_onu[onu] = 1;
  endfunction

  // run until the plan and the reads are done and the lane is idle
  task automatic drain(int limit = 20000);
    int start;
    start = cycle;
    while ((plan.size() > 0 || order.size() > 0 || released > 0 || stat_busy !== 1'b0 || accesses.size() > 0
            || dec_rd === 1'b1) && cycle - start < limit)
      drive();
    repeat (4)
      drive();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      drive();
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (stat_ready !== 1'b1 && cycle - start < 400)
      drive();
    if (stat_ready !== 1'b1)
      fail("stat_ready not high 400 cycles after reset");
  endtask

  task automatic add(int length, int offset, int onu);
    plan_t p;
    p.length = length;
    p.offset = offset;
    p.onu = onu;
    plan.push_back(p);
  endtask

  task automatic access(bit write, int onu, bit half, bit [63:0] data);
    access_t a;
    a.write = write;
    a.onu = onu;
    a.half = half;
    a.data = data;
    accesses.push_back(a);
  endtask

  function automatic bit [63:0] random_word();
    return {random_next(), random_next()};
  endfunction

  // coefficient rows near the default, so that a written row still decides
  function automatic bit [127:0] near_default(int spread);
    int taps[7];
    int levels[4];
    foreach (taps[i])
      taps[i] = random_below(2 * spread + 1) - spread;
    taps[CENTRE] = 1024 + random_below(2 * spread + 1) - spread;
    levels[0] = -32 + random_below(5) - 2;
    levels[1] = random_below(5) - 2;
    levels[2] = random_below(5) - 2;
    levels[3] = 32 + random_below(5) - 2;
    return coef_row(taps, 30 + random_below(5), levels);
  endfunction

  // the rail lost for some cycles, then a reset of the minimum length and the fill
  task automatic lose_rail(int cycles);
    bit [127:0] saved;
    saved = coef_default;
    plan.delete();
    accesses.delete();
    clamped = 1;
    repeat (cycles)
      drive();
    clamped = 0;
    coef_default = saved;
    order.delete();
    released = 0;
    first_pending = 1;
    apply_reset(4);
    wait_ready();
  endtask

  // the plan runs until the lane holds the most windows in flight
  task automatic fill_lane();
    int start;
    start = cycle;
    while (model.running(cycle + 1) < WINDOWS_IN_FLIGHT && plan.size() > 0 && cycle - start < 2000)
      drive();
    if (model.running(cycle + 1) < WINDOWS_IN_FLIGHT)
      fail($sformatf("the lane never held %0d windows in flight", WINDOWS_IN_FLIGHT));
  endtask

  task automatic apply_reset(int length);
    reset_at = cycle + 1;
    reset_length = length;
    drive();
    repeat (length)
      drive();
  endtask

  initial begin
    int seed;
    model = new();
    model.verbose = $test$plusargs("verbose");
    errors = 0;
    cycle = 0;
    acks = 0;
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
    q = 1;
    stream_on = 1;
    phase = 0;
    held_back = 0;
    held_for_set = 0;
    peak_in_flight = 0;
    peak_sets = 0;
    overtaken = 0;
    returned = 0;
    reloaded = 0;
    between = 0;
    clamped = 0;
    last_command = 0;
    released = 0;
    first_pending = 1;
    read_gap = 0;
    read_wait = 0;
    read_ahead = 0;
    access_gap = 0;
    access_wait = 0;
    access_with_command = 0;
    reset_at = -100;
    reset_length = 0;
    noise = 0;
    echo = 0;
    amplitude = 8;
    echo_previous = 0;
    line_previous = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    line_state = 32'(seed) * 32'h9E3779B9 + 32'h1234567;

    // reset at the specification's minimum length, then the store fill
    repeat (6)
      @(negedge clk);
    rst_n = 1;
    model.q = q;
    wait_ready();

    case (test)
      // full windows back to back at 50G, a new ONU at every window, on a noisy line
      "workload": begin
        noise = 6;
        echo = 3;
        for (int k = 0; k < 48; k++)
          add(512, k % 48, (16 + 37 * k) % 256);
        drain();
      end

      // full windows back to back at 25G, one ONU for many windows, then two in turn
      "rate25": begin
        q = 2;
        model.q = 2;
        noise = 2;
        for (int k = 0; k < 10; k++)
          add(512, (5 * k) % 48, 40);
        for (int k = 0; k < 8; k++)
          add(512 - k, (11 * k) % 48, 41 + k % 2);
        drain();

        // A short window on the third set, whose last detector waits for a window of 504 symbols
        // that started late, then a new onu whose command arrives in the cycle in which the short
        // window's result comes in, two cycles before its last start. At offset 47 the long
        // window's data reach its detector 0 just after the window ahead of it ends there, so its
        // detector 3 starts 16 cycles after its detector 0, and its 75 pairs put the short
        // window's result on a word of 25G. Accesses to the short window's row run back to back
        // before it. A write to that row then takes the SRAM in the cycle after the command, so
        // its acknowledge does not wait, and the set's write-back two cycles later replaces it.
        access_gap = 0;
        for (int k = 0; k < 9; k++) begin
          lane_window_c ahead;
          lane_window_c short_window;
          int start;
          int finish;
          int last;
          start = cycle;
          add(512, (7 * k) % 48, 60);
          while ((model.windows.size() == 0 || model.windows[model.windows.size() - 1].shape.onu != 60)
                 && cycle - start < 400)
            drive();
          ahead = model.windows[model.windows.size() - 1];
          while (!(cycle + 2 >= model.finish_of(ahead, 0) - 8 && phase % 2 == 1) && cycle - start < 400)
            drive();
          add(504, 47, 61);
          add(4, (5 * k) % 48, 62);
          while (model.windows[model.windows.size() - 1].shape.onu != 62 && cycle - start < 400)
            drive();
          short_window = model.windows[model.windows.size() - 1];
          finish = model.finish_of(short_window, 0);
          last = 0;
          for (int r = 0; r < 4; r++)
            if (short_window.shape.active[r] && model.start_of(short_window, r) > last)
              last = model.start_of(short_window, r);
          while (cycle + 2 < finish - 20 - k && cycle - start < 600)
            drive();
          for (int j = 0; j < 12; j++)
            access(j % 3 == 1, 62, j % 2, random_word());
          while (cycle + 3 < finish && cycle - start < 600)
            drive();
          access(1, 62, k % 2, random_word());
          drive();
          add(1, (11 * k) % 48, 63 + k);
          drive();
          if (short_window.set == 2 && last_command + 1 == finish && last >= finish + 2)
            between++;
          drain();
          access(0, 62, 0, 0);
          access(0, 62, 1, 0);
          drain();
        end
        $display("NOTE %0d new onus arrived with the result of the third set, two cycles before its last start",
                 between);
        if (between == 0)
          fail("no new onu arrived with the result of the third set before its last start");
      end

      // a one-symbol window between full ones, as 512k + 1 payloads leave them, keeps three
      // windows in flight; the rule holds the fourth back
      "in_flight": begin
        noise = 1;
        for (int k = 0; k < 12; k++) begin
          add(512, (7 * k) % 48, 3);
          add(1, (13 * k) % 48, 3);
        end
        for (int k = 0; k < 6; k++) begin
          add(512, (3 * k) % 48, 4 + k % 3);
          add(1, (29 * k) % 48, 5);
          add(200, (17 * k) % 48, 6);
        end
        for (int k = 0; k < 8; k++) begin
          add(512, (11 * k + 40) % 48, 7);
          add(1, (5 * k) % 48, 7);
          add(1, (19 * k) % 48, 8);
          add(512, (37 * k) % 48, 8);
        end
        drain();
        $display("NOTE commands held back by the readiness rule in %0d cycles, at most %0d windows in flight",
                 held_back, peak_in_flight);
        if (held_back == 0)
          fail("the readiness rule never held a command back");
        if (peak_in_flight != WINDOWS_IN_FLIGHT)
          fail($sformatf("at most %0d windows in flight, not %0d", peak_in_flight, WINDOWS_IN_FLIGHT));
      end

      // every set: two, three and four onus in turn, one onu over many windows, new onus
      // behind a long window whose set must stay until its last detector has loaded it, with
      // reads and writes of idle and live rows
      "sets": begin
        noise = 2;
        echo = 1;
        for (int k = 0; k < 6; k++)
          add(300 + 30 * k, (9 * k) % 48, 10 + k % 2);
        drain();
        access(1, 12, 0, near_default(8));
        access(1, 12, 1, near_default(8) >> 64);
        access(0, 12, 0, 0);
        access(0, 12, 1, 0);
        access(0, 10, 0, 0);
        access(0, 11, 1, 0);
        drain();
        for (int k = 0; k < 9; k++)
          add(256 + 16 * k, (19 * k) % 48, 10 + k % 3);
        access_gap = 25;
        access(0, 10, 0, 0);
        access(0, 11, 1, 0);
        access(1, 11, 0, random_word());
        access(0, 12, 0, 0);
        access(1, 12, 1, near_default(8) >> 64);
        drain();
        access_gap = 0;
        access(0, 11, 0, 0);
        access(0, 12, 1, 0);
        for (int k = 0; k < 12; k++)
          add(512 - 40 * (k % 4), (23 * k) % 48, 14 + k % 4);
        drain();
        for (int k = 0; k < 8; k++)
          add(512, (23 * k) % 48, 13);
        drain();
        access(0, 13, 0, 0);
        access(0, 13, 1, 0);
        drain();
        for (int k = 0; k < 6; k++) begin
          add(512, (17 * k) % 48, 20 + 5 * k);
          add(512, (29 * k) % 48, 21 + 5 * k);
          add(1, (7 * k) % 48, 22 + 5 * k);
          add(1, (13 * k) % 48, 23 + 5 * k);
          add(1, (31 * k) % 48, 24 + 5 * k);
        end
        access_gap = 40;
        for (int k = 0; k < 6; k++)
          access(k % 2, 20 + 5 * k, 0, random_word());
        drain();
        for (int k = 0; k < 6; k++)
          access(0, 20 + 5 * k, 0, 0);
        drain();
        $display("NOTE at most %0d sets held, %0d cycles held back for a set", peak_sets, held_for_set);
        if (peak_sets != SETS)
          fail($sformatf("at most %0d sets held, not %0d", peak_sets, SETS));
        // a set for the new window, the four newest and one still writing back: no command waits for one
        if (held_for_set != 0)
          fail($sformatf("commands held back %0d cycles for want of a set", held_for_set));
      end

      // A window of one onu, a newer window of another taken before the first one's result is in,
      // then the first onu again, whose window uses the set with that result. Then a row written
      // by software after an onu's last window, which its next window must use, and a row
      // written while the onu's set is live, which the write-back replaces.
      "adapt": begin
        noise = 3;
        echo = 2;
        for (int k = 0; k < 6; k++) begin
          add(512, (13 * k) % 48, 30 + 2 * k);
          add(512 - 100 * (k % 3), (31 * k) % 48, 31 + 2 * k);
          add(512 - 50 * (k % 2), (7 * k) % 48, 30 + 2 * k);
          drain();
          access(0, 30 + 2 * k, 0, 0);
          access(0, 30 + 2 * k, 1, 0);
          access(0, 31 + 2 * k, 1, 0);
          drain();
        end
        $display("NOTE %0d windows taken before the result of the newest, %0d onus back on a held set",
                 overtaken, returned);
        if (overtaken == 0 || returned == 0)
          fail("no window of an onu came back to its set behind a newer window of another");
        for (int k = 0; k < 4; k++) begin
          bit [127:0] row;
          add(512, (5 * k) % 48, 44);
          add(200, (9 * k) % 48, 44);
          drain();
          row = near_default(6 + k);
          access(1, 44, 0, row[63:0]);
          access(1, 44, 1, row[127:64]);
          access(0, 44, 0, 0);
          access(0, 44, 1, 0);
          drain();
          add(300 + 50 * k, (11 * k) % 48, 44);
          drain();
          access(0, 44, 0, 0);
          access(0, 44, 1, 0);
          drain();
        end
        for (int k = 0; k < 3; k++) begin
          add(512, (3 * k) % 48, 45);
          add(512, (21 * k) % 48, 45);
          idle(30);
          if (model.holder(8'd45, cycle + 6) < 0)
            fail("the write to onu 45 comes after its set's write-back");
          access(1, 45, 1, near_default(4) >> 64);
          drain();
          access(0, 45, 1, 0);
          drain();
        end
        $display("NOTE %0d windows of an onu read back from the sram", reloaded);
        if (reloaded == 0)
          fail("no onu came back after its write-back");
      end

      // indirect reads and writes of live and idle rows under traffic, also in the cycles of a swap
      "access": begin
        noise = 2;
        for (int k = 0; k < 20; k++)
          add(64 + 23 * k, (31 * k) % 48, 50 + k % 5);
        access_gap = 1;
        for (int k = 0; k < 60; k++)
          access(k % 3 == 0, 48 + k % 10, k % 2, {near_default(6)} >> (64 * (k % 2)));
        drain();
        access_with_command = 1;
        access_gap = 0;
        for (int k = 0; k < 12; k++)
          add(40 + 37 * k, (41 * k) % 48, 60 + k % 4);
        for (int k = 0; k < 12; k++)
          access(k % 2, 60 + k % 4, k % 3 == 0, random_word());
        drain();
        access_with_command = 0;
        // requests back to back, of which those in a busy access are ignored
        access_gap = 0;
        for (int k = 0; k < 16; k++)
          access(0, k, k % 2, 0);
        drain();
        if (acks == 0)
          fail("no coef_ack in the run");
      end

      // short and one-symbol windows at every offset
      "offsets": begin
        for (int o = 0; o < 48; o++)
          add(1, o, 70 + o % 2);
        drain();
        for (int o = 0; o < 48; o++)
          add(2 + (o * 7) % 59, o, 72 + o % 3);
        drain();
        for (int o = 0; o < 48; o++)
          add(61 + (o * 13) % 70, 47 - o, 72);
        drain();
        // one-symbol windows take every entry after one whose four parts were written; the
        // one-symbol window between rounds moves the pattern by one entry
        for (int round = 0; round < 3; round++) begin
          for (int k = 0; k < ENTRIES; k++)
            add(k % 2 == 0 ? 16 : 1, (5 * k + round) % 48, 73);
          add(1, round, 73);
        end
        drain();
      end

      // entries read ahead of stat_done, at several distances from the writes
      "read_ahead": begin
        noise = 1;
        read_ahead = 1;
        for (int k = 0; k < 10; k++)
          add(1 + 56 * k, (5 * k) % 48, 80 + k % 2);
        drain();
        read_ahead = 0;
        for (int k = 0; k < 16; k++)
          add(3 + 13 * k, (7 * k) % 48, 80 + k % 3);
        drain();
        read_ahead = 1;
        for (int k = 0; k < 6; k++)
          add(512, (13 * k) % 48, 82);
        drain();
        read_ahead = 0;
        for (int k = 0; k < 12; k++)
          add(1 + 9 * k, (3 * k) % 48, 83);
        drain();
      end

      // resets at the minimum length in traffic, in the fill and in an access, with a new default
      "resets": begin
        noise = 1;
        for (int k = 0; k < 6; k++)
          add(512, (11 * k) % 48, 90 + k % 2);
        idle(60);
        apply_reset(4);
        coef_default = near_default(10);
        idle(100);
        apply_reset(4);
        wait_ready();
        access(0, 90, 0, 0);
        access(0, 200, 1, 0);
        for (int k = 0; k < 6; k++)
          add(100 + 70 * k, (11 * k) % 48, 90 + k % 2);
        drain();
        access(1, 91, 0, random_word());
        drive();
        drive();
        apply_reset(5);
        wait_ready();
        coef_default = coef_reset_value();
        for (int k = 0; k < 4; k++)
          add(512, (19 * k) % 48, 91);
        idle(150);
        read_gap = 3;
        apply_reset(4);
        wait_ready();
        for (int k = 0; k < 4; k++)
          add(30 + 50 * k, (19 * k) % 48, 91);
        drain();
        read_gap = 0;

        // a reset and a lost rail with the most windows in flight
        for (int k = 0; k < 6; k++) begin
          add(512, (5 * k) % 48, 92 + k);
          add(1, (11 * k) % 48, 98 + k);
        end
        fill_lane();
        apply_reset(4);
        wait_ready();
        for (int k = 0; k < 6; k++) begin
          add(512, (7 * k) % 48, 92 + k);
          add(1, (13 * k) % 48, 98 + k);
        end
        fill_lane();
        lose_rail(40);
        for (int k = 0; k < 6; k++)
          add(400 + 20 * k, (3 * k) % 48, 92 + k % 2);
        access(0, 92, 0, 0);
        drain();
      end

      // random windows on a noisy line, random read pace
      "noisy": begin
        noise = 10;
        echo = 4;
        for (int k = 0; k < 48; k++) begin
          add(1 + random_below(512), random_below(48), 100 + 50 * random_below(4));
          if (k % 12 == 11) begin
            read_gap = random_below(3);
            drain();
          end
        end
        drain();
        add(1, 0, 1);
        add(1, 0, 2);
        add(1, 0, 3);
        drain();
        for (int k = 0; k < 4; k++) begin
          access(0, 100 + 50 * k, 0, 0);
          access(0, 100 + 50 * k, 1, 0);
        end
        drain();
      end

      // random windows on a clean line at 25G with idle gaps between groups
      "clean": begin
        q = 2;
        model.q = 2;
        for (int k = 0; k < 24; k++) begin
          add(1 + random_below(512), random_below(48), 110 + random_below(3));
          if (k % 6 == 5) begin
            drain();
            stream_on = 0;
            idle(20);
            stream_on = 1;
          end
        end
        drain();
      end

      // rows at the ends of their ranges on a line of twice the amplitude, so that the
      // levels saturate, with the adapted rows read back
      "saturation": begin
        int taps[7];
        int levels[4];
        amplitude = 16;
        noise = 6;
        echo = 2;
        for (int phase = 0; phase < 2; phase++) begin
          foreach (taps[i])
            taps[i] = 0;
          taps[CENTRE] = 2047;
          for (int j = 0; j < 4; j++)
            levels[j] = phase == 0 ? -249 + 2 * j : 243 + 2 * j;
          coef_default = coef_row(taps, 63, levels);
          apply_reset(4);
          wait_ready();
          for (int k = 0; k < 10; k++)
            add(64 + 49 * k, (7 * k) % 48, 120 + 130 * (k % 2) + k / 2);
          drain();
          add(1, 0, 5);
          add(1, 0, 6);
          add(1, 0, 7);
          drain();
          for (int k = 0; k < 10; k++) begin
            access(0, 120 + 130 * (k % 2) + k / 2, 0, 0);
            access(0, 120 + 130 * (k % 2) + k / 2, 1, 0);
          end
          drain();
        end
      end

      default:
        fail($sformatf("unknown test %s", test));
    endcase

    if (model.errors > 0)
      errors += model.errors;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
