package mlse_tb_pkg;

  import mlse_model_pkg::*;

  localparam bit [31:0] PATTERNS[4] = '{32'hFB058D59, 32'hF994568D, 32'hF8262AD3, 32'hF24A9C6E};
  localparam int PREAMBLE = 40;
  localparam int LEAD_MARGIN = 4 * 48;
  localparam int TOLERANCE = 3;
  localparam int NOISY_TOLERANCE = 9;
  localparam int NOISY_SEED = 3;
  localparam int THRESHOLD_ONU = 150;
  localparam int RESET_SPAN = 300;
  localparam int RAIL_ONU = 170;
  localparam int RAIL_LANE = 6;
  localparam int RAIL_WINDOW = 3;
  // cycle after the frame sync of the stat_done of that window, in the traffic of rail_try
  localparam int RAIL_DONE_CYCLE = 354;

  class random_c;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E3779B9;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // sum of twelve uniforms, close enough to a unit normal for channel noise
    function real normal();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 12; i++)
        sum += uniform();
      return sum - 6.0;
    endfunction
  endclass

  class channel_c;
    real amplitude;
    real precursor;
    real postcursor;

    function new(real gain = 8.0, real leading = 0.0, real trailing = 0.0);
      amplitude = gain;
      precursor = leading;
      postcursor = trailing;
    endfunction
  endclass

  // a channel of its own for every ONU, so that adaptation differs between them
  function automatic channel_c onu_channel(int onu, bit clean);
    channel_c channel;
    if (clean)
      channel = new(8.0, 0.0, 0.0);
    else
      channel = new(7.0 + 0.25 * (onu % 9), 0.3 + 0.15 * (onu % 5), 0.8 - 0.1 * (onu % 7));
    return channel;
  endfunction

  class plan_c;
    bit [7:0] onu;
    int profile;
    int start;
    int length;
    int shift;
    int preamble;
    int flips;
    bit first_line;
    bit data[];
    channel_c channel;
    int outcome;
    bit head_line;
    bit send;
    bit on_line;

    function new();
      shift = 0;
      preamble = PREAMBLE;
      flips = 0;
      first_line = 0;
      outcome = 0;
      send = 1;
      on_line = 1;
    endfunction

    function bit [52:0] entry();
      return {20'(length), 23'(start), 2'(profile), onu};
    endfunction

    function int payload_start();
      return start + shift + DELIMITER;
    endfunction

    function int payload_end();
      return payload_start() + length;
    endfunction
  endclass

  // One map of a map file written by tests/legal_maps.py or tests/study_maps.py. A burst line may add
  // the found delimiter's distance from its nominal place and then the number of data ones that end
  // the payload, and a frame line gives the word at which the next frame starts, its bursts' starts
  // counting from there.
  class map_file_c;
    int number;
    int mode;
    int words;
    int onus[$];
    int starts[$];
    int lengths[$];
    int shifts[$];
    int ones[$];
    int frames[$];
    int frame_words[$];
    string problem;

    // the next map of an open file; 0 at the end of the file or on a line that does not parse
    function bit read(int fd);
      string text;
      string keyword;
      int onu;
      int start;
      int length;
      int shift;
      int tail;
      int frame_word;
      bit in_map;
      onus.delete();
      starts.delete();
      lengths.delete();
      shifts.delete();
      ones.delete();
      frames.delete();
      frame_words.delete();
      problem = "";
      in_map = 0;
      while ($fgets(text, fd) > 0) begin
        if (text.len() < 2 || text[0] == "#")
          continue;
        if ($sscanf(text, "%s", keyword) != 1)
          continue;
        if (!in_map && keyword == "map") begin
          if ($sscanf(text, "map %d mode %d words %d", number, mode, words) != 3 || (mode != 50 && mode != 25)) begin
            problem = {"bad map line: ", text};
            return 0;
          end
          in_map = 1;
        end else if (in_map && keyword == "burst") begin
          if ($sscanf(text, "burst %d %d %d", onu, start, length) != 3) begin
            problem = {"bad burst line: ", text};
            return 0;
          end
          if ($sscanf(text, "burst %d %d %d %d", onu, start, length, shift) != 4)
            shift = 0;
          if ($sscanf(text, "burst %d %d %d %d %d", onu, start, length, shift, tail) != 5)
            tail = 0;
          onus.push_back(onu);
          starts.push_back(start);
          lengths.push_back(length);
          shifts.push_back(shift);
          ones.push_back(tail);
          frames.push_back(frame_words.size());
        end else if (in_map && keyword == "frame") begin
          if ($sscanf(text, "frame %d", frame_word) != 1) begin
            problem = {"bad frame line: ", text};
            return 0;
          end
          frame_words.push_back(frame_word);
        end else if (in_map && keyword == "end")
          return onus.size() > 0;
        else begin
          problem = {"unexpected line: ", text};
          return 0;
        end
      end
      if (in_map)
        problem = "map without its end line";
      return 0;
    endfunction
  endclass

  // the received line of one frame, before quantization
  class line_c;
    real signal[];
    int symbols;
    real noise;
    random_c random;

    function new(int words, real noise_level, int seed);
      symbols = 48 * words;
      signal = new[symbols];
      foreach (signal[i])
        signal[i] = 0.0;
      noise = noise_level;
      random = new(seed);
    endfunction

    function void add(plan_c plan, random_c pick);
      int first;
      int total;
      bit line;
      bit flip[DELIMITER];
      int flipped;
      first = plan.start + plan.shift - plan.preamble;
      total = plan.preamble + DELIMITER + plan.length;
      foreach (flip[i])
        flip[i] = 0;
      flipped = 0;
      while (flipped < plan.flips) begin
        int position;
        position = pick.below(DELIMITER);
        if (!flip[position]) begin
          flip[position] = 1;
          flipped++;
        end
      end
      line = plan.first_line;
      for (int k = 0; k < total; k++) begin
        bit data;
        real a;
        int s;
        if (k < plan.preamble)
          data = 0;
        else if (k < plan.preamble + DELIMITER)
          data = PATTERNS[plan.profile][k - plan.preamble] ^ flip[k - plan.preamble];
        else
          data = plan.data[k - plan.preamble - DELIMITER];
        line = line ^ data;
        if (k == plan.preamble + DELIMITER - 1)
          plan.head_line = line;
        a = line ? 1.0 : -1.0;
        s = first + k;
        if (s - 1 >= 0 && s - 1 < symbols)
          signal[s - 1] += plan.channel.precursor * a;
        if (s >= 0 && s < symbols)
          signal[s] += plan.channel.amplitude * a;
        if (s + 1 >= 0 && s + 1 < symbols)
          signal[s + 1] += plan.channel.amplitude * a;
        if (s + 2 >= 0 && s + 2 < symbols)
          signal[s + 2] += plan.channel.postcursor * a;
      end
    endfunction

    function bit [287:0] word(int m);
      bit [287:0] value;
      for (int i = 0; i < 48; i++) begin
        real v;
        int s;
        int x;
        s = 48 * m + i;
        v = (s >= 0 && s < symbols) ? signal[s] : 0.0;
        if (noise > 0.0)
          v += noise * random.normal();
        x = int'(v);
        if (x > 31)
          x = 31;
        if (x < -32)
          x = -32;
        value[6*i +: 6] = 6'(x);
      end
      return value;
    endfunction
  endclass

  class ahb_master_c;
    virtual mlse_top_if bus;
    int errors;
    int last_waits;
    bit last_error;
    bit last_aborted;

    function new(virtual mlse_top_if port);
      bus = port;
      errors = 0;
    endfunction

    function void idle();
      bus.ahb_hsel = 0;
      bus.ahb_htrans = 2'b00;
      bus.ahb_haddr = 0;
      bus.ahb_hwrite = 0;
      bus.ahb_hsize = 3'd2;
      bus.ahb_hburst = 0;
      bus.ahb_hprot = 4'b0011;
      bus.ahb_hwdata = 0;
    endfunction

    // one single transfer; the address phase is driven now, so a caller that wants the
    // first cycle after a reset calls it right at the release
    task automatic transfer(bit [11:0] address, bit write, bit [31:0] wdata, output bit [31:0] rdata,
                            input bit [2:0] size = 3'd2, input int limit = 400);
      int cycles;
      bit previous_error;
      last_aborted = 0;
      last_error = 0;
      last_waits = 0;
      rdata = 0;
      bus.ahb_hsel = 1;
      bus.ahb_htrans = 2'b10;
      bus.ahb_haddr = address;
      bus.ahb_hwrite = write;
      bus.ahb_hsize = size;
      bus.ahb_hburst = 0;
      cycles = 0;
      do begin
        @(posedge bus.hclk);
        cycles++;
        if (!bus.hresetn) begin
          last_aborted = 1;
          idle();
          return;
        end
      end while (!bus.seen_hready && cycles < limit);
      @(negedge bus.hclk);
      bus.ahb_hsel = 0;
      bus.ahb_htrans = 2'b00;
      bus.ahb_hwdata = write ? wdata : 32'h0;
      previous_error = 0;
      forever begin
        @(posedge bus.hclk);
        if (!bus.hresetn) begin
          last_aborted = 1;
          idle();
          return;
        end
        if (bus.seen_hready)
          break;
        previous_error = bus.seen_hresp;
        last_waits++;
        if (last_waits > limit) begin
          errors++;
          $display("CHECK FAIL AHB %s of 0x%03h: no response after %0d hclk cycles", choose(write, "write", "read"),
                   address, limit);
          last_aborted = 1;
          idle();
          return;
        end
      end
      rdata = bus.seen_hrdata;
      last_error = bus.seen_hresp;
      if (last_error && !previous_error) begin
        errors++;
        $display("CHECK FAIL AHB %s of 0x%03h: error response without its first cycle",
                 choose(write, "write", "read"), address);
      end
      @(negedge bus.hclk);
    endtask

    task automatic write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
      bit [31:0] unused;
      transfer(address, 1, data, unused);
      if (!last_aborted && last_error != expect_error) begin
        errors++;
        $display("CHECK FAIL AHB write of 0x%03h: response %s, expected %s", address,
                 choose(last_error, "ERROR", "OKAY"), choose(expect_error, "ERROR", "OKAY"));
      end
    endtask

    task automatic read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
      transfer(address, 0, 0, data);
      if (!last_aborted && last_error != expect_error) begin
        errors++;
        $display("CHECK FAIL AHB read of 0x%03h: response %s, expected %s", address,
                 choose(last_error, "ERROR", "OKAY"), choose(expect_error, "ERROR", "OKAY"));
      end
    endtask
  endclass

  class mlse_env;
    virtual mlse_top_if bus;
    mlse_model model;
    ahb_master_c ahb;
    random_c random;
    int errors;

    // sample source
    line_c line;
    line_c next_line;
    line_c planned;
    line_c follow;
    bit frame_request;
    int frame_word;
    int sync_word;
    int syncs;
    bit rate50;
    bit phase;
    real noise;
    bit clean;

    // map
    bit [52:0] entries[$];
    bit entry_taken;
    plan_c plans[$];

    // board load switch
    int switch_delay;
    bit switch_broken;
    bit rail_fault;

    // monitors
    bit reset_seen;
    bit reset_in_hclk_cycle;
    bit ahb_pending;
    bit [11:0] ahb_address;
    bit ahb_write;
    int core_cycle;
    int ahb_max_waits;
    int lost_words;

    function new(virtual mlse_top_if port, int seed);
      bus = port;
      model = new();
      ahb = new(port);
      random = new(seed);
      errors = 0;
      rate50 = 0;
      phase = 0;
      noise = 1.0;
      clean = 0;
      frame_request = 0;
      frame_word = 0;
      sync_word = -1;
      syncs = 0;
      line = new(1, 0.0, seed + 1);
      planned = line;
      switch_delay = 40;
      switch_broken = 0;
      rail_fault = 0;
      reset_seen = 0;
      ahb_pending = 0;
      core_cycle = 0;
      ahb_max_waits = 0;
      lost_words = 0;
    endfunction

    function void step(string text);
      if (model.verbose)
        $display("BENCH cycle %0d (%0t): %s", core_cycle, $realtime, text);
    endfunction

    function void fail(string text);
      errors++;
      $display("CHECK FAIL cycle %0d: %s", core_cycle, text);
    endfunction

    function int failures();
      return errors + model.errors + ahb.errors + bus.reset_failures + bus.ready_failures;
    endfunction

    // pins at rest
    function void quiet_pins();
      bus.rst_n = 0;
      bus.hresetn = 0;
      bus.smp_data = 0;
      bus.smp_valid = 0;
      bus.mac_frame_sync = 0;
      bus.mac_bwm_valid = 0;
      bus.mac_bwm_data = 0;
      bus.vdd_sw_good = 0;
      bus.scan_en = 0;
      bus.test_mode = 0;
      bus.scan_in = 0;
      ahb.idle();
    endfunction

    task start();
      fork
        sample_driver();
        map_driver();
        core_monitor();
        reset_monitor();
        ahb_monitor();
        board_switch();
      join_none
    endtask

    // deserializer: a word every cycle in 50G, every other cycle in 25G
    task sample_driver();
      forever begin
        @(negedge bus.clk);
        if (rate50 || phase) begin
          if (frame_request) begin
            line = next_line;
            frame_word = 0;
            frame_request = 0;
            bus.mac_frame_sync = 1;
            sync_word = -1;
          end else if (frame_word == sync_word) begin
            // a frame that follows on the same line, or on the follow line from its first word
            bus.mac_frame_sync = 1;
            sync_word = -1;
            syncs++;
            if (follow != null) begin
              line = follow;
              follow = null;
              frame_word = 0;
            end
          end else
            bus.mac_frame_sync = 0;
          bus.smp_data = line.word(frame_word);
          bus.smp_valid = 1;
          frame_word++;
        end else begin
          bus.smp_valid = 0;
          bus.mac_frame_sync = 0;
        end
        phase = !phase;
      end
    endtask

    task map_driver();
      forever begin
        @(posedge bus.clk or negedge bus.rst_n);
        if (!bus.rst_n) begin
          entries.delete();
          bus.mac_bwm_valid <= 0;
          continue;
        end
        if (bus.mac_bwm_valid && bus.seen_bwm_ready)
          entry_taken = 1;
        @(negedge bus.clk);
        if (entry_taken && entries.size() > 0)
          void'(entries.pop_front());
        entry_taken = 0;
        if (entries.size() > 0 && bus.rst_n) begin
          bus.mac_bwm_valid = 1;
          bus.mac_bwm_data = entries[0];
        end else
          bus.mac_bwm_valid = 0;
      end
    endtask

    task core_monitor();
      dec_word_t word;
      forever begin
        @(posedge bus.clk);
        core_cycle++;
        word.data = bus.seen_dec_data;
        word.count = bus.seen_dec_count;
        word.first = bus.seen_dec_first;
        word.last = bus.seen_dec_last;
        word.onu = bus.seen_dec_onu;
        word.status = bus.seen_dec_status;
        if (bus.seen_dec_valid === 1'b1 && word.status == 2'(STATUS_LOST))
          lost_words++;
        model.clock(bus.rst_n, reset_seen, bus.smp_valid, bus.smp_data, bus.mac_frame_sync, bus.mac_bwm_valid,
                    bus.seen_bwm_ready, bus.mac_bwm_data, bus.seen_dec_valid === 1'b1, word, bus.vdd_sw_good,
                    bus.seen_vdd_sw_req);
        reset_seen = 0;
      end
    endtask

    task reset_monitor();
      forever begin
        @(negedge bus.rst_n);
        reset_seen = 1;
        reset_in_hclk_cycle = 1;
      end
    endtask

    // A response that completes at the first hclk edge after rst_n fell was registered before the
    // core reset, so the access was made before it. The model has already cleared its registers, so
    // the access is left out.
    task ahb_monitor();
      forever begin
        bit reset_before;
        @(posedge bus.hclk);
        reset_before = reset_in_hclk_cycle;
        reset_in_hclk_cycle = 0;
        if (!bus.hresetn) begin
          if (ahb_pending)
            model.ahb_abandoned({ahb_address[11:2], 2'b00}, ahb_write, bus.ahb_hwdata);
          ahb_pending = 0;
          continue;
        end
        if (ahb_pending && bus.seen_hready) begin
          if (!reset_before)
            model.ahb_transfer(ahb_address, ahb_write, bus.ahb_hwdata, bus.seen_hrdata, bus.seen_hresp);
          ahb_pending = 0;
        end
        if (bus.ahb_hsel && bus.ahb_htrans[1] && bus.seen_hready) begin
          ahb_pending = 1;
          ahb_address = bus.ahb_haddr;
          ahb_write = bus.ahb_hwrite;
        end
      end
    endtask

    // the load switch on the board follows the request after a delay
    task board_switch();
      int count;
      count = 0;
      forever begin
        @(negedge bus.clk);
        if (switch_broken || rail_fault || !bus.seen_vdd_sw_req) begin
          bus.vdd_sw_good = 0;
          count = 0;
        end else if (count < switch_delay)
          count++;
        else
          bus.vdd_sw_good = 1;
      end
    endtask

    task cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    task hcycles(int count);
      repeat (count) @(posedge bus.hclk);
    endtask

    // both port resets together, each at its minimum length unless asked longer and released on
    // its own clock
    task reset_port(int length = 4);
      bus.rst_n = 0;
      bus.hresetn = 0;
      fork
        begin
          hcycles(4);
          @(negedge bus.hclk);
          bus.hresetn = 1;
        end
        begin
          cycles(length);
          @(negedge bus.clk);
          bus.rst_n = 1;
        end
      join
      hcycles(4);
    endtask

    task core_reset(int length);
      @(negedge bus.clk);
      bus.rst_n = 0;
      cycles(length);
      @(negedge bus.clk);
      bus.rst_n = 1;
    endtask

    task read_status(output bit [31:0] status);
      ahb.read(REG_STATUS, status);
    endtask

    // software set-up after a core reset
    task configure(bit [127:0] defaults = coef_reset_value(), bit write_defaults = 0);
      bit [31:0] status;
      bit [31:0] id;
      int polls;

      // the bridge answers with an error until the core is out of reset
      polls = 0;
      do begin
        ahb.transfer(REG_ID, 0, 0, id);
        polls++;
      end while ((ahb.last_error || ahb.last_aborted) && polls < 50);
      ahb.write(REG_SEQ_SETTLE, 16);
      ahb.write(REG_SEQ_TIMEOUT, 3000);
      ahb.write(REG_SLICE_THRESHOLD, 8);
      for (int p = 0; p < 4; p++)
        ahb.write(REG_PROFILE_PATTERN + 12'(4 * p), PATTERNS[p]);
      ahb.write(REG_PROFILE_TOL, {4{4'(TOLERANCE)}});
      step("registers written");
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while ((status[11:8] != 4'hF || status[ST_SEQ_BUSY]) && polls < 100);
      step($sformatf("start sequence done, STATUS 0x%08h", status));
      if (status[11:8] != 4'hF)
        fail($sformatf("lanes 0 to 3 not ready after the start sequence, STATUS 0x%08h", status));
      if (write_defaults)
        for (int w = 0; w < 4; w++)
          ahb.write(REG_COEF_DEFAULT + 12'(4 * w), defaults[32*w +: 32]);
    endtask

    task wait_mode(bit mode, int limit = 200, output bit [31:0] status);
      int polls;
      polls = 0;
      do begin
        hcycles(8);
        read_status(status);
        polls++;
      end while ((status[ST_MODE] != mode || status[ST_SEQ_BUSY]) && polls < limit && !status[ST_SEQ_ERROR]);
    endtask

    task enter50(bit expect_done = 1);
      bit [31:0] status;
      ahb.write(REG_CTRL, 1);
      wait_mode(1, 200, status);
      if (expect_done && (!status[ST_MODE] || status[15:8] != 8'hFF))
        fail($sformatf("50G entry did not complete, STATUS 0x%08h", status));
      if (status[ST_MODE])
        rate50 = 1;
    endtask

    task enter25();
      bit [31:0] status;
      ahb.write(REG_CTRL, 0);
      wait_mode(0, 200, status);
      if (status[ST_MODE] || status[15:8] != 8'h0F)
        fail($sformatf("25G entry did not complete, STATUS 0x%08h", status));
      rate50 = 0;
    endtask

    // a new frame with its own line, started with the next valid word
    task new_frame(int words, bit wait_start = 1);
      step("new frame");
      next_line = new(words, noise, random.next());
      planned = next_line;
      frame_request = 1;
      if (wait_start) begin
        while (frame_request)
          @(posedge bus.clk);
        @(posedge bus.clk);
      end
    endtask

    function int frame_symbol();
      return 48 * frame_word;
    endfunction

    // the earliest nominal start that the lead rule accepts with margin
    function int first_start(int extra = 0);
      return frame_symbol() + SEARCH_SPAN + LEAD_MIN + LEAD_MARGIN + extra;
    endfunction

    // a payload start at a given offset of a word, at or after a symbol
    function int start_at_offset(int from, int offset);
      int start;
      start = from;
      while ((start + DELIMITER) % 48 != offset)
        start++;
      return start;
    endfunction

    function plan_c burst(int onu, int start, int length, int profile = 0);
      plan_c plan;
      plan = make_plan(onu, start, length, profile);
      place(plan);
      return plan;
    endfunction

    function real cycles_per_symbol();
      return rate50 ? 1.0 / 48.0 : 1.0 / 24.0;
    endfunction

    task wait_symbol(int symbol);
      while (frame_symbol() < symbol)
        @(posedge bus.clk);
    endtask

    function plan_c make_plan(int onu, int start, int length, int profile = 0);
      plan_c plan;
      plan = new();
      plan.onu = 8'(onu);
      plan.profile = profile;
      plan.start = start;
      plan.length = length;
      plan.first_line = random.below(2);
      plan.data = new[length];
      foreach (plan.data[i])
        plan.data[i] = random.below(2);
      plan.channel = onu_channel(onu, clean);
      return plan;
    endfunction

    // put the burst on the line and its entry in the map
    function void place(plan_c plan);
      reference_c sent;
      if (plan.on_line)
        planned.add(plan, random);
      if (plan.send) begin
        entries.push_back(plan.entry());
        sent = new();
        foreach (plan.data[i])
          sent.data.push_back(plan.data[i]);
        model.reference_queue.push_back(sent);
        plans.push_back(plan);
      end
    endfunction

    // bursts at the minimum gap from a start symbol; returns the symbol after the last gap
    function int pack(int start, int lengths[$], int onus[$], int extra_gap = 0);
      int at;
      at = start;
      foreach (lengths[i]) begin
        plan_c plan;
        plan = make_plan(onus[i % onus.size()], at, lengths[i]);
        place(plan);
        at += lengths[i] + GAP_MIN + extra_gap;
      end
      return at;
    endfunction

    task wait_drained(int limit);
      int count;
      step("waiting for the port to drain");
      count = 0;
      while (count < limit && (entries.size() > 0 || !model.drained())) begin
        cycles(16);
        count += 16;
      end
      if (entries.size() > 0 || !model.drained())
        fail($sformatf("port not drained after %0d cycles: %0d entries unsent, %0d records open", limit,
                       entries.size(), model.order.size()));
      cycles(64);
    endtask

    // check the map and search outcomes that the plans intended
    function void check_plans();
      if (model.history.size() != plans.size())
        fail($sformatf("%0d map entries sent, %0d accepted", plans.size(), model.history.size()));
      foreach (plans[i]) begin
        burst_c b;
        if (i >= model.history.size())
          break;
        b = model.history[i];
        if (b.kind != plans[i].outcome)
          fail($sformatf("map entry %0d (onu %0d start %0d) ended as kind %0d, planned %0d", i, plans[i].onu,
                         plans[i].start, b.kind, plans[i].outcome));
        else if (b.kind == 0 && b.payload_start != plans[i].payload_start())
          fail($sformatf("delimiter of map entry %0d found with payload at %0d, sent at %0d", i, b.payload_start,
                         plans[i].payload_start()));
      end
    endfunction

    // after a core reset the map and its plans start again
    function void forget();
      plans.delete();
      entries.delete();
    endfunction

    task check_quiet(bit counters = 1);
      bit [31:0] value;
      model.quiet = 1;
      read_status(value);
      if (counters) begin
        ahb.read(REG_CNT_BURSTS, value);
        ahb.read(REG_CNT_DELIM_MISS, value);
        ahb.read(REG_CNT_REJECT, value);
        ahb.read(REG_CNT_LOST, value);
      end
      model.quiet = 0;
    endtask

    // indirect coefficient access, returns the wait states of the access itself
    task coef_write(int lane, int onu, bit half, bit [63:0] data, bit expect_error = 0, output int waits);
      ahb.write(REG_COEF_WDATA0, data[31:0]);
      ahb.write(REG_COEF_WDATA1, data[63:32]);
      ahb.write(REG_COEF_CTRL, {19'd0, 1'b1, half, 3'(lane), 8'(onu)}, expect_error);
      waits = ahb.last_waits;
      if (waits > ahb_max_waits)
        ahb_max_waits = waits;
    endtask

    task coef_read(int lane, int onu, bit half, output bit [63:0] data, input bit expect_error = 0,
                   output int waits);
      bit [31:0] low;
      bit [31:0] high;
      ahb.write(REG_COEF_CTRL, {19'd0, 1'b0, half, 3'(lane), 8'(onu)}, expect_error);
      waits = ahb.last_waits;
      if (waits > ahb_max_waits)
        ahb_max_waits = waits;
      ahb.read(REG_COEF_RDATA0, low);
      ahb.read(REG_COEF_RDATA1, high);
      data = {high, low};
    endtask

    function void report_model();
      string text;
      text = "";
      foreach (model.lane_windows[i])
        text = {text, $sformatf(" %0d", model.lane_windows[i])};
      $display("MODEL windows %0d assigned, %0d lost, %0d dropped, per lane%s; words compared %0d; decision errors against sent data %0d",
               model.windows_assigned, model.windows_lost, model.windows_dropped, text, model.words_compared,
               model.bit_errors);
      $display("MODEL order queue at most %0d records (%0d with the slower merge)", model.order_peak[0],
               model.order_peak[1]);
      if (model.late_starts > 0)
        $display("MODEL %0d detectors started from their own window's result", model.late_starts);
      if (model.condition5_doubts + model.order_doubts + model.coef_doubts > 0)
        $display("MODEL doubtful predictions: decision buffer %0d, order queue %0d, coefficient rows %0d",
                 model.condition5_doubts, model.order_doubts, model.coef_doubts);
    endfunction

    // decision errors of the model's bits against the sent data, and those in windows after the
    // first of their ONU in their lane
    function void window_errors(output int total, output int later, output int firsts);
      bit seen[string];
      total = 0;
      later = 0;
      firsts = 0;
      foreach (model.history[h]) begin
        burst_c b;
        b = model.history[h];
        if (b.kind != 0 || !b.has_reference)
          continue;
        foreach (b.windows[k]) begin
          window_c w;
          string key;
          int count;
          w = b.windows[k];
          if (!w.assigned || !w.computed)
            continue;
          count = 0;
          for (int i = 0; i < w.length; i++)
            if (b.bits[WINDOW * k + i] != b.reference[WINDOW * k + i])
              count++;
          key = $sformatf("%0d.%0d", w.lane, w.onu);
          total += count;
          if (seen.exists(key)) begin
            later += count;
            if (count > 0)
              $display("BENCH %0d decision errors in %s", count, w.describe());
          end else
            firsts++;
          seen[key] = 1;
        end
      end
    endfunction

    // core reset of the port alone, after which software starts again
    task core_restart(int length = 4);
      core_reset(length);
      rate50 = 0;
      forget();
    endtask

    function bit finish();
      model.final_check();
      report_model();
      return failures() == 0;
    endfunction

    // phases that the datapath runs add after their own traffic

    // a map of a file written by tests/legal_maps.py
    function bit read_map(string name, map_file_c map);
      int fd;
      fd = $fopen(name, "r");
      if (fd == 0) begin
        fail($sformatf("map file %s cannot be read", name));
        return 0;
      end
      if (!map.read(fd)) begin
        fail($sformatf("no map in %s: %s", name, map.problem));
        $fclose(fd);
        return 0;
      end
      $fclose(fd);
      if (map.frame_words.size() > 1) begin
        fail($sformatf("map %s crosses more than one frame boundary", name));
        return 0;
      end
      return 1;
    endfunction

    // The bursts of a map on a drained port in its mode; fails on any window lost. The line runs on
    // through a frame boundary, and the next frame's entries are sent after its frame sync.
    task play_map(map_file_c map, string name);
      int lost_before;
      int dropped_before;
      int marked_before;
      int boundary;
      plan_c later[$];
      lost_before = model.windows_lost;
      dropped_before = model.windows_dropped;
      marked_before = lost_words;
      boundary = map.frame_words.size() > 0 ? map.frame_words[0] : 0;
      new_frame(map.words);
      foreach (map.onus[i]) begin
        plan_c plan;
        plan = make_plan(map.onus[i], map.starts[i] + 48 * boundary * map.frames[i], map.lengths[i]);
        plan.shift = map.shifts[i];
        for (int k = map.lengths[i] - map.ones[i]; k < map.lengths[i]; k++)
          if (k >= 0)
            plan.data[k] = 1;
        if (map.frames[i] == 0)
          place(plan);
        else begin
          planned.add(plan, random);
          plan.start = map.starts[i];
          plan.on_line = 0;
          later.push_back(plan);
        end
      end
      if (later.size() > 0) begin
        int seen;
        seen = syncs;
        sync_word = boundary;
        while (syncs == seen)
          @(posedge bus.clk);
        foreach (later[i])
          place(later[i]);
      end
      wait_drained(rate50 ? map.words + 800 : 2 * map.words + 800);
      if (model.windows_lost > lost_before || model.windows_dropped > dropped_before)
        fail($sformatf("model: %0d windows lost and %0d dropped on legal map %0d of %s",
                       model.windows_lost - lost_before, model.windows_dropped - dropped_before, map.number, name));
      if (lost_words > marked_before)
        fail($sformatf("design: %0d words marked lost on legal map %0d of %s", lost_words - marked_before,
                       map.number, name));
      check_plans();
      check_quiet();
    endtask

    // one map of a file, after the run's own traffic, on a port already in the map's mode
    task map_phase(string name);
      map_file_c map;
      map = new();
      if (!read_map(name, map))
        return;
      if ((map.mode == 50) != rate50) begin
        fail($sformatf("map %s is for %0dG, the port is in the other mode", name, map.mode));
        return;
      end
      step($sformatf("map %0d of %s", map.number, name));
      play_map(map, name);
    endtask

    // The densest 50G map on the ONUs' own channels without noise, from a port reset, so that
    // every lane starts each ONU from the default row: after its first window in a lane, an ONU
    // is decided without error.
    task clean_phase(int bursts);
      int lengths[$];
      int at;
      int total;
      int later;
      int firsts;
      noise = 0.0;
      reset_port();
      rate50 = 0;
      forget();
      configure();
      enter50();
      new_frame(1900);
      repeat (bursts)
        lengths.push_back(8 * WINDOW + 1);
      at = pack(first_start(), lengths, '{3, 7, 131});
      wait_drained(at / 48 + 800);
      check_plans();
      check_quiet();
      window_errors(total, later, firsts);
      $display("FIGURE clean_decision_errors %0d", total);
      $display("FIGURE clean_errors_after_first_window %0d", later);
      if (firsts == 0 || later > 0)
        fail($sformatf("%0d decision errors after the first window of an ONU in a lane (%0d first windows)", later,
                       firsts));
    endtask

    // Long bursts at a noise that leaves many decisions near their thresholds, so that a small
    // error in an equalizer, a metric or an LMS update of any detector changes decided bits. The
    // phase starts from a port reset with a random sequence of its own, and every burst has an
    // ONU of its own, so that each window adapts from the default row.
    task noisy_phase(int bursts, real level);
      int lengths[$];
      int onus[$];
      int at;
      int errors_before;
      reset_port();
      rate50 = 0;
      forget();
      configure();
      enter50();
      random = new(NOISY_SEED);
      errors_before = model.bit_errors;

      // A wider delimiter tolerance keeps the search from missing a delimiter in the noise.
      ahb.write(REG_PROFILE_TOL, {4{4'(NOISY_TOLERANCE)}});
      noise = level;
      new_frame(bursts * (4 * WINDOW + GAP_MIN + 2 * DELIMITER) / 48 + 200);
      for (int i = 0; i < bursts; i++) begin
        lengths.push_back(4 * WINDOW);
        onus.push_back(200 + i);
      end
      at = pack(first_start(), lengths, onus);
      wait_drained(at / 48 + 800);
      ahb.write(REG_PROFILE_TOL, {4{4'(TOLERANCE)}});
      check_plans();
      check_quiet();
      $display("FIGURE noisy_decision_errors %0d", model.bit_errors - errors_before);
    endtask

    // One-window bursts of seven ONUs in turn reach the eight lanes in rotation, so that from its
    // third window on a lane replaces a set at every window. Sixteen more bursts then bring each
    // lane the two ONUs that its sets hold, newest first. The rows of the first ONU that each lane
    // replaced and of the two that it holds are read back. A held ONU reads as its row stood before
    // the set was loaded, so a set that is written back or loaded again while it holds its ONU
    // shows, and so does a row written back from the wrong set.
    task sets_phase();
      int first;
      int lengths[$];
      int onus[$];
      int at;
      noise = 1.0;
      first = model.history.size();
      for (int i = 0; i < 48; i++) begin
        lengths.push_back(WINDOW);
        if (i < 32)
          onus.push_back(40 + i % 7);
        else if (i < 40)
          onus.push_back(40 + (i - 8) % 7);
        else
          onus.push_back(40 + (i - 24) % 7);
      end
      new_frame(48 * (WINDOW + GAP_MIN + 2 * DELIMITER) / 48 + 200);
      at = pack(first_start(), lengths, onus);
      wait_drained(at / 48 + 800);
      check_plans();
      check_quiet();
      for (int lane = 0; lane < LANES; lane++) begin
        int replaced;
        replaced = -1;
        for (int h = first; h < model.history.size() && replaced < 0; h++)
          foreach (model.history[h].windows[k])
            if (model.history[h].windows[k].assigned && model.history[h].windows[k].lane == lane && replaced < 0)
              replaced = model.history[h].onu;
        if (replaced >= 0)
          read_row_half(lane, replaced, 0);
        for (int s = 0; s < SETS; s++)
          if (model.lanes[lane].set_onu[s] >= 0)
            read_row_half(lane, model.lanes[lane].set_onu[s], 0);
      end
    endtask

    // One-window bursts of ONUs of their own on a clean line, in which the line symbol of sample
    // 44 of every word is 1 and that sample and the next sit 4 and 11 LSB below their levels. The
    // path that clears the symbol is then 1 LSB from a tie, so a loss of 4 LSB in either sample
    // flips a decided bit. The window lengths walk each lane's slots past its fourth detector.
    task threshold_phase(int bursts);
      int at;
      reset_port();
      rate50 = 0;
      forget();
      configure();
      enter50();
      noise = 0.0;
      clean = 1;
      new_frame(bursts * (WINDOW + GAP_MIN + 2 * DELIMITER) / 48 + 200);
      at = first_start();
      for (int i = 0; i < bursts; i++) begin
        plan_c plan;
        plan = make_plan(THRESHOLD_ONU + i, at, WINDOW - 48 * (i % 3));
        near_ties(plan, 44, 1);
        at += plan.length + GAP_MIN;
      end
      clean = 0;
      wait_drained(at / 48 + 800);
      check_plans();
      check_quiet();
      noise = 1.0;
    endtask

    // the payload symbols from index 'from' on that fall on 'sample' of a word
    function void near_ties(plan_c plan, int sample, int from);
      bit line;
      int first;
      first = plan.payload_start();
      line = plan.first_line;
      for (int k = 0; k < plan.preamble + DELIMITER; k++)
        if (k >= plan.preamble)
          line ^= PATTERNS[plan.profile][k - plan.preamble];
      foreach (plan.data[i]) begin
        if ((first + i) % 48 == sample && i >= from && i + 1 < plan.length)
          plan.data[i] = !line;
        line ^= plan.data[i];
      end
      place(plan);
      foreach (plan.data[i])
        if ((first + i) % 48 == sample && i >= from && i + 1 < plan.length) begin
          planned.signal[first + i] -= 4.0;
          planned.signal[first + i + 1] -= 11.0;
        end
    endfunction

    task read_row_half(int lane, int onu, bit half);
      bit [63:0] data;
      int waits;
      int known_errors;
      known_errors = model.errors;
      coef_read(lane, onu, half, data, 0, waits);
      if (model.errors > known_errors)
        fail($sformatf("half %0d of the row of onu %0d in lane %0d differs from the model", half, onu, lane));
    endtask
  endclass

  // Core resets of the minimum length, asserted and released between clk edges, at offsets up to
  // 300 cycles after a write of PROFILE_TOL, with hclk at 100 MHz. Every register written before
  // a reset must read its reset value once the map is open again. Each try makes an odd number
  // of transfers between two resets, so that the request toggle of the crossing is 1 at each.
  task automatic write_reset_sweep(mlse_env env, int tries);
    bit [11:0] others[$];
    bit [31:0] value;
    bit [31:0] expected;
    others = '{REG_SLICE_THRESHOLD, REG_SEQ_SETTLE, REG_SEQ_TIMEOUT, REG_PROFILE_PATTERN + 12'h8, REG_COEF_DEFAULT + 12'h4,
               REG_COEF_WDATA1};
    env.bus.hclk_period_ns = 10.0;
    env.reset_port();
    env.rate50 = 0;
    env.forget();
    env.configure();
    for (int t = 0; t < tries; t++) begin
      bit [11:0] other;
      int offset;
      int waited;
      other = others[t % others.size()];
      offset = t * RESET_SPAN / tries;
      env.ahb.write(other, 32'h15 + 32'(t));
      env.ahb.write(REG_PROFILE_TOL, 32'h1024);
      env.cycles(offset);
      env.step($sformatf("core reset %0d cycles after the write", offset));
      env.core_restart(4);

      waited = 0;
      while (!env.bus.seen_bwm_ready && waited < 2000) begin
        @(posedge env.bus.clk);
        waited++;
      end
      if (!env.bus.seen_bwm_ready)
        env.fail("map not open again after a core reset");
      env.ahb.read(REG_PROFILE_TOL, value);
      if (value != 0)
        env.fail($sformatf("PROFILE_TOL reads 0x%08h after a core reset %0d cycles after its write", value, offset));
      expected = env.model.shadow[other];
      env.ahb.read(other, value);
      if (value != expected)
        env.fail($sformatf("register 0x%03h reads 0x%08h after a core reset %0d cycles after its write, reset value 0x%08h",
                           other, value, offset, expected));
      env.ahb.read(REG_ID, value);
    end
    env.check_quiet();
  endtask

  // A rail loss at offsets around the stat_done of the third window of lane 6, in 50G bursts of
  // 4,096 symbols, each offset from a port reset with the same traffic. CNT_LOST must count every
  // window whose bits leave marked lost. The bench reads only the top's ports, so the cycle of
  // that stat_done is a constant, measured on this traffic with a probe of the lane's pin.
  task automatic rail_cut_sweep(mlse_env env, int seed, int offsets[$]);
    int lost;
    env.clean = 1;
    env.noise = 0.0;
    foreach (offsets[i]) begin
      rail_try(env, seed, RAIL_DONE_CYCLE + offsets[i], lost);
      if (lost == 0)
        env.fail($sformatf("rail lost in cycle %0d after the frame sync, but no window marked lost",
                           RAIL_DONE_CYCLE + offsets[i]));
    end
  endtask

  // what the watcher of one try of the rail sweep has seen, an object of its own for each try
  class rail_watch_c;
    bit watching = 1;
    int lost = 0;
  endclass

  // One try: the traffic from a port reset, vdd_sw_good falling in the given cycle after the
  // frame sync. Returns the windows left marked lost.
  task automatic rail_try(mlse_env env, int seed, int fall, output int lost);
    int frame_cycle;
    int at;
    rail_watch_c watch;
    bit [31:0] count;
    env.reset_port();
    env.rate50 = 0;
    env.rail_fault = 0;
    env.switch_broken = 0;
    env.forget();
    env.random = new(seed);
    env.configure();
    env.enter50();
    env.new_frame(1200);
    frame_cycle = env.core_cycle;
    at = env.pack(env.first_start(), '{4096, 4096, 4096, 4096}, '{RAIL_ONU, RAIL_ONU + 1});
    watch = new();
    fork
      // Windows with a lost word wholly inside them, counted at the end of each burst. The lost
      // part of a window is at least one entry of 64 bits, and the word of its first bit lies
      // inside the window. A lost word across two windows of which neither has one counts once.
      begin
        int position;
        bit marked[16];
        bit across;
        position = 0;
        across = 0;
        while (watch.watching) begin
          @(posedge env.bus.clk);
          if (env.bus.seen_dec_valid === 1'b1) begin
            int first;
            int last;
            if (env.bus.seen_dec_first) begin
              position = 0;
              across = 0;
              foreach (marked[k])
                marked[k] = 0;
            end
            first = position / WINDOW;
            last = (position + int'(env.bus.seen_dec_count) - 1) / WINDOW;
            if (env.bus.seen_dec_status == 2'(STATUS_LOST) && env.bus.seen_dec_count != 0) begin
              if (first == last)
                marked[first % 16] = 1;
              else
                across = 1;
            end
            position += int'(env.bus.seen_dec_count);
            if (env.bus.seen_dec_last) begin
              int windows;
              windows = 0;
              foreach (marked[k])
                windows += int'(marked[k]);
              if (across && windows == 0)
                windows = 1;
              watch.lost += windows;
            end
          end
        end
      end

      if (fall != NEVER) begin
        while (env.core_cycle < frame_cycle + fall) begin
          @(posedge env.bus.clk);
          #(0.1);
        end
        env.rail_fault = 1;
        env.step("rail lost");
      end
    join_none

    env.wait_drained(at / 48 + 800);
    watch.watching = 0;
    env.cycles(2);
    lost = watch.lost;
    env.ahb.read(REG_CNT_LOST, count);
    if (fall != NEVER)
      $display("BENCH rail lost in cycle %0d after the frame sync: %0d windows marked lost, CNT_LOST %0d", fall, lost,
               count);
    if (count != 32'(lost))
      env.fail($sformatf("rail lost in cycle %0d after the frame sync: CNT_LOST reads %0d, %0d windows left marked lost",
                         fall, count, lost));
    env.check_plans();
    env.check_quiet();
  endtask

  // scan patterns at the port pins, each a load of random length and one capture cycle
  task automatic scan_patterns(mlse_env env, int patterns);
    for (int p = 0; p < patterns; p++) begin
      repeat (env.random.range(8, 40)) begin
        @(negedge env.bus.clk);
        env.bus.scan_en = 1;
        env.bus.scan_in = 19'(env.random.next());
      end
      @(negedge env.bus.clk);
      env.bus.scan_en = 0;
    end
  endtask

  // core clock edges in test mode at which vdd_sw_req differs from its value at entry
  task automatic watch_rail(mlse_env env, output int moves);
    logic entry;
    entry = env.bus.seen_vdd_sw_req;
    moves = 0;
    while (env.bus.test_mode) begin
      @(posedge env.bus.clk);
      if (env.bus.seen_vdd_sw_req !== entry) begin
        if (moves == 0)
          env.fail($sformatf("vdd_sw_req moved to %b in test mode", env.bus.seen_vdd_sw_req));
        moves++;
      end
    end
  endtask

endpackage
