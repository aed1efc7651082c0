// The reference model on the maps of a map file, as tb/mlse_map_study.sv runs it, with every lane of the
// mode asked before each window is distributed. Prints one BOUND line a map for tests/bound_search.py.
module mlse_bound_study;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  // a lane that accepts is asked again up to this many cycles earlier
  localparam int SLACK_MOST = 16;

  int windows_in_flight;
  int sets;
  int slots;
  int entries;
  int order_places;
  bit slow_merge;
  bit reasons_shown;

  // per map, over its windows
  real closeness_best;
  real closeness_top[$];
  int refused_best;
  int refused_flight;
  int refused_sets;
  int refused_entries;
  int refused_slots;
  int refused_spacing;
  int flight_most;
  int flight_least;
  int entries_most;
  int entries_least;
  int worst_window;
  int window_count;
  string worst_text;

  function automatic bit has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // every lane of the mode asked for the window in the state in which distribute will find it
  function automatic void ask_lanes(mlse_model model, window_c w);
    int t;
    int lanes_in_mode;
    int refused;
    int by_flight;
    int by_sets;
    int by_entries;
    int by_slots;
    int by_spacing;
    int flight_window;
    int entries_window;
    real closeness;
    string text;
    t = model.stream_cycle[w.word0];
    lanes_in_mode = w.mode50 ? LANES : 4;
    window_count++;
    if ((slow_merge ? model.order_occupancy(t, 1) : model.order_occupancy(t, 0)) >= order_places - 4)
      return;

    refused = 0;
    by_flight = 0;
    by_sets = 0;
    by_entries = 0;
    by_slots = 0;
    by_spacing = 0;
    closeness = 0.0;
    text = "";
    flight_window = 1 << 20;
    entries_window = 1 << 20;
    for (int i = 0; i < lanes_in_mode; i++) begin
      string reason;
      int ta;
      int flight;
      int held;

      // windows in flight and entries the lane would hold with this window
      ta = t + (i % 4) + 2;
      flight = 1;
      foreach (model.lanes[i].recent[k])
        if (model.lanes[i].recent[k].last_finish() > ta)
          flight++;
      held = w.entries;
      foreach (model.lanes[i].holding[h])
        held += model.entries_held(model.lanes[i].holding[h], t, slow_merge);
      if (flight > flight_most)
        flight_most = flight;
      if (held > entries_most)
        entries_most = held;
      if (flight < flight_window)
        flight_window = flight;
      if (held < entries_window)
        entries_window = held;

      if (!model.lane_ready(model.lanes[i], w, t, slow_merge, reason)) begin
        refused++;
        closeness += 1.0;
        by_flight += has(reason, "newest window running");
        by_sets += has(reason, "no free set");
        by_entries += has(reason, "decision buffer");
        by_slots += has(reason, "slot");
        by_spacing += has(reason, "command spacing");
        text = {text, $sformatf(" lane %0d:%s;", i, reason)};
      end else begin
        int slack;
        string earlier;
        slack = SLACK_MOST;
        for (int d = 1; d < SLACK_MOST; d++)
          if (!model.lane_ready(model.lanes[i], w, t - d, slow_merge, earlier)) begin
            slack = d;
            break;
          end
        closeness += real'(SLACK_MOST - slack) / real'(SLACK_MOST);
        text = {text, $sformatf(" lane %0d: ready, slack %0d;", i, slack)};
      end
    end
    closeness /= real'(lanes_in_mode);
    if (flight_window > flight_least)
      flight_least = flight_window;
    if (entries_window > entries_least)
      entries_least = entries_window;

    closeness_top.push_back(closeness);
    closeness_top.rsort();
    if (closeness_top.size() > 5)
      void'(closeness_top.pop_back());
    if (closeness > closeness_best) begin
      closeness_best = closeness;
      worst_window = window_count - 1;
      worst_text = $sformatf("%s:%s", w.describe(), text);
    end
    if (refused > refused_best)
      refused_best = refused;
    if (by_flight > refused_flight)
      refused_flight = by_flight;
    if (by_sets > refused_sets)
      refused_sets = by_sets;
    if (by_entries > refused_entries)
      refused_entries = by_entries;
    if (by_slots > refused_slots)
      refused_slots = by_slots;
    if (by_spacing > refused_spacing)
      refused_spacing = by_spacing;
  endfunction

  // the model's progress, with the lanes asked before each distribution
  function automatic void step(mlse_model model);
    bit moved;
    do begin
      moved = 0;
      if (model.search_queue.size() > 0 && model.search())
        moved = 1;
      if (model.assign_queue.size() > 0 && model.assign_queue[0].word0 < model.stream.size()) begin
        window_c w;
        w = model.assign_queue.pop_front();
        ask_lanes(model, w);
        model.distribute(w);
        moved = 1;
      end
      if (model.compute_queue.size() > 0 &&
          (model.compute_queue[0].lost || model.compute_queue[0].dropped ||
           model.compute_queue[0].word0 + model.compute_queue[0].words <= model.stream.size())) begin
        window_c w;
        w = model.compute_queue.pop_front();
        model.compute(w);
        model.collect(w);
        moved = 1;
      end
    end while (moved);
    model.match();
  endfunction

  task automatic run_map(map_file_c map);
    mlse_model model;
    line_c frame;
    random_c pick;
    bit mode50;
    int entry;
    int windows;
    int moved;
    int undecoded;
    real top_sum;

    mode50 = map.mode == 50;
    model = new();
    model.max_messages = reasons_shown ? 30 : 0;

    // reset first, as the map study does
    for (int e = 0; e < 7; e++) begin
      dec_word_t none;
      none = '0;
      model.clock(e >= 4, 0, 0, '0, 0, 0, 0, '0, 0, none, 0, 0);
    end
    model.windows_in_flight = windows_in_flight;
    model.sets = sets;
    model.slots = slots;
    model.entries = entries;
    model.order_places = order_places;
    model.idle_write_back = 1;
    model.slow_merge = slow_merge;
    model.decide = 0;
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

    pick = new(1 + map.number);
    frame = new(map.words, 0.0, 1 + map.number + 7);
    foreach (map.onus[i]) begin
      plan_c plan;
      plan = new();
      plan.onu = 8'(map.onus[i]);
      plan.start = map.starts[i] + (map.frames[i] > 0 ? 48 * map.frame_words[map.frames[i] - 1] : 0);
      plan.shift = map.shifts[i];
      plan.length = map.lengths[i];
      plan.first_line = pick.below(2);
      plan.data = new[plan.length];
      foreach (plan.data[k])
        plan.data[k] = pick.below(2);
      plan.channel = onu_channel(map.onus[i], 0);
      frame.add(plan, pick);
    end

    closeness_best = -1.0;
    closeness_top.delete();
    refused_best = 0;
    refused_flight = 0;
    refused_sets = 0;
    refused_entries = 0;
    refused_slots = 0;
    refused_spacing = 0;
    flight_most = 0;
    flight_least = 0;
    entries_most = 0;
    entries_least = 0;
    worst_window = -1;
    window_count = 0;
    worst_text = "";

    // The clock edges after the reset take the model's plain path (no reset, no rail, no output word),
    // spelt out here so that the lanes can be asked before each distribution.
    entry = 0;
    for (int m = 0; m < map.words;) begin
      bit valid;
      bit offered;
      bit sync;
      int frame_now;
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
      model.cycle++;
      if (valid) begin
        model.stream.push_back(frame.word(m));
        model.stream_cycle.push_back(model.cycle);
        if (sync) begin
          model.frame_base = model.stream.size() - 1;
          model.previous_end -= model.frame_symbols();
          if (model.previous_end <= 0)
            model.previous_valid = 0;
        end
      end
      if (offered) begin
        model.accept({20'(map.lengths[entry]), 23'(map.starts[entry]), 2'd0, 8'(map.onus[entry])});
        entry++;
      end
      step(model);
      if (valid)
        m++;
    end
    step(model);

    windows = 0;
    moved = 0;
    undecoded = 0;
    foreach (model.history[h]) begin
      burst_c b;
      b = model.history[h];
      if (b.kind != 0) begin
        undecoded++;
        continue;
      end
      if (b.payload_start != b.start + map.shifts[h] + DELIMITER)
        moved++;
      windows += b.windows.size();
    end
    top_sum = 0.0;
    foreach (closeness_top[i])
      top_sum += closeness_top[i];
    $write("BOUND map %0d mode %0d payloads %0d windows %0d lost %0d dropped %0d undecoded %0d moved %0d",
           map.number, map.mode, map.onus.size(), windows, model.windows_lost, model.windows_dropped, undecoded,
           moved);
    $write(" records %0d %0d in_flight %0d sets %0d entries %0d", model.order_peak[0], model.order_peak[1],
           model.peak_in_flight, model.peak_sets, model.peak_entries);
    $write(" refused %0d flight %0d sets %0d entries %0d slots %0d spacing %0d closeness %0.4f top %0.4f worst %0d",
           refused_best, refused_flight, refused_sets, refused_entries, refused_slots, refused_spacing,
           closeness_best, top_sum, worst_window);
    $display(" asked flight %0d %0d entries %0d %0d", flight_most, flight_least, entries_most, entries_least);
    if (reasons_shown)
      $display("BOUND worst %s", worst_text);
  endtask

  initial begin
    string name;
    int fd;
    map_file_c map;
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
    slow_merge = $test$plusargs("slow_merge");
    reasons_shown = $test$plusargs("reasons");
    if (!$value$plusargs("maps=%s", name)) begin
      $display("BOUND FAIL no map file given, +maps=FILE");
      $finish;
    end
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $display("BOUND FAIL map file %s cannot be read", name);
      $finish;
    end
    map = new();
    while (map.read(fd))
      run_map(map);
    $fclose(fd);
    if (map.problem != "")
      $display("BOUND FAIL %s", map.problem);
    $display("BOUND resources windows %0d sets %0d slots %0d entries %0d places %0d slow_merge %0b", windows_in_flight,
             sets, slots, entries, order_places, slow_merge);
    $finish;
  end

endmodule
