// The reference model alone on the maps of a map file: no design, no ports.
module mlse_map_study;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  real noise;
  bit clean;
  bit ideal;
  int seed;
  bit timing_only;

  // lane and distributor resources, release 1.0 unless given
  int windows_in_flight;
  int sets;
  int slots;
  int entries;
  int order_places;
  bit idle_write_back;
  bit slow_merge;

  int ideal_rows[256][8];
  bit ideal_known[256];

  // totals over the file
  int maps;
  int maps_with_loss;
  int total_windows;
  int total_lost;
  int total_dropped;
  int total_doubts;
  int total_bits;
  int total_errors;
  int later_errors;
  int first_windows;
  int ideal_errors;
  int total_moved;
  int peak_in_flight;
  int peak_sets;
  int peak_entries;
  int peak_records;

  function automatic void fail(string text);
    $display("STUDY FAIL %s", text);
  endfunction

  // rows of fixed coefficients, one line for each ONU: onu c0 c1 c2 gain l0 l1 l2 l3
  function automatic bit read_rows(string name);
    int fd;
    string text;
    int onu;
    int v[8];
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 2 || text[0] == "#")
        continue;
      if ($sscanf(text, "%d %d %d %d %d %d %d %d %d", onu, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]) != 9) begin
        $fclose(fd);
        return 0;
      end
      foreach (v[i])
        ideal_rows[onu][i] = v[i];
      ideal_known[onu] = 1;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit [127:0] ideal_row(int onu);
    int taps[7];
    int levels[4];
    foreach (taps[i])
      taps[i] = 0;
    for (int i = 0; i < TAPS; i++)
      taps[i] = ideal_rows[onu][i];
    for (int j = 0; j < 4; j++)
      levels[j] = ideal_rows[onu][4 + j];
    return coef_row(taps, ideal_rows[onu][3], levels);
  endfunction

`ifndef RULE_ONLY
  // the data bits of one window with fixed coefficients, as the model's compute takes its samples
  function automatic void decide_fixed(mlse_model model, window_c w, bit [127:0] row, ref bit data[]);
    data = new[w.length];
    for (int r = 0; r < 4; r++)
      if (w.active[r]) begin
        int samples[];
        bit decided[];
        bit [127:0] unused;
        int base_symbol;
        int count;
        count = w.steps[r] + TAPS - 1;
        samples = new[count];
        base_symbol = 48 * w.word0 + w.offset + r * w.sub_length;
        for (int i = 0; i < count; i++) begin
          bit [5:0] raw;
          raw = model.stream[(base_symbol + i) / 48][6*((base_symbol + i) % 48) +: 6];
          samples[i] = int'($signed(raw));
        end
        run_detector(samples, w.steps[r], row, decided, unused, 0);
        for (int i = 0; i < w.sub_len[r]; i++)
          data[r * w.sub_length + i] = decided[WARMUP + i] ^ decided[WARMUP + i - 1];
      end
  endfunction
`endif

  task automatic run_map(map_file_c map);
    mlse_model model;
    line_c frame;
    random_c pick;
    bit mode50;
    int entry;
    int windows;
    int errors;
    int later;
    int first;
    int fixed;
    int bits;
    int moved;
    int map_in_flight;
    int map_sets;
    int map_entries;
    bit seen[string];

    mode50 = map.mode == 50;
    model = new();
    model.max_messages = $test$plusargs("notes") ? 30 : 0;

    // The core counts the frame from the first valid word after its reset, so the model is taken
    // through a reset before the frame's first word: four edges in reset and the three that the
    // core takes to leave it (RELEASE_EDGES, spelt out for the models of older revisions).
    for (int e = 0; e < 7; e++) begin
      dec_word_t none;
      none = '0;
      model.clock(e >= 4, 0, 0, '0, 0, 0, 0, '0, 0, none, 0, 0);
    end
`ifndef RULE_ONLY
    model.windows_in_flight = windows_in_flight;
    model.sets = sets;
    model.slots = slots;
    model.entries = entries;
    model.order_places = order_places;
    model.idle_write_back = idle_write_back;
    model.slow_merge = slow_merge;
    model.decide = !timing_only;
`endif
    for (int p = 0; p < 4; p++)
      model.pattern[p] = PATTERNS[p];
    model.tolerance = {4{4'(TOLERANCE)}};
    if (mode50) begin
      model.mode50 = 1;
      model.upper_on = 1;
      for (int i = 4; i < LANES; i++) begin
        model.lanes[i].usable = 1;
        model.lanes[i].fill(model.coef_default, 0);
      end
    end

    // the line of the frame
    pick = new(seed + map.number);
    frame = new(map.words, noise, seed + map.number + 7);
    foreach (map.onus[i]) begin
      plan_c plan;
      reference_c sent;
      plan = new();
      plan.onu = 8'(map.onus[i]);
      plan.start = map.starts[i] + (map.frames[i] > 0 ? 48 * map.frame_words[map.frames[i] - 1] : 0);
      plan.shift = map.shifts[i];
      plan.length = map.lengths[i];
      plan.first_line = pick.below(2);
      plan.data = new[plan.length];
      foreach (plan.data[k])
        plan.data[k] = pick.below(2);
      for (int k = plan.length - map.ones[i]; k < plan.length; k++)
        if (k >= 0)
          plan.data[k] = 1;
      plan.channel = onu_channel(map.onus[i], clean);
      frame.add(plan, pick);
      sent = new();
      foreach (plan.data[k])
        sent.data.push_back(plan.data[k]);
      model.reference_queue.push_back(sent);
    end

    // The port's clock edges. Every entry is offered from the first cycle, and those of a later frame
    // from the cycle after its frame sync.
    entry = 0;
    for (int m = 0; m < map.words;) begin
      bit valid;
      bit [52:0] data;
      bit offered;
      bit sync;
      int frame_now;
      dec_word_t none;
      valid = mode50 || model.cycle % 2 == 1;
      frame_now = 0;
      sync = m == 0;
      foreach (map.frame_words[f]) begin
        if (m == map.frame_words[f])
          sync = 1;
        if (m > map.frame_words[f])
          frame_now = f + 1;
      end
      offered = entry < map.onus.size() && map.frames[entry] <= frame_now;
      data = offered ? {20'(map.lengths[entry]), 23'(map.starts[entry]), 2'd0, 8'(map.onus[entry])} : '0;
      none = '0;
      model.clock(1, 0, valid, valid ? frame.word(m) : '0, valid && sync, offered, 1, data, 0, none, mode50,
                  mode50);
      if (offered)
        entry++;
      if (valid)
        m++;
    end
    model.progress();

    // lost windows, decision errors and the spacing of full windows on one lane
    windows = 0;
    errors = 0;
    later = 0;
    first = 0;
    fixed = 0;
    bits = 0;
    moved = 0;
    foreach (model.history[h]) begin
      burst_c b;
      b = model.history[h];
      if (b.kind != 0) begin
        fail($sformatf("map %0d: %s not decoded (kind %0d)", map.number, b.describe(), b.kind));
        continue;
      end
      if (b.payload_start != b.start + map.shifts[h] + DELIMITER)
        moved++;
      foreach (b.windows[k]) begin
        window_c w;
        string key;
        int window_errors;
        w = b.windows[k];
        windows++;
        if (w.lost || w.dropped || timing_only)
          continue;
        window_errors = 0;
        for (int i = 0; i < w.length; i++)
          if (b.bits[WINDOW * k + i] != b.reference[WINDOW * k + i])
            window_errors++;
        key = $sformatf("%0d.%0d", w.lane, w.onu);
        errors += window_errors;
        bits += w.length;
        if (seen.exists(key)) begin
          later += window_errors;
          if (window_errors > 0)
            $display("STUDY map %0d: %0d decision errors in %s", map.number, window_errors, w.describe());
        end else
          first++;
        seen[key] = 1;
`ifndef RULE_ONLY
        if (ideal && ideal_known[w.onu]) begin
          bit data[];
          decide_fixed(model, w, ideal_row(w.onu), data);
          for (int i = 0; i < w.length; i++)
            if (data[i] != b.reference[WINDOW * k + i])
              fixed++;
        end
`endif
      end
    end
    map_in_flight = 0;
    map_sets = 0;
    map_entries = 0;
`ifndef RULE_ONLY
    map_in_flight = model.peak_in_flight;
    map_sets = model.peak_sets;
    map_entries = model.peak_entries;
`endif
    $write("STUDY map %0d mode %0d payloads %0d windows %0d lost %0d dropped %0d bits %0d errors %0d later %0d",
           map.number, map.mode, map.onus.size(), windows, model.windows_lost, model.windows_dropped, bits, errors,
           later);
    $display(" fixed %0d records %0d %0d doubts %0d in_flight %0d sets %0d entries %0d moved %0d", fixed,
             model.order_peak[0], model.order_peak[1], model.condition5_doubts, map_in_flight, map_sets, map_entries,
             moved);
    maps++;
    if (model.windows_lost + model.windows_dropped > 0)
      maps_with_loss++;
    total_windows += windows;
    total_lost += model.windows_lost;
    total_dropped += model.windows_dropped;
    total_doubts += model.condition5_doubts;
    total_bits += bits;
    total_errors += errors;
    later_errors += later;
    first_windows += first;
    ideal_errors += fixed;
    total_moved += moved;
    if (map_in_flight > peak_in_flight)
      peak_in_flight = map_in_flight;
    if (map_sets > peak_sets)
      peak_sets = map_sets;
    if (map_entries > peak_entries)
      peak_entries = map_entries;
    if (model.order_peak[slow_merge] > peak_records)
      peak_records = model.order_peak[slow_merge];
  endtask

  // One lane offered full windows of one ONU at a word offset, each at the first cycle that
  // the readiness rule allows, prints the cycles between the commands of consecutive windows.
  task automatic run_probe(bit mode50, int offset, int count);
    mlse_model model;
    lane_c lane;
    string text;
    int t;
    int previous;
    model = new();
    lane = model.lanes[0];
    t = 0;
    previous = -1;
    text = "";
    for (int k = 0; k < count; k++) begin
      burst_c b;
      window_c w;
      string reason;
      b = new();
      b.onu = 3;
      b.mode50 = mode50;
      b.length = WINDOW;
      b.frame_base = 0;
      b.payload_start = 48 * (k + 1) + offset + WARMUP + CENTRE;
      w = new(b, 0);
      b.windows.push_back(w);
      while (!model.lane_ready(lane, w, t, 0, reason))
        t++;
      w.t = t;
      model.schedule(lane, w);
      model.time_window(w);
      if (previous >= 0)
        text = {text, $sformatf(" %0d", w.ta - previous)};
      previous = w.ta;
    end
    $display("STUDY probe mode %0d offset %0d spacing%s", mode50 ? 50 : 25, offset, text);
  endtask

  initial begin
    string name;
    string rows;
    int fd;
    map_file_c map;
    if (!$value$plusargs("noise=%f", noise))
      noise = 0.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clean = $test$plusargs("clean");
    timing_only = $test$plusargs("timing");
`ifndef RULE_ONLY
    if (!$value$plusargs("windows=%d", windows_in_flight))
      windows_in_flight = WINDOWS_IN_FLIGHT;
    if (!$value$plusargs("sets=%d", sets))
      sets = SETS;
    if (!$value$plusargs("slots=%d", slots))
      slots = SLOTS;
    if (!$value$plusargs("entries=%d", entries))
      entries = DECISION_ENTRIES;
    if (!$value$plusargs("places=%d", order_places))
      order_places = ORDER_LIMIT + 4;
    idle_write_back = IDLE_WRITE_BACK ? !$test$plusargs("no_write_back") : $test$plusargs("write_back");
    slow_merge = $test$plusargs("slow_merge");
    if (windows_in_flight < 2 || windows_in_flight > 16 || sets < 1 || sets > SETS_MAX || slots < 13 ||
        entries < 8 || order_places < 5) begin
      fail($sformatf("resources out of range: windows %0d sets %0d slots %0d entries %0d places %0d",
                     windows_in_flight, sets, slots, entries, order_places));
      $finish;
    end
`endif
    ideal = $value$plusargs("ideal=%s", rows);
    if (ideal && !read_rows(rows)) begin
      fail($sformatf("coefficient rows %s cannot be read", rows));
      $finish;
    end
    if ($test$plusargs("probe")) begin
      for (int mode = 0; mode < 2; mode++)
        for (int offset = 0; offset < 48; offset++)
          run_probe(bit'(mode), offset, 12);
      $finish;
    end
    if (!$value$plusargs("maps=%s", name)) begin
      fail("no map file given, +maps=FILE");
      $finish;
    end
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("map file %s cannot be read", name));
      $finish;
    end
    map = new();
    while (map.read(fd))
      run_map(map);
    $fclose(fd);
    if (map.problem != "")
      fail(map.problem);
    else if (maps == 0)
      fail($sformatf("no map in %s", name));
    $display("STUDY total maps %0d with_loss %0d windows %0d lost %0d dropped %0d doubts %0d", maps, maps_with_loss,
             total_windows, total_lost, total_dropped, total_doubts);
    $display("STUDY total bits %0d errors %0d first_lane_onu_windows %0d errors_after_first %0d fixed_errors %0d",
             total_bits, total_errors, first_windows, later_errors, ideal_errors);
`ifndef RULE_ONLY
    $write("STUDY resources windows %0d sets %0d slots %0d entries %0d places %0d write_back %0b slow_merge %0b",
           windows_in_flight, sets, slots, entries, order_places, idle_write_back, slow_merge);
    $display(" peaks in_flight %0d sets %0d entries %0d records %0d moved %0d", peak_in_flight, peak_sets,
             peak_entries, peak_records, total_moved);
`endif
    $finish;
  end

endmodule
