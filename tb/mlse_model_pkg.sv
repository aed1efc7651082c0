package mlse_model_pkg;

  // design constants
  localparam int TAPS = 3;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int WARMUP = 12;
  localparam int WINDOW = 512;
  localparam int SLOTS = 28;
  localparam int LANES = 8;
  localparam int WINDOWS_IN_FLIGHT = 5;
  localparam int SETS = 6;
  localparam int SETS_MAX = 8;
  localparam int DECISION_ENTRIES = 26;
  localparam int ORDER_LIMIT = 96;
  localparam bit IDLE_WRITE_BACK = 1;
  localparam int DELIMITER = 32;
  localparam int GAP_MIN = 128;
  localparam int LEAD_MIN = 96;
  localparam int SEARCH_SPAN = 8;
  localparam int READ_LEAD = 20;
  localparam int FRAME_SYMBOLS_50 = 6220800;
  localparam int FRAME_SYMBOLS_25 = 3110400;
  localparam int NEVER = -1000000000;

  // The core's control registers leave reset on the third clk edge after rst_n rises: two
  // edges in the reset synchronizer and one in the registered copy of its output.
  localparam int RELEASE_EDGES = 3;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_SEQ_SETTLE = 12'h00C;
  localparam bit [11:0] REG_SEQ_RESET = 12'h010;
  localparam bit [11:0] REG_SEQ_TIMEOUT = 12'h014;
  localparam bit [11:0] REG_SLICE_THRESHOLD = 12'h018;
  localparam bit [11:0] REG_PROFILE_PATTERN = 12'h020;
  localparam bit [11:0] REG_PROFILE_TOL = 12'h030;
  localparam bit [11:0] REG_COEF_CTRL = 12'h040;
  localparam bit [11:0] REG_COEF_WDATA0 = 12'h044;
  localparam bit [11:0] REG_COEF_WDATA1 = 12'h048;
  localparam bit [11:0] REG_COEF_RDATA0 = 12'h04C;
  localparam bit [11:0] REG_COEF_RDATA1 = 12'h050;
  localparam bit [11:0] REG_COEF_DEFAULT = 12'h060;
  localparam bit [11:0] REG_CNT_BURSTS = 12'h080;
  localparam bit [11:0] REG_CNT_DELIM_MISS = 12'h084;
  localparam bit [11:0] REG_CNT_REJECT = 12'h088;
  localparam bit [11:0] REG_CNT_LOST = 12'h08C;
  localparam bit [31:0] ID_VALUE = 32'h4D4C5345;

  // status bits
  localparam int ST_MODE = 0;
  localparam int ST_SEQ_BUSY = 1;
  localparam int ST_SEQ_ERROR = 2;
  localparam int ST_RAIL_LOST = 3;
  localparam int ST_MAP_REJECT = 4;
  localparam int ST_DELIM_MISS = 5;
  localparam int ST_WINDOW_LOST = 6;
  localparam int ST_VDD_SW_GOOD = 16;
  localparam int ST_VDD_SW_REQ = 17;

  // output status codes
  localparam int STATUS_GOOD = 0;
  localparam int STATUS_LOST = 1;
  localparam int STATUS_MISS = 2;
  localparam int STATUS_REJECT = 3;

  typedef struct packed {
    bit [47:0] data;
    bit [5:0] count;
    bit first;
    bit last;
    bit [7:0] onu;
    bit [1:0] status;
  } dec_word_t;

  typedef class burst_c;
  typedef class window_c;

  // arithmetic
  function automatic int clip(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic bit metric_less(int a, int b);
    return ((a - b) & 511) >= 256;
  endfunction

  // Two string literals in a conditional are padded to one length in Verilator, so messages pick with this
  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  // coefficient word fields
  function automatic int row_tap(bit [127:0] row, int i);
    bit [11:0] field;
    field = row[12*i +: 12];
    return int'($signed(field));
  endfunction

  function automatic int row_gain(bit [127:0] row);
    return int'(row[89:84]);
  endfunction

  function automatic int row_level(bit [127:0] row, int j);
    bit [8:0] field;
    field = row[90 + 9*j +: 9];
    return int'($signed(field));
  endfunction

  function automatic bit [127:0] coef_row(int taps[7], int gain, int levels[4]);
    bit [127:0] row;
    row = '0;
    for (int i = 0; i < 7; i++)
      row[12*i +: 12] = 12'(taps[i]);
    row[89:84] = 6'(gain);
    for (int j = 0; j < 4; j++)
      row[90 + 9*j +: 9] = 9'(levels[j]);
    return row;
  endfunction

  function automatic bit [127:0] coef_reset_value();
    int taps[7];
    int levels[4];
    foreach (taps[i])
      taps[i] = 0;
    taps[CENTRE] = 1024;
    levels[0] = -32;
    levels[1] = 0;
    levels[2] = 0;
    levels[3] = 32;
    return coef_row(taps, 32, levels);
  endfunction

  function automatic string coef_text(bit [127:0] row);
    string text;
    text = "taps";
    for (int i = 0; i < TAPS; i++)
      text = {text, $sformatf(" %0d", row_tap(row, i))};
    text = {text, $sformatf(" gain %0d levels", row_gain(row))};
    for (int j = 0; j < 4; j++)
      text = {text, $sformatf(" %0d", row_level(row, j))};
    return text;
  endfunction

  // one two-state detector over one sub-window, in pair terms
  function automatic void run_detector(input int samples[], input int steps, input bit [127:0] coef,
                                       output bit line[], output bit [127:0] result, input bit adapt = 1);
    int pairs;
    int tap_history[];
    int level_history[];
    byte survivor[];
    int metric[2];
    int next_metric[2];
    int gain;
    int y[2];
    int branch[2][4];
    int tap_index;
    int level_index;
    int end_state;
    int best;
    int winner;
    int s;
    int m;
    int j1;
    int j2;
    int sigma1;
    int sigma2;
    int z;
    int taps[7];
    int levels[4];

    pairs = steps / 2;
    tap_history = new[(pairs + 1) * TAPS];
    level_history = new[(pairs + 1) * 4];
    survivor = new[2 * pairs];
    gain = row_gain(coef);
    // working copies with four bits below the stored word, half an LSB up
    for (int i = 0; i < TAPS; i++)
      tap_history[i] = row_tap(coef, i) * 16 + 8;
    for (int j = 0; j < 4; j++)
      level_history[j] = row_level(coef, j) * 16 + 8;
    metric[0] = 0;
    metric[1] = 0;

    for (int p = 0; p < pairs; p++) begin
      tap_index = p >= 13 ? p - 12 : 0;
      level_index = p >= 11 ? p - 10 : 0;

      // equalizer, gain and branch metrics
      for (int u = 0; u < 2; u++) begin
        z = 0;
        for (int i = 0; i < TAPS; i++)
          z += ((tap_history[tap_index*TAPS + i] >>> 4) >>> 3) * samples[2*p + u + i];
        z = z >>> 6;
        y[u] = clip((z * gain) >>> 5, -256, 255);
        for (int j = 0; j < 4; j++) begin
          branch[u][j] = magnitude(y[u] - (level_history[level_index*4 + j] >>> 4));
          if (branch[u][j] > 63)
            branch[u][j] = 63;
        end
      end

      // add-compare-select
      for (int e = 0; e < 2; e++) begin
        best = 0;
        winner = 0;
        for (int c = 0; c < 4; c++) begin
          int candidate;
          s = c >> 1;
          m = c & 1;
          candidate = (metric[s] + branch[0][2*s + m] + branch[1][2*m + e]) & 511;
          if (c == 0 || metric_less(candidate, best)) begin
            best = candidate;
            winner = c;
          end
        end
        next_metric[e] = best;
        survivor[2*p + e] = byte'(winner);
      end
      end_state = metric_less(next_metric[1], next_metric[0]) ? 1 : 0;
      s = survivor[2*p + end_state] >> 1;
      m = survivor[2*p + end_state] & 1;
      j1 = 2*s + m;
      j2 = 2*m + end_state;
      metric[0] = next_metric[0];
      metric[1] = next_metric[1];

      // sign-error update of the working copy
      sigma1 = adapt ? sign_of(y[0] - (level_history[level_index*4 + j1] >>> 4)) : 0;
      sigma2 = adapt ? sign_of(y[1] - (level_history[level_index*4 + j2] >>> 4)) : 0;
      for (int i = 0; i < TAPS; i++) begin
        int tap;
        tap = tap_history[p*TAPS + i];
        if (i != CENTRE)
          tap = clip(tap - sigma1 * samples[2*p + i] - sigma2 * samples[2*p + 1 + i], -32768, 32767);
        tap_history[(p + 1)*TAPS + i] = tap;
      end
      for (int j = 0; j < 4; j++)
        level_history[(p + 1)*4 + j] = level_history[p*4 + j];
      level_history[(p + 1)*4 + j1] = clip(level_history[(p + 1)*4 + j1] + sigma1, -4096, 4095);
      level_history[(p + 1)*4 + j2] = clip(level_history[(p + 1)*4 + j2] + sigma2, -4096, 4095);
    end

    // traceback from the better final state
    line = new[steps];
    end_state = metric_less(metric[1], metric[0]) ? 1 : 0;
    for (int p = pairs - 1; p >= 0; p--) begin
      s = survivor[2*p + end_state] >> 1;
      m = survivor[2*p + end_state] & 1;
      line[2*p + 1] = bit'(end_state);
      line[2*p] = bit'(m);
      end_state = s;
    end

    // result without the last 13 pairs, in the stored word
    for (int i = 0; i < 7; i++)
      taps[i] = row_tap(coef, i);
    for (int i = 0; i < TAPS; i++)
      taps[i] = tap_history[(pairs - 13)*TAPS + i] >>> 4;
    for (int j = 0; j < 4; j++)
      levels[j] = level_history[(pairs - 13)*4 + j] >>> 4;
    result = coef_row(taps, gain, levels);
    result[127:126] = coef[127:126];
  endfunction

  class window_c;
    burst_c burst;
    int index;
    int length;
    int sub_length;
    int sub_len[4];
    int steps[4];
    bit active[4];
    int offset;
    int frame_word;
    int word0;
    int words;
    int first_word[4];
    int last_word[4];
    int entries;
    bit mode50;
    bit [7:0] onu;

    bit assigned;
    bit lost;
    bit dropped;
    int lane;
    int t;
    int ta;
    int start[4];
    int finish[4];
    int done;
    int merge_optimistic;
    int merge_pessimistic;
    bit doubtful;
    int set_index;
    window_c set_previous;
    int load_cycle;

    bit computed;
    bit data[];
    bit [127:0] result;
    bit [127:0] start_coef[4];

    function new(burst_c owner, int k);
      int tail;
      int stride;
      int active_count;
      burst = owner;
      index = k;
      onu = owner.onu;
      mode50 = owner.mode50;
      length = owner.length - WINDOW * k;
      if (length > WINDOW)
        length = WINDOW;
      sub_length = (length + 3) / 4;
      active_count = 0;
      words = 0;
      offset = (owner.payload_start + WINDOW * k - WARMUP - CENTRE) % 48;
      frame_word = (owner.payload_start + WINDOW * k - WARMUP - CENTRE) / 48;
      word0 = owner.frame_base + frame_word;
      for (int r = 0; r < 4; r++) begin
        sub_len[r] = length - r * sub_length;
        if (sub_len[r] < 0)
          sub_len[r] = 0;
        if (sub_len[r] > sub_length)
          sub_len[r] = sub_length;
        active[r] = sub_len[r] > 0;
        tail = (sub_len[r] % 2) ? WARMUP + 1 : WARMUP;
        steps[r] = sub_len[r] + WARMUP + tail;
        first_word[r] = (offset + r * sub_length) / 48;
        last_word[r] = (offset + r * sub_length + sub_len[r] + WARMUP + tail + TAPS - 2) / 48;
        if (active[r]) begin
          active_count++;
          words = last_word[r] + 1;
        end
      end
      stride = sub_length <= 16 ? 16 : sub_length <= 32 ? 32 : sub_length <= 64 ? 64 : 128;
      entries = (active_count * stride + 63) / 64;
      lane = -1;
      set_index = -1;
      load_cycle = NEVER;
    endfunction

    function int last_finish();
      int value;
      value = NEVER;
      for (int r = 0; r < 4; r++)
        if (active[r] && finish[r] > value)
          value = finish[r];
      return value;
    endfunction

    function int last_start();
      int value;
      value = NEVER;
      for (int r = 0; r < 4; r++)
        if (active[r] && start[r] > value)
          value = start[r];
      return value;
    endfunction

    function string describe();
      return $sformatf("window %0d of onu %0d start %0d (D %0d, o %0d, n %0d, lane %0d, t %0d)",
                       index, onu, burst.start, length, offset, words, lost ? -1 : lane, t);
    endfunction
  endclass

  class burst_c;
    int kind;
    bit [7:0] onu;
    int profile;
    int start;
    int length;
    int entry_number;
    int accept_cycle;
    int frame_base;
    bit mode50;
    bit searched;
    int payload_start;
    window_c windows[$];
    int windows_computed;
    bit loose;
    bit shortened;
    bit admitted;
    bit closed;
    int records;
    bit measured;
    bit reference[$];
    bit has_reference;

    bit bits[$];
    bit lost_bits[$];
    int emitted;
    int words_seen;
    int decided_seen;

    function new();
      kind = 0;
      windows_computed = 0;
      records = 0;
      emitted = 0;
      words_seen = 0;
      decided_seen = 0;
      has_reference = 0;
    endfunction

    function bit finished();
      if (kind != 0)
        return words_seen > 0;
      if (shortened)
        return closed;
      return searched && emitted >= length;
    endfunction

    function string describe();
      return $sformatf("burst %0d onu %0d start %0d length %0d", entry_number, onu, start, length);
    endfunction
  endclass

  class reference_c;
    bit data[$];
  endclass

  class row_event_c;
    int cycle;
    bit [1:0] halves;
    bit [127:0] value;
    window_c source;
    bit software;
  endclass

  class lane_c;
    int number;
    bit usable;
    window_c recent[$];
    int detector_free[4];
    int coef_ready;
    int done_last;
    window_c holding[$];
    int set_onu[SETS_MAX];
    bit set_row[SETS_MAX];
    int set_assigned[SETS_MAX];
    window_c set_last[SETS_MAX];
    bit [127:0] fill_value;
    int fill_cycle;
    row_event_c events[256][$];
    function new(int n);
      number = n;
      usable = 0;
      clear_schedule();
    endfunction

    function void clear_schedule();
      recent.delete();
      for (int r = 0; r < 4; r++)
        detector_free[r] = NEVER;
      coef_ready = NEVER;
      done_last = NEVER;
      holding.delete();
      for (int s = 0; s < SETS_MAX; s++) begin
        set_onu[s] = -1;
        set_row[s] = 0;
        set_assigned[s] = NEVER;
        set_last[s] = null;
      end
    endfunction

    function void fill(bit [127:0] value, int cycle);
      clear_schedule();
      fill_value = value;
      fill_cycle = cycle;
      for (int onu = 0; onu < 256; onu++)
        events[onu].delete();
    endfunction

    function bit set_free(int s, int cycle);
      window_c w;
      w = set_last[s];
      if (w == null)
        return 1;
      return w.last_start() <= cycle && w.finish[0] + 1 <= cycle;
    endfunction

    // With the write-back of idle sets, a set is written back in the cycle after every window on it has
    // loaded its working copies and the last result is in, one cycle being left for an SRAM conflict.
    function int write_back_cycle(int s);
      window_c w;
      int release_cycle;
      w = set_last[s];
      if (w == null)
        return NEVER;
      release_cycle = w.last_start();
      if (w.finish[0] + 1 > release_cycle)
        release_cycle = w.finish[0] + 1;
      return release_cycle + 1;
    endfunction

    function bit set_holds(int s, int onu, int cycle);
      return set_row[s] && set_onu[s] == onu && write_back_cycle(s) >= cycle;
    endfunction

    function bit set_empty(int s, int cycle);
      return !set_row[s] || write_back_cycle(s) <= cycle + 1;
    endfunction
  endclass

  class mlse_model;
    int cycle;
    int errors;
    int notes;
    int max_messages;
    bit quiet;
    bit verbose;

    // registers seen at the port
    bit [31:0] shadow[bit [11:0]];
    bit [31:0] shadow_alternative[bit [11:0]];
    bit [5:0] slice_threshold;
    bit [31:0] pattern[4];
    bit [15:0] tolerance;
    bit [127:0] coef_default;
    bit [63:0] coef_wdata;
    bit [63:0] coef_rdata;
    bit coef_rdata_known;
    bit mode50;
    bit upper_on;
    bit entry_pending;
    bit exit_pending;
    bit [6:0] sticky;

    // counters
    int count_bursts;
    int count_miss;
    int count_reject;
    int count_lost;
    int count_lost_loose;
    bit counters_loose;

    // sample stream
    bit [287:0] stream[$];
    int stream_cycle[$];
    int frame_base;
    bit last_vdd_sw_good;
    bit in_reset;
    int power_up_edges;
    int reset_edges;
    int release_edges;

    // scheduler and windows
    int accepted;
    bit previous_valid;
    int previous_end;
    burst_c search_queue[$];
    burst_c order[$];
    burst_c history[$];
    window_c assign_queue[$];
    window_c compute_queue[$];
    lane_c lanes[LANES];
    int last_lane;
    int merge_optimistic_end;
    real merge_pessimistic_pace;
    int leave_optimistic[$];
    int leave_pessimistic[$];
    int order_peak[2];
    int windows_dropped;
    int condition5_doubts;
    int late_starts;
    int order_doubts;
    int coef_doubts;
    reference_c reference_queue[$];
    int loose_until;

    // comparison
    dec_word_t dut_words[$];
    int dut_word_cycles[$];
    int decided_bits[2];
    int payload_symbols[2];
    int words_compared;
    int bit_errors;
    int windows_assigned;
    int windows_lost;
    int lane_windows[LANES];

    // resources of a lane and of the distributor, release 1.1 by default
    int windows_in_flight;
    int sets;
    int slots;
    int entries;
    int order_places;
    bit idle_write_back;
    bit slow_merge;
    bit decide;
    int peak_in_flight;
    int peak_sets;
    int peak_entries;

    function new();
      for (int i = 0; i < LANES; i++)
        lanes[i] = new(i);
      errors = 0;
      notes = 0;
      max_messages = 30;
      cycle = 0;
      quiet = 0;
      counters_loose = 0;
      decided_bits[0] = 0;
      decided_bits[1] = 0;
      payload_symbols[0] = 0;
      payload_symbols[1] = 0;
      words_compared = 0;
      bit_errors = 0;
      windows_assigned = 0;
      windows_lost = 0;
      windows_dropped = 0;
      order_peak[0] = 0;
      order_peak[1] = 0;
      condition5_doubts = 0;
      late_starts = 0;
      order_doubts = 0;
      coef_doubts = 0;
      foreach (lane_windows[i])
        lane_windows[i] = 0;
      windows_in_flight = WINDOWS_IN_FLIGHT;
      sets = SETS;
      slots = SLOTS;
      entries = DECISION_ENTRIES;
      order_places = ORDER_LIMIT + 4;
      idle_write_back = IDLE_WRITE_BACK;
      slow_merge = 0;
      decide = 1;
      peak_in_flight = 0;
      peak_sets = 0;
      peak_entries = 0;
      stream.delete();
      stream_cycle.delete();
      last_vdd_sw_good = 0;
      power_up_edges = 0;
      release_edges = 0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_messages)
        $display("CHECK FAIL cycle %0d: %s", cycle, text);
    endfunction

    function void note(string text);
      notes++;
      if (notes <= max_messages)
        $display("MODEL NOTE cycle %0d: %s", cycle, text);
    endfunction

    // core reset
    function void core_reset();
      for (int i = 0; i < LANES; i++) begin
        lanes[i].clear_schedule();
        lanes[i].usable = i < 4;
        if (i < 4)
          lanes[i].fill(coef_reset_value(), cycle);
      end
      shadow.delete();
      shadow[REG_ID] = ID_VALUE;
      shadow[REG_CTRL] = 0;
      shadow[REG_SEQ_SETTLE] = 64;
      shadow[REG_SEQ_RESET] = 8;
      shadow[REG_SEQ_TIMEOUT] = 4096;
      shadow[REG_SLICE_THRESHOLD] = 8;
      for (int p = 0; p < 4; p++)
        shadow[REG_PROFILE_PATTERN + 4*p] = 0;
      shadow[REG_PROFILE_TOL] = 0;
      shadow[REG_COEF_CTRL] = 0;
      shadow[REG_COEF_WDATA0] = 0;
      shadow[REG_COEF_WDATA1] = 0;
      shadow[REG_COEF_RDATA0] = 0;
      shadow[REG_COEF_RDATA1] = 0;
      coef_default = coef_reset_value();
      for (int w = 0; w < 4; w++)
        shadow[REG_COEF_DEFAULT + 4*w] = coef_default[32*w +: 32];
      slice_threshold = 8;
      foreach (pattern[p])
        pattern[p] = 0;
      tolerance = 0;
      coef_wdata = 0;
      coef_rdata = 0;
      coef_rdata_known = 1;
      mode50 = 0;
      upper_on = 0;
      entry_pending = 0;
      exit_pending = 0;
      sticky = 0;
      count_bursts = 0;
      count_miss = 0;
      count_reject = 0;
      count_lost = 0;
      count_lost_loose = 0;
      counters_loose = 0;
      frame_base = stream.size();
      accepted = 0;
      previous_valid = 0;
      search_queue.delete();
      order.delete();
      history.delete();
      assign_queue.delete();
      compute_queue.delete();
      reference_queue.delete();
      loose_until = NEVER;
      last_lane = LANES - 1;
      merge_optimistic_end = NEVER;
      merge_pessimistic_pace = -1.0e9;
      leave_optimistic.delete();
      leave_pessimistic.delete();
    endfunction

    // one core clock edge as seen at the ports
    function void clock(bit rst_n, bit reset_seen, bit smp_valid, bit [287:0] smp_data, bit frame_sync,
                        bit bwm_valid, bit bwm_ready, bit [52:0] bwm_data,
                        bit dec_valid, dec_word_t dec, bit vdd_sw_good, bit vdd_sw_req);
      bit starting;
      cycle++;

      // From a random start the outputs mean nothing until the first reset has acted, which takes
      // its minimum length because the units take the core reset through registers.
      if (power_up_edges < 4) begin
        if (!rst_n)
          power_up_edges++;
        dec_valid = 0;
      end
      // The merge takes the core reset through a registered copy, so the first edge of a reset
      // can still present a word of a burst that the reset cuts short. It is dropped with its burst.
      if (dec_valid) begin
        if (in_reset && reset_edges > 1)
          fail("mac_dec_valid high while the core is in reset");
        else if (!in_reset) begin
          dut_words.push_back(dec);
          dut_word_cycles.push_back(cycle);
          match();
        end
      end

      starting = 0;
      if (!rst_n || reset_seen) begin
        if (!in_reset) begin
          drop_in_flight();
          reset_edges = 0;
        end
        in_reset = !rst_n;
        if (in_reset)
          reset_edges++;
        core_reset();
        if (bwm_valid && bwm_ready && !rst_n)
          fail("map entry accepted while rst_n is low");
        release_edges = rst_n ? 1 : 0;
        starting = 1;
      end else begin
        in_reset = 0;
        if (release_edges < RELEASE_EDGES) begin
          release_edges++;
          starting = 1;
        end
      end

      // The core counts the frame from the first valid word that it takes after a reset, and
      // sees no frame sync before that.
      if (smp_valid) begin
        stream.push_back(smp_data);
        stream_cycle.push_back(cycle);
        // The previous entry stays across the frame sync, its end reference lowered by a frame.
        if (frame_sync && !starting) begin
          frame_base = stream.size() - 1;
          previous_end -= frame_symbols();
          if (previous_end <= 0)
            previous_valid = 0;
        end
      end
      if (starting)
        frame_base = stream.size();

      if (bwm_valid && bwm_ready && rst_n && !reset_seen)
        accept(bwm_data);

      if (!vdd_sw_good && last_vdd_sw_good && vdd_sw_req && mode50 && upper_on)
        rail_lost();
      last_vdd_sw_good = vdd_sw_good;

      progress();
    endfunction

    function void drop_in_flight();
      match();
      while (dut_words.size() > 0) begin
        fail($sformatf("word before reset matches no record: count %0d onu %0d status %0d first %0b last %0b",
                       dut_words[0].count, dut_words[0].onu, dut_words[0].status, dut_words[0].first,
                       dut_words[0].last));
        void'(dut_words.pop_front());
        void'(dut_word_cycles.pop_front());
      end
    endfunction

    // bandwidth map
    function void accept(bit [52:0] data);
      burst_c b;
      int count;
      bit good;
      b = new();
      b.onu = data[7:0];
      b.profile = data[9:8];
      b.start = data[32:10];
      b.length = data[52:33];
      b.entry_number = accepted;
      b.accept_cycle = cycle;
      b.frame_base = frame_base;
      b.mode50 = mode50;
      b.measured = 1;
      accepted++;
      if (reference_queue.size() > 0) begin
        reference_c sent;
        sent = reference_queue.pop_front();
        b.reference = sent.data;
        b.has_reference = 1;
      end
      b.loose = cycle < loose_until;
      count = 48 * (stream.size() - frame_base);
      good = b.length >= 1;
      if (good && b.start >= frame_symbols())
        good = 0;
      if (good && previous_valid && b.start < previous_end)
        good = 0;
      if (good && !(b.start - SEARCH_SPAN > count + LEAD_MIN))
        good = 0;
      if (verbose)
        $display("MODEL cycle %0d: entry %0d onu %0d start %0d length %0d at count %0d%s", cycle, b.entry_number,
                 b.onu, b.start, b.length, count, choose(good, "", " rejected"));
      if (!good) begin
        b.kind = STATUS_REJECT;
        count_reject++;
        sticky[ST_MAP_REJECT] = 1;
      end else begin
        previous_valid = 1;
        previous_end = b.start + b.length + GAP_MIN;
        search_queue.push_back(b);
      end
      order.push_back(b);
      history.push_back(b);
      if (b.kind != 0)
        time_status();
    endfunction

    function int frame_symbols();
      return mode50 ? FRAME_SYMBOLS_50 : FRAME_SYMBOLS_25;
    endfunction

    function int symbol(burst_c b, int frame_symbol);
      int index;
      bit [5:0] raw;
      index = 48 * b.frame_base + frame_symbol;
      raw = stream[index / 48][6*(index % 48) +: 6];
      return int'($signed(raw));
    endfunction

    // delimiter search of the head entry
    function bit search();
      burst_c b;
      int last_word;
      int found;
      b = search_queue[0];
      last_word = b.frame_base + (b.start + SEARCH_SPAN + DELIMITER - 1) / 48;
      if (last_word >= stream.size())
        return 0;
      found = NEVER;
      for (int p = b.start - SEARCH_SPAN; p <= b.start + SEARCH_SPAN && found == NEVER; p++) begin
        int differ;
        differ = 0;
        if (p < 0)
          continue;
        for (int i = 0; i < DELIMITER; i++) begin
          int x;
          bit sliced;
          x = symbol(b, p + i);
          sliced = magnitude(x) < int'(slice_threshold);
          if (sliced != pattern[b.profile][i])
            differ++;
        end
        if (differ <= int'(tolerance[4*b.profile +: 4]))
          found = p;
      end
      void'(search_queue.pop_front());
      b.searched = 1;
      if (found == NEVER) begin
        b.kind = STATUS_MISS;
        count_miss++;
        sticky[ST_DELIM_MISS] = 1;
        time_status();
        return 1;
      end
      b.payload_start = found + DELIMITER;
      for (int k = 0; k * WINDOW < b.length; k++) begin
        window_c w;
        w = new(b, k);
        b.windows.push_back(w);
        assign_queue.push_back(w);
      end
      return 1;
    endfunction

    // distributor
    function bit lane_ready(lane_c lane, window_c w, int t, bit pessimistic, output string reason);
      int ta;
      int q;
      int held;
      int behind;
      bit set_ok;
      ta = t + (lane.number % 4) + 2;
      q = w.mode50 ? 1 : 2;
      reason = "";
      if (!lane.usable || (!w.mode50 && lane.number >= 4)) begin
        reason = " not usable";
        return 0;
      end
      if (lane.recent.size() > 0 && ta < lane.recent[0].ta + 3)
        reason = {reason, " command spacing"};
      if (lane.recent.size() >= windows_in_flight && lane.recent[windows_in_flight - 1].last_finish() > ta)
        reason = {reason, $sformatf(" %s newest window running %0d", ordinal(windows_in_flight),
                                    lane.recent[windows_in_flight - 1].last_finish() - ta)};

      // slots of every window in flight, the newest first
      behind = 0;
      for (int k = 0; k < windows_in_flight - 1 && k < lane.recent.size(); k++) begin
        reason = {reason, slot_conflicts(lane.recent[k], behind, w, ta, q)};
        behind += lane.recent[k].words;
      end

      held = 0;
      foreach (lane.holding[h])
        held += entries_held(lane.holding[h], t, pessimistic);
      if (held + w.entries > entries)
        reason = {reason, $sformatf(" decision buffer %0d held", held)};

      set_ok = 0;
      for (int s = 0; s < sets; s++)
        if (idle_write_back ? lane.set_holds(s, w.onu, ta) || lane.set_empty(s, ta) :
            (lane.set_row[s] && lane.set_onu[s] == w.onu) || lane.set_free(s, ta + 1))
          set_ok = 1;
      if (!set_ok)
        reason = {reason, " no free set"};
      return reason == "";
    endfunction

    function string ordinal(int n);
      string names[9];
      names = '{"first", "first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth"};
      return n < 9 ? names[n] : $sformatf("%0dth", n);
    endfunction

    // Slots of a held window that the new window's words reach. A new word overwrites the word one
    // lap of the ring before it, so where the held window lies more than a lap back, the new window
    // starts inside its slots or beyond them.
    function string slot_conflicts(window_c held, int behind, window_c w, int ta, int q);
      string text;
      int reach;
      text = "";
      reach = slots - held.words - behind;
      for (int r = 0; r < 4; r++)
        if (held.active[r] && held.last_word[r] + reach >= 0) begin
          int first;
          int last_two;
          first = held.first_word[r] + reach;
          last_two = held.last_word[r] - 1;
          if (last_two < held.first_word[r])
            last_two = held.first_word[r];
          last_two += reach;
          if (first < 0)
            first = 0;
          if (last_two < 0)
            last_two = 0;
          if (last_two < w.words && ta + last_two * q < held.finish[r])
            text = {text, $sformatf(" last slots of detector %0d %0d", r, held.finish[r] - ta - last_two * q)};
          if (first < w.words && ta + first * q < held.finish[r] - READ_LEAD)
            text = {text, $sformatf(" first slot of detector %0d %0d", r,
                                    held.finish[r] - READ_LEAD - ta - first * q)};
        end
      return text;
    endfunction

    function void distribute(window_c w);
      int t;
      int chosen;
      int lanes_in_mode;
      int occupancy;
      int occupancy_pessimistic;
      bit room;
      bit last;
      string reason;
      string reasons;
      t = stream_cycle[w.word0];
      w.t = t;
      chosen = -1;
      reasons = "";
      lanes_in_mode = w.mode50 ? LANES : 4;

      // order queue
      occupancy = order_occupancy(t, 0);
      occupancy_pessimistic = order_occupancy(t, 1);
      if (occupancy > order_peak[0])
        order_peak[0] = occupancy;
      if (occupancy_pessimistic > order_peak[1])
        order_peak[1] = occupancy_pessimistic;
      if ((occupancy >= order_places - 4) != (occupancy_pessimistic >= order_places - 4)) begin
        order_doubts++;
        note($sformatf("order queue full only with the slower merge for %s", w.describe()));
      end
      // A burst is admitted at its first window if the queue has room; a burst
      // that is not is dropped whole, without records. In an admitted burst a
      // later window that finds the queue full is dropped without a record,
      // but the last one still takes a record, unassigned, to end the burst.
      room = (slow_merge ? occupancy_pessimistic : occupancy) < order_places - 4;
      last = w.index == w.burst.windows.size() - 1;
      if (w.index == 0)
        w.burst.admitted = room;
      if (w.index == 0 ? !room : !w.burst.admitted || (!room && !last)) begin
        w.dropped = 1;
        count_lost++;
        windows_dropped++;
        sticky[ST_WINDOW_LOST] = 1;
        if (!w.burst.loose)
          note($sformatf("order queue full, %s dropped", w.describe()));
        compute_queue.push_back(w);
        return;
      end

      w.burst.records++;
      if (!room) begin
        // the last window of an admitted burst, recorded but not assigned
        w.lost = 1;
        w.assigned = 0;
        count_lost++;
        windows_dropped++;
        sticky[ST_WINDOW_LOST] = 1;
        if (!w.burst.loose)
          note($sformatf("order queue full, %s recorded as lost to end its burst", w.describe()));
        compute_queue.push_back(w);
        time_window(w);
        return;
      end

      // lanes in rotation
      for (int i = 1; i <= LANES && chosen < 0; i++) begin
        int candidate;
        bit ready;
        bit ready_pessimistic;
        string other;
        candidate = (last_lane + i) % LANES;
        if (candidate >= lanes_in_mode)
          continue;
        ready = lane_ready(lanes[candidate], w, t, 0, reason);
        ready_pessimistic = lane_ready(lanes[candidate], w, t, 1, other);
        if (ready != ready_pessimistic) begin
          condition5_doubts++;
          w.doubtful = 1;
          note($sformatf("decision buffer freed decides lane %0d for %s", candidate, w.describe()));
        end
        if (slow_merge ? ready_pessimistic : ready)
          chosen = candidate;
        else
          reasons = {reasons, $sformatf(" lane %0d:%s;", candidate, reason)};
      end
      if (chosen < 0) begin
        w.lost = 1;
        w.assigned = 0;
        count_lost++;
        windows_lost++;
        sticky[ST_WINDOW_LOST] = 1;
        if (!w.burst.loose)
          note($sformatf("no lane for %s:%s", w.describe(), reasons));
        if (verbose)
          foreach (lanes[i])
            if (lanes[i].recent.size() > 0) begin
              window_c newest;
              string older;
              newest = lanes[i].recent[0];
              older = "";
              for (int k = 1; k < windows_in_flight && k < lanes[i].recent.size(); k++)
                older = {older, $sformatf(", %s t %0d ends %0d", ordinal(k + 1), lanes[i].recent[k].t,
                                          lanes[i].recent[k].last_finish())};
              $display("MODEL   lane %0d newest t %0d ta %0d n %0d E %0d %0d %0d %0d%s", i, newest.t, newest.ta,
                       newest.words, newest.finish[0], newest.finish[1], newest.finish[2], newest.finish[3],
                       older);
            end
      end else
        schedule(lanes[chosen], w);
      compute_queue.push_back(w);
      time_window(w);
    endfunction

    function void schedule(lane_c lane, window_c w);
      int q;
      int set;
      int complete;
      int in_flight;
      int sets_held;
      int entries_used;
      q = w.mode50 ? 1 : 2;
      w.assigned = 1;
      w.lane = lane.number;
      w.ta = w.t + (lane.number % 4) + 2;
      last_lane = lane.number;
      windows_assigned++;
      lane_windows[lane.number]++;

      // coefficient set
      set = -1;
      if (idle_write_back)
        retire_sets(lane, w.ta);
      for (int s = 0; s < sets; s++)
        if (lane.set_row[s] && lane.set_onu[s] == w.onu)
          set = s;
      if (set >= 0)
        w.set_previous = lane.set_last[set];
      else begin
        if (idle_write_back)
          for (int s = 0; s < sets && set < 0; s++)
            if (lane.set_empty(s, w.ta))
              set = s;
        for (int s = 0; s < sets && set < 0; s++)
          if (!lane.set_row[s] && lane.set_free(s, w.ta + 1))
            set = s;
        if (set < 0)
          for (int s = 0; s < sets; s++)
            if (lane.set_free(s, w.ta + 1) && (set < 0 || lane.set_assigned[s] < lane.set_assigned[set]))
              set = s;
        if (lane.set_row[set] && idle_write_back)
          write_back(lane, set);
        else if (lane.set_row[set])
          row_written(lane, set, w.ta + 1);
        w.set_previous = null;
        w.load_cycle = w.ta + 2;
        lane.set_onu[set] = w.onu;
        lane.set_row[set] = 1;
      end
      w.set_index = set;
      if (verbose)
        $display("MODEL cycle %0d: %s set %0d", cycle, w.describe(), set);
      lane.set_last[set] = w;
      lane.set_assigned[set] = w.t;

      // detector starts and ends
      for (int r = 0; r < 4; r++)
        if (w.active[r]) begin
          int s_r;
          s_r = w.ta + w.last_word[r] * q + 1;
          if (lane.detector_free[r] > s_r)
            s_r = lane.detector_free[r];
          if (lane.coef_ready > s_r)
            s_r = lane.coef_ready;
          if (w.ta + 4 > s_r)
            s_r = w.ta + 4;
          w.start[r] = s_r;
          w.finish[r] = s_r + w.steps[r] / 2;
          lane.detector_free[r] = w.finish[r];
        end
      lane.coef_ready = w.finish[0] + 1;
      if (w.set_previous != null && w.set_previous.last_start() > w.finish[0])
        note($sformatf("a detector of the window before %s starts after its result, not modelled", w.describe()));
      complete = w.last_finish() + 8;
      w.done = complete + 1;
      if (lane.done_last + 1 > w.done)
        w.done = lane.done_last + 1;
      lane.done_last = w.done;

      // peaks for the study, before the window joins its lane
      in_flight = 1;
      foreach (lane.recent[k])
        if (lane.recent[k].last_finish() > w.ta)
          in_flight++;
      sets_held = 0;
      for (int s = 0; s < sets; s++)
        if (lane.set_row[s] && (!idle_write_back || lane.write_back_cycle(s) >= w.ta))
          sets_held++;
      entries_used = w.entries;
      foreach (lane.holding[h])
        entries_used += entries_held(lane.holding[h], w.t, slow_merge);
      if (in_flight > peak_in_flight)
        peak_in_flight = in_flight;
      if (sets_held > peak_sets)
        peak_sets = sets_held;
      if (entries_used > peak_entries)
        peak_entries = entries_used;

      lane.recent.push_front(w);
      if (lane.recent.size() > 16)
        void'(lane.recent.pop_back());
      while (lane.holding.size() > 0 && lane.holding[0].merge_pessimistic < w.t - 1000)
        void'(lane.holding.pop_front());
      lane.holding.push_back(w);
    endfunction

    // the old row of a set, written back to the SRAM in the given cycle
    function void row_written(lane_c lane, int set, int at);
      row_event_c event_;
      event_ = new();
      event_.cycle = at;
      event_.halves = 2'b11;
      event_.source = lane.set_last[set];
      event_.software = 0;
      lane.events[lane.set_onu[set]].push_back(event_);
    endfunction

    function void write_back(lane_c lane, int set);
      row_written(lane, set, lane.write_back_cycle(set));
      lane.set_row[set] = 0;
      lane.set_onu[set] = -1;
    endfunction

    // sets whose write-back came before the given cycle are empty by then
    function void retire_sets(lane_c lane, int at);
      for (int s = 0; s < sets; s++)
        if (lane.set_row[s] && lane.write_back_cycle(s) < at)
          write_back(lane, s);
    endfunction

    // Merge pace, only used to judge whether the decision buffer or the order queue limits.
    // The optimistic merge asks one entry a cycle from the cycle after it sees stat_done and
    // frees each entry as it asks. The pessimistic one starts four cycles later, keeps to the
    // output rate of 48 bits a cycle and frees the window's entries at its end.
    function void time_window(window_c w);
      if (w.lost) begin
        w.merge_optimistic = merge_optimistic_end + 1;
        if (w.t + 1 > w.merge_optimistic)
          w.merge_optimistic = w.t + 1;
        merge_optimistic_end = w.merge_optimistic;
        if (real'(w.t + 1) > merge_pessimistic_pace)
          merge_pessimistic_pace = real'(w.t + 1);
        merge_pessimistic_pace += real'(w.length) / 48.0;
      end else begin
        w.merge_optimistic = w.done + 2;
        if (merge_optimistic_end + 1 > w.merge_optimistic)
          w.merge_optimistic = merge_optimistic_end + 1;
        merge_optimistic_end = w.merge_optimistic + w.entries - 1;
        if (real'(w.done + 6) > merge_pessimistic_pace)
          merge_pessimistic_pace = real'(w.done + 6);
        merge_pessimistic_pace += real'(w.length) / 48.0;
      end
      if (w.index == w.burst.windows.size() - 1)
        merge_pessimistic_pace += 1.0;
      w.merge_pessimistic = int'(merge_pessimistic_pace) + 2;
      record_leaves(merge_optimistic_end, w.merge_pessimistic, w.t);
    endfunction

    function int entries_held(window_c w, int t, bit pessimistic);
      int asked;
      if (pessimistic)
        return w.merge_pessimistic >= t ? w.entries : 0;
      asked = t - w.merge_optimistic + 1;
      if (asked < 0)
        asked = 0;
      if (asked > w.entries)
        asked = w.entries;
      return w.entries - asked;
    endfunction

    function void time_status();
      merge_optimistic_end += 1;
      if (cycle + 1 > merge_optimistic_end)
        merge_optimistic_end = cycle + 1;
      if (real'(cycle + 1) > merge_pessimistic_pace)
        merge_pessimistic_pace = real'(cycle + 1);
      merge_pessimistic_pace += 2.0;
      record_leaves(merge_optimistic_end, int'(merge_pessimistic_pace), cycle);
    endfunction

    // order queue records, by the cycle in which each leaves with either merge
    function void record_leaves(int optimistic, int pessimistic, int now);
      leave_optimistic.push_back(optimistic);
      leave_pessimistic.push_back(pessimistic);
      while (leave_pessimistic.size() > 0 && leave_pessimistic[0] < now - 1000 &&
             leave_optimistic[0] < now - 1000) begin
        void'(leave_optimistic.pop_front());
        void'(leave_pessimistic.pop_front());
      end
    endfunction

    function int order_occupancy(int t, bit pessimistic);
      int held;
      held = 0;
      for (int i = leave_optimistic.size() - 1; i >= 0; i--)
        if ((pessimistic ? leave_pessimistic[i] : leave_optimistic[i]) >= t)
          held++;
      return held;
    endfunction

    // coefficient rows
    function bit [127:0] row_value(lane_c lane, int onu, int at, bit by_software, output bit known,
                                   output bit doubtful);
      bit [127:0] value;
      row_event_c list[$];
      value = lane.fill_value;
      known = 1;
      doubtful = 0;
      list = lane.events[onu];
      for (int i = 1; i < list.size(); i++)
        for (int j = i; j > 0 && list[j - 1].cycle > list[j].cycle; j--) begin
          row_event_c swap;
          swap = list[j];
          list[j] = list[j - 1];
          list[j - 1] = swap;
        end
      foreach (list[e]) begin
        if (list[e].software != by_software && magnitude(list[e].cycle - at) < 64)
          doubtful = 1;
        if (list[e].cycle > at)
          continue;
        if (list[e].software) begin
          if (list[e].halves[0])
            value[63:0] = list[e].value[63:0];
          if (list[e].halves[1])
            value[127:64] = list[e].value[127:64];
        end else if (list[e].source != null && list[e].source.computed)
          value = list[e].source.result;
        else
          known = 0;
      end
      return value;
    endfunction

    function void compute(window_c w);
      lane_c lane;
      bit [127:0] base;
      bit known;
      bit doubtful;
      w.data = new[w.length];
      w.computed = 1;
      if (w.lost || w.dropped || !decide)
        return;
      lane = lanes[w.lane];
      if (w.set_previous != null)
        base = w.set_previous.result;
      else begin
        base = row_value(lane, w.onu, w.load_cycle, 0, known, doubtful);
        if (!known)
          note($sformatf("coefficient row of onu %0d lane %0d not resolved for %s", w.onu, w.lane, w.describe()));
        if (doubtful && !w.burst.loose) begin
          coef_doubts++;
          note($sformatf("coefficient access close to the load of %s", w.describe()));
        end
      end
      for (int r = 0; r < 4; r++)
        if (w.active[r]) begin
          int samples[];
          bit line[];
          bit [127:0] result;
          int base_symbol;
          int count;
          if (r > 0 && w.start[r] >= w.finish[0] + 1) begin
            w.start_coef[r] = w.result;
            late_starts++;
          end else
            w.start_coef[r] = base;
          count = w.steps[r] + TAPS - 1;
          samples = new[count];
          base_symbol = 48 * w.word0 + w.offset + r * w.sub_length;
          for (int i = 0; i < count; i++) begin
            bit [5:0] raw;
            raw = stream[(base_symbol + i) / 48][6*((base_symbol + i) % 48) +: 6];
            samples[i] = int'($signed(raw));
          end
          run_detector(samples, w.steps[r], w.start_coef[r], line, result);

          // Each sub-window undoes the precoding along its own decisions, from its own head bit, so
          // that a sub-window decided with the line inverted still gives the right data.
          for (int i = 0; i < w.sub_len[r]; i++)
            w.data[r * w.sub_length + i] = line[WARMUP + i] ^ line[WARMUP + i - 1];
          if (r == 0)
            w.result = result;
        end
    endfunction

    function void collect(window_c w);
      burst_c b;
      b = w.burst;
      if (w.dropped)
        b.shortened = 1;
      else
        for (int i = 0; i < w.length; i++) begin
          b.bits.push_back(w.lost ? 1'b0 : w.data[i]);
          b.lost_bits.push_back(w.lost);
        end
      b.windows_computed++;
      if (b.windows_computed == b.windows.size() && b.records == 0)
        b.closed = 1;
    endfunction

    function void progress();
      bit moved;
      do begin
        moved = 0;
        if (search_queue.size() > 0 && search())
          moved = 1;
        if (assign_queue.size() > 0 && assign_queue[0].word0 < stream.size()) begin
          distribute(assign_queue.pop_front());
          moved = 1;
        end
        if (compute_queue.size() > 0 &&
            (compute_queue[0].lost || compute_queue[0].dropped ||
             compute_queue[0].word0 + compute_queue[0].words <= stream.size())) begin
          window_c w;
          w = compute_queue.pop_front();
          compute(w);
          collect(w);
          moved = 1;
        end
      end while (moved);
      match();
    endfunction

    // power and modes
    function void rail_lost();
      sticky[ST_RAIL_LOST] = 1;
      upper_on = 0;
      counters_loose = 1;
      for (int i = 4; i < LANES; i++) begin
        lanes[i].usable = 0;
        lanes[i].clear_schedule();
      end
      foreach (order[i])
        if (order[i].kind == 0)
          order[i].loose = 1;
      loose_until = cycle + 64;
    endfunction

    function void mode_seen(bit [31:0] status);
      if (status[ST_SEQ_BUSY])
        return;
      if (status[ST_MODE] && (!mode50 || (!upper_on && entry_pending && status[15:8] == 8'hFF))) begin
        mode50 = 1;
        upper_on = 1;
        for (int i = 4; i < LANES; i++) begin
          lanes[i].usable = 1;
          lanes[i].fill(coef_default, cycle);
        end
        entry_pending = 0;
      end else if (!status[ST_MODE] && mode50 && exit_pending) begin
        mode50 = 0;
        upper_on = 0;
        for (int i = 4; i < LANES; i++) begin
          lanes[i].usable = 0;
          lanes[i].clear_schedule();
        end
        exit_pending = 0;
      end else if (!status[ST_MODE] && entry_pending && status[ST_SEQ_ERROR]) begin
        sticky[ST_SEQ_ERROR] = 1;
        entry_pending = 0;
      end
    endfunction

    // AHB transfers seen at the port
    function void ahb_abandoned(bit [11:0] address, bit write, bit [31:0] wdata);
      if (write && shadow.exists(address))
        shadow_alternative[address] = wdata;
    endfunction

    function void ahb_transfer(bit [11:0] address, bit write, bit [31:0] wdata, bit [31:0] rdata, bit error);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (error) begin
        if (write)
          ahb_abandoned(word, write, wdata);
        return;
      end
      if (write)
        register_write(word, wdata);
      else
        register_read(word, rdata);
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data);
      case (address)
        REG_CTRL: begin
          if (data[0] && (!mode50 || !upper_on))
            entry_pending = 1;
          if (!data[0] && mode50)
            exit_pending = 1;
          if (data[1])
            sticky = 0;
          shadow[address] = {31'd0, data[0]};
        end
        REG_SEQ_SETTLE: shadow[address] = {16'd0, data[15:0]};
        REG_SEQ_RESET: shadow[address] = {24'd0, data[7:0]};
        REG_SEQ_TIMEOUT: shadow[address] = {12'd0, data[19:0]};
        REG_SLICE_THRESHOLD: begin
          shadow[address] = {26'd0, data[5:0]};
          slice_threshold = data[5:0];
        end
        REG_PROFILE_TOL: begin
          shadow[address] = {16'd0, data[15:0]};
          tolerance = data[15:0];
        end
        REG_COEF_WDATA0: begin
          shadow[address] = data;
          coef_wdata[31:0] = data;
        end
        REG_COEF_WDATA1: begin
          shadow[address] = data;
          coef_wdata[63:32] = data;
        end
        REG_COEF_CTRL: begin
          shadow[address] = {19'd0, data[12:0]};
          coefficient_access(data[10:8], data[7:0], data[11], data[12]);
        end
        default: begin
          if (address >= REG_PROFILE_PATTERN && address < REG_PROFILE_PATTERN + 16) begin
            shadow[address] = data;
            pattern[(address - REG_PROFILE_PATTERN) / 4] = data;
          end else if (address >= REG_COEF_DEFAULT && address < REG_COEF_DEFAULT + 16) begin
            shadow[address] = data;
            coef_default[32*((address - REG_COEF_DEFAULT) / 4) +: 32] = data;
          end
        end
      endcase
      if (shadow_alternative.exists(address))
        shadow_alternative.delete(address);
    endfunction

    function void coefficient_access(int lane_number, int onu, bit half, bit write);
      lane_c lane;
      row_event_c event_;
      bit known;
      bit doubtful;
      bit [127:0] row;
      lane = lanes[lane_number];
      if (idle_write_back)
        retire_sets(lane, cycle);
      if (write) begin
        event_ = new();
        event_.cycle = cycle;
        event_.halves = half ? 2'b10 : 2'b01;
        event_.value = half ? {coef_wdata, 64'd0} : {64'd0, coef_wdata};
        event_.software = 1;
        event_.source = null;
        lane.events[onu].push_back(event_);
        void'(row_value(lane, onu, cycle, 1, known, doubtful));
        if (doubtful) begin
          coef_doubts++;
          note($sformatf("coefficient write to lane %0d onu %0d close to a swap", lane_number, onu));
        end
      end else begin
        row = row_value(lane, onu, cycle, 1, known, doubtful);
        coef_rdata = half ? row[127:64] : row[63:0];
        coef_rdata_known = known && !doubtful;
        if (!coef_rdata_known) begin
          coef_doubts++;
          note($sformatf("coefficient read of lane %0d onu %0d not predictable, not checked", lane_number, onu));
        end
      end
    endfunction

    function void register_read(bit [11:0] address, bit [31:0] data);
      bit [31:0] expected;
      bit check;
      check = 1;
      case (address)
        REG_STATUS: begin
          mode_seen(data);
          check = 0;
          if (quiet)
            check_status(data);
        end
        REG_COEF_RDATA0: begin
          expected = coef_rdata[31:0];
          check = coef_rdata_known;
        end
        REG_COEF_RDATA1: begin
          expected = coef_rdata[63:32];
          check = coef_rdata_known;
        end
        REG_CNT_BURSTS: begin
          expected = count_bursts > 65535 ? 65535 : count_bursts;
          check = quiet;
        end
        REG_CNT_DELIM_MISS: begin
          expected = count_miss > 65535 ? 65535 : count_miss;
          check = quiet;
        end
        REG_CNT_REJECT: begin
          expected = count_reject > 65535 ? 65535 : count_reject;
          check = quiet;
        end
        REG_CNT_LOST: begin
          check = 0;
          if (quiet && (data < count_lost || data > count_lost + count_lost_loose))
            fail($sformatf("CNT_LOST reads %0d, expected %0d to %0d", data, count_lost,
                           count_lost + count_lost_loose));
        end
        default: begin
          if (shadow.exists(address))
            expected = shadow[address];
          else
            check = 0;
        end
      endcase
      if (check && data != expected) begin
        if (shadow_alternative.exists(address) && data == shadow_alternative[address]) begin
          shadow[address] = data;
          shadow_alternative.delete(address);
        end else
          fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
      end else if (check && shadow_alternative.exists(address))
        shadow_alternative.delete(address);
    endfunction

    function void check_status(bit [31:0] data);
      bit [7:0] ready;
      ready = mode50 ? (upper_on ? 8'hFF : 8'h0F) : 8'h0F;
      if (data[ST_MODE] != mode50)
        fail($sformatf("STATUS.MODE %0b, expected %0b", data[ST_MODE], mode50));
      if (data[ST_SEQ_BUSY])
        fail("STATUS.SEQ_BUSY set on a quiet port");
      for (int b = ST_SEQ_ERROR; b <= ST_WINDOW_LOST; b++)
        if (data[b] != sticky[b] && !(b == ST_WINDOW_LOST && counters_loose))
          fail($sformatf("STATUS bit %0d is %0b, expected %0b", b, data[b], sticky[b]));
      if (data[15:8] != ready)
        fail($sformatf("STATUS.LANE_READY 0x%02h, expected 0x%02h", data[15:8], ready));
      if (data[ST_VDD_SW_REQ] != upper_on)
        fail($sformatf("STATUS vdd_sw_req bit %0b, expected %0b", data[ST_VDD_SW_REQ], upper_on));
    endfunction

    // output comparison
    function bit next_expected(burst_c b, output dec_word_t word, output int lost_count);
      int available;
      int count;
      bit lost;
      word = '0;
      lost_count = 0;
      if (b.kind != 0) begin
        word.count = 0;
        word.first = 1;
        word.last = 1;
        word.onu = b.onu;
        word.status = 2'(b.kind);
        return 1;
      end
      if (!b.searched)
        return 0;
      available = b.bits.size() - b.emitted;
      count = b.length - b.emitted;
      if (count > 48)
        count = 48;
      if (available < count)
        return 0;
      lost = 0;
      for (int i = 0; i < count; i++) begin
        word.data[i] = b.bits[b.emitted + i];
        if (b.lost_bits[b.emitted + i]) begin
          lost = 1;
          lost_count++;
        end
      end
      word.count = 6'(count);
      word.first = b.emitted == 0;
      word.last = b.emitted + count == b.length;
      word.onu = b.onu;
      word.status = lost ? 2'(STATUS_LOST) : 2'(STATUS_GOOD);
      return 1;
    endfunction

    function string word_text(dec_word_t w);
      return $sformatf("count %0d first %0b last %0b onu %0d status %0d data %012h", w.count, w.first, w.last,
                       w.onu, w.status, w.data);
    endfunction

    function string bit_origin(burst_c b, int position);
      window_c w;
      int k;
      k = position / WINDOW;
      if (k >= b.windows.size())
        return "";
      w = b.windows[k];
      return $sformatf(" (payload bit %0d, detector %0d of %s%s)", position, (position % WINDOW) / w.sub_length,
                       w.describe(), choose(w.doubtful, ", a lane choice that the merge's release timing decides", ""));
    endfunction

    function void match();
      while (dut_words.size() > 0 && order.size() > 0) begin
        burst_c b;
        dec_word_t got;
        dec_word_t expected;
        int lost_count;
        int at;
        b = order[0];
        got = dut_words[0];
        at = dut_word_cycles[0];
        if (b.kind == 0 && b.shortened && b.searched) begin
          if (got.first && (b.words_seen > 0 || b.records == 0)) begin
            b.closed = 1;
            void'(order.pop_front());
            continue;
          end
          short_word(b, got, at);
        end else if (b.kind == 0 && b.loose && b.searched) begin
          loose_word(b, got, at);
        end else begin
          if (!next_expected(b, expected, lost_count))
            break;
          if (got.count != expected.count || got.first != expected.first || got.last != expected.last ||
              got.onu != expected.onu || got.status != expected.status ||
              ((got.data ^ expected.data) & ((48'd1 << got.count) - 48'd1)) != 0) begin
            string where;
            where = "";
            if (b.kind == 0)
              for (int i = 0; i < 48 && i < expected.count; i++)
                if (got.data[i] != expected.data[i]) begin
                  where = bit_origin(b, b.emitted + i);
                  break;
                end
            fail($sformatf("word %0d of %s at output cycle %0d: got %s, expected %s%s", b.words_seen,
                           b.describe(), at, word_text(got), word_text(expected), where));
          end
          if (b.kind == 0) begin
            int count;
            count = int'(expected.count);
            if (b.has_reference)
              for (int i = 0; i < count; i++) begin
                int position;
                position = b.emitted + i;
                if (position < b.reference.size() && !b.lost_bits[position] &&
                    b.bits[position] != b.reference[position])
                  bit_errors++;
              end
            b.emitted += count;
            if (b.measured) begin
              if (got.status == STATUS_GOOD)
                decided_bits[b.mode50] += count;
              else if (expected.status == STATUS_LOST)
                decided_bits[b.mode50] += count - lost_count;
              if (b.emitted == b.length)
                payload_symbols[b.mode50] += b.length;
            end
          end
          words_compared++;
        end
        b.words_seen++;
        void'(dut_words.pop_front());
        void'(dut_word_cycles.pop_front());
        if (b.finished()) begin
          if (b.kind == 0)
            count_bursts++;
          void'(order.pop_front());
        end
      end
    endfunction

    // loose check after a rail loss: bits are sent data, or zero in a word marked lost
    function void loose_word(burst_c b, dec_word_t got, int at);
      int expected_count;
      expected_count = b.length - b.emitted;
      if (expected_count > 48)
        expected_count = 48;
      if (got.count != expected_count || got.first != (b.emitted == 0) ||
          got.last != (b.emitted + expected_count == b.length) || got.onu != b.onu || got.status > 1)
        fail($sformatf("word %0d of %s at output cycle %0d: got %s, expected count %0d first %0b last %0b status 0 or 1",
                       b.words_seen, b.describe(), at, word_text(got), expected_count, b.emitted == 0,
                       b.emitted + expected_count == b.length));
      if (b.has_reference)
        for (int i = 0; i < expected_count; i++) begin
          bit sent;
          sent = b.reference[b.emitted + i];
          if (got.data[i] != sent && !(got.status == STATUS_LOST && got.data[i] == 0)) begin
            fail($sformatf("word %0d of %s: bit %0d is %0b, sent %0b, status %0d", b.words_seen, b.describe(),
                           i, got.data[i], sent, got.status));
            break;
          end
        end
      if (got.status == STATUS_LOST)
        count_lost_loose += (b.emitted + expected_count - 1) / WINDOW - b.emitted / WINDOW + 1;
      b.emitted += expected_count;
      words_compared++;
    endfunction

    // a burst that lost a window to a full order queue: its words are short, so only their shape is checked
    function void short_word(burst_c b, dec_word_t got, int at);
      if (got.first != (b.words_seen == 0) || got.onu != b.onu || got.status > 1 ||
          b.emitted + int'(got.count) > b.length)
        fail($sformatf("word %0d of %s at output cycle %0d (a window dropped): got %s", b.words_seen, b.describe(),
                       at, word_text(got)));
      b.emitted += int'(got.count);
      if (b.measured) begin
        if (got.status == STATUS_GOOD)
          decided_bits[b.mode50] += int'(got.count);
        if (got.first)
          payload_symbols[b.mode50] += b.length;
      end
      if (got.last)
        b.closed = 1;
      words_compared++;
    endfunction

    function void final_check();
      progress();
      match();
      foreach (order[i])
        if (!order[i].finished()) begin
          fail($sformatf("no output for %s (kind %0d, %0d of %0d bits seen)", order[i].describe(), order[i].kind,
                         order[i].emitted, order[i].length));
          break;
        end
      if (dut_words.size() > 0)
        fail($sformatf("%0d words at mac_dec_* without a record, first: %s", dut_words.size(),
                       word_text(dut_words[0])));
    endfunction

    function bit drained();
      progress();
      foreach (order[i])
        if (!order[i].finished())
          return 0;
      return dut_words.size() == 0;
    endfunction

    function real figure(bit mode);
      if (payload_symbols[mode] == 0)
        return 0.0;
      return (mode ? 48.0 : 24.0) * real'(decided_bits[mode]) / real'(payload_symbols[mode]);
    endfunction
  endclass

endpackage
