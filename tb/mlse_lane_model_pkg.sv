package mlse_lane_model_pkg;

  import mlse_model_pkg::*;

  localparam int ENTRIES = DECISION_ENTRIES;
  localparam int ROWS = 256;

  // one window at the lane's ports
  class lane_window_c;
    window_c shape;
    int number;
    int command;
    int q;
    int set;
    int stride;
    int first_entry;
    int received;
    bit [287:0] words[13];
    int arrival[13];
    bit started[4];
    int start[4];
    int finish[4];
    int predicted_start[4];
    int predicted_finish[4];
    bit [127:0] chunk[4];
    bit head;
    bit [127:0] result;
    bit allocated;
    bit complete;

    function new(int length, int offset, bit [7:0] onu, int q_words, int n, int cycle);
      burst_c owner;
      owner = new();
      owner.onu = onu;
      owner.mode50 = q_words == 1;
      owner.length = length;
      owner.frame_base = 0;
      owner.payload_start = offset + WARMUP + CENTRE;
      shape = new(owner, 0);
      number = n;
      command = cycle;
      q = q_words;
      received = 0;
      stride = shape.sub_length <= 16 ? 0 : shape.sub_length <= 32 ? 1 : shape.sub_length <= 64 ? 2 : 3;
      for (int r = 0; r < 4; r++) begin
        started[r] = 0;
        start[r] = NEVER;
        finish[r] = NEVER;
        chunk[r] = '0;
      end
      allocated = 0;
      complete = 0;
    endfunction

    function void take(bit [287:0] word, int at);
      int j;
      j = received;
      words[j] = word;
      arrival[j] = at;
      received = j + 1;
    endfunction

    function int sample(int index);
      bit [5:0] field;
      field = words[index / 48][6 * (index % 48) +: 6];
      return int'($signed(field));
    endfunction

    function bit finished_all(int cycle);
      for (int r = 0; r < 4; r++)
        if (shape.active[r] && (!started[r] || finish[r] > cycle))
          return 0;
      return 1;
    endfunction
  endclass

  // the lane as its ports show it, cycle by cycle; outputs are X where nothing defines them
  class lane_model_c;
    int cycle;
    int errors;
    bit reset_seen;
    bit verbose;

    // expected outputs in the current cycle, with the bits that something defines
    bit [63:0] dec_data;
    bit [63:0] dec_data_known;
    bit        dec_head;
    bit        dec_head_known;
    bit [63:0] coef_rdata;
    bit        coef_rdata_known;
    bit        coef_ack;
    bit        stat_ready;
    bit        stat_done;
    bit        stat_busy;
    bit        status_known;

    // input registers
    bit            rst_q;
    bit            rst_known;
    bit            smp_valid_q;
    bit   [287:0]  smp_data_q;
    bit            win_valid_q;
    bit   [9:0]    win_len_q;
    bit   [5:0]    win_off_q;
    bit   [7:0]    win_onu_q;
    bit   [127:0]  default_q;
    bit            coef_req_q;
    bit            coef_write_q;
    bit   [7:0]    coef_onu_q;
    bit            coef_half_q;
    bit   [63:0]   coef_wdata_q;
    bit            dec_rd_q;
    bit            dec_first_q;

    // word rate of the windows that arrive, set by the bench
    int q;
    int windows_seen;

    // store
    bit          filling;
    int          fill_row;
    bit          fill_done;
    bit          ready;
    bit          set_valid[SETS];
    bit [7:0]    set_onu[SETS];
    bit   [127:0] set_row[SETS];
    lane_window_c set_last[SETS];
    bit          swap_read;
    bit          take_pipe[2];
    int          capture_set;
    int          swap_set;
    bit [7:0]    swap_onu;
    bit   [127:0] sram[ROWS];
    // the sram operation decided in the previous cycle: 0 none, 1 fill, 2 write-back, 3 swap read, 4 access
    int          operation;
    int          operation_row;
    int          operation_set;
    lane_window_c operation_window;
    bit   [127:0] read_data;

    // write-backs that wait for an sram cycle
    int          back_set[$];
    int          back_onu[$];
    int          back_due[$];
    int          back_taken[$];
    lane_window_c back_window[$];

    // indirect access
    bit          access_pending;
    bit          access_pipe[2];
    bit          access_done;
    bit          access_write;
    bit [7:0]    access_onu;
    bit          access_half;
    bit [63:0]   access_data;

    // windows and detectors
    lane_window_c windows[$];
    int          detector_free[4];
    lane_window_c detector_last[4];

    // decision buffer
    bit [63:0]   entry[ENTRIES];
    bit [63:0]   entry_known[ENTRIES];
    bit          head_bit[ENTRIES];
    bit          head_known[ENTRIES];
    int          write_pointer;
    int          read_pointer;
    int          count;
    int          queue_used;

    function new();
      cycle = 0;
      errors = 0;
      reset_seen = 0;
      q = 1;
      windows_seen = 0;
      dec_data_known = '0;
      dec_head_known = 0;
      coef_rdata_known = 0;
      status_known = 0;
      rst_known = 0;
      foreach (entry[e]) begin
        entry_known[e] = '0;
        head_known[e] = 0;
      end
    endfunction

    function bit access_busy();
      return access_pending | access_pipe[0] | access_pipe[1] | access_done;
    endfunction

    function bit receiving_any();
      foreach (windows[i])
        if (windows[i].received < windows[i].shape.words)
          return 1;
      return 0;
    endfunction

    function int finish_of(lane_window_c w, int r);
      return w.started[r] ? w.finish[r] : w.predicted_finish[r];
    endfunction

    function int start_of(lane_window_c w, int r);
      return w.started[r] ? w.start[r] : w.predicted_start[r];
    endfunction

    // A set goes back to the sram in the cycle after its last window has started every detector and
    // has its result in. Until then it holds its onu.
    function int write_back_due(int s);
      lane_window_c w;
      int release_at;
      w = set_last[s];
      if (w == null)
        return NEVER;
      release_at = finish_of(w, 0) + 1;
      for (int r = 0; r < 4; r++)
        if (w.shape.active[r] && start_of(w, r) > release_at)
          release_at = start_of(w, r);
      return release_at + 1;
    endfunction

    function bit set_holds(int s, bit [7:0] onu, int at);
      return set_valid[s] && set_onu[s] == onu && write_back_due(s) >= at;
    endfunction

    function bit set_empty(int s, int at);
      return !set_valid[s] || write_back_due(s) <= at + 1;
    endfunction

    function bit back_waiting(int s);
      foreach (back_set[i])
        if (back_set[i] == s)
          return 1;
      return 0;
    endfunction

    function void queue_back(int s, int taken);
      back_set.push_back(s);
      back_onu.push_back(int'(set_onu[s]));
      back_due.push_back(write_back_due(s));
      back_taken.push_back(taken);
      back_window.push_back(set_last[s]);
    endfunction

    // windows with a detector that has not finished by cycle at
    function int running(int at);
      int value;
      value = 0;
      foreach (windows[i])
        for (int r = 0; r < 4; r++)
          if (windows[i].shape.active[r] && finish_of(windows[i], r) > at) begin
            value++;
            break;
          end
      return value;
    endfunction

    // the set that holds an onu in cycle at, or -1
    function int holder(bit [7:0] onu, int at);
      for (int s = 0; s < SETS; s++)
        if (set_holds(s, onu, at))
          return s;
      return -1;
    endfunction

    // the specification's schedule for a window whose command arrives in cycle at
    function void predict(lane_window_c w, int at);
      int first_done;
      first_done = NEVER;
      if (windows.size() > 0)
        first_done = finish_of(windows[$], 0) + 1;
      for (int r = 0; r < 4; r++) begin
        int value;
        int free_at;
        w.predicted_start[r] = NEVER;
        w.predicted_finish[r] = NEVER;
        if (!w.shape.active[r])
          continue;
        free_at = NEVER;
        foreach (windows[i])
          if (windows[i].shape.active[r])
            free_at = finish_of(windows[i], r);
        value = at + w.shape.last_word[r] * w.q + 1;
        if (free_at > value)
          value = free_at;
        if (first_done > value)
          value = first_done;
        if (at + 4 > value)
          value = at + 4;
        w.predicted_start[r] = value;
        w.predicted_finish[r] = value + w.shape.steps[r] / 2;
      end
    endfunction

    // the readiness rule for a command that arrives in cycle at
    function bit accepts(int length, int offset, bit [7:0] onu, int at, output string reason);
      lane_window_c w;
      lane_window_c newest;
      int held;
      int behind;
      bit set_ok;
      int n;
      w = new(length, offset, onu, q, windows_seen, at);
      predict(w, at);
      n = windows.size();
      newest = n > 0 ? windows[n - 1] : null;
      reason = "";
      if (!ready || !reset_seen || !rst_known || !rst_q)
        reason = {reason, " not ready"};
      if (newest != null && at < newest.command + 3)
        reason = {reason, " command spacing"};
      if (n >= WINDOWS_IN_FLIGHT)
        for (int r = 0; r < 4; r++)
          if (windows[n - WINDOWS_IN_FLIGHT].shape.active[r] && finish_of(windows[n - WINDOWS_IN_FLIGHT], r) > at)
            reason = {reason, " oldest in flight running"};

      // slots of every window in flight, the newest first; a window more than a lap of the ring
      // back is checked from the slot that the new window's first word reaches
      behind = 0;
      for (int k = 0; k < WINDOWS_IN_FLIGHT - 1 && k < n; k++) begin
        lane_window_c other;
        int reach;
        other = windows[n - 1 - k];
        reach = SLOTS - other.shape.words - behind;
        for (int r = 0; r < 4; r++)
          if (other.shape.active[r] && other.shape.last_word[r] + reach >= 0) begin
            int first;
            int last_two;
            first = other.shape.first_word[r] + reach;
            last_two = other.shape.last_word[r] - 1;
            if (last_two < other.shape.first_word[r])
              last_two = other.shape.first_word[r];
            last_two += reach;
            if (first < 0)
              first = 0;
            if (last_two < 0)
              last_two = 0;
            if (last_two < w.shape.words && at + last_two * w.q < finish_of(other, r))
              reason = {reason, " last slots in use"};
            if (first < w.shape.words && at + first * w.q < finish_of(other, r) - READ_LEAD)
              reason = {reason, " first slot in use"};
          end
        behind += other.shape.words;
      end

      held = count;
      foreach (windows[i])
        if (!windows[i].allocated)
          held += windows[i].shape.entries;
      if (held + w.shape.entries > ENTRIES)
        reason = {reason, " decision buffer"};
      set_ok = 0;
      for (int s = 0; s < SETS; s++)
        if (set_holds(s, onu, at) || set_empty(s, at))
          set_ok = 1;
      if (!set_ok)
        reason = {reason, " no free set"};
      return reason == "";
    endfunction

    function void lane_reset();
      filling = 1;
      fill_row = 0;
      fill_done = 0;
      ready = 0;
      swap_read = 0;
      take_pipe[0] = 0;
      take_pipe[1] = 0;
      for (int s = 0; s < SETS; s++) begin
        set_valid[s] = 0;
        set_last[s] = null;
      end
      back_set.delete();
      back_onu.delete();
      back_due.delete();
      back_taken.delete();
      back_window.delete();
      access_pending = 0;
      access_pipe[0] = 0;
      access_pipe[1] = 0;
      access_done = 0;
      windows.delete();
      for (int r = 0; r < 4; r++) begin
        detector_free[r] = NEVER;
        detector_last[r] = null;
      end
      write_pointer = 0;
      read_pointer = 0;
      count = 0;
      queue_used = 0;
      foreach (head_bit[e]) begin
        head_bit[e] = 0;
        head_known[e] = 1;
      end
    endfunction

    // data bits of one detector from the set as it stands in its start cycle
    function void run(lane_window_c w, int r);
      int part[];
      bit decided[];
      bit [127:0] result;
      int first;
      part = new[w.shape.steps[r] + TAPS - 1];
      first = w.shape.offset + r * w.shape.sub_length;
      foreach (part[i])
        part[i] = w.sample(first + i);
      run_detector(part, w.shape.steps[r], set_row[w.set], decided, result);
      w.chunk[r] = '0;
      for (int i = 0; i < w.shape.sub_len[r]; i++)
        w.chunk[r][i] = decided[WARMUP + i] ^ decided[WARMUP + i - 1];
      if (r == 0) begin
        w.head = decided[WARMUP - 1];
        w.result = result;
      end
    endfunction

    // one clock edge: the inputs are those of the cycle that ends
    function void clock(bit rst_n, bit smp_valid, bit [287:0] smp_data, bit win_valid, bit [9:0] win_len,
                        bit [5:0] win_off, bit [7:0] win_onu, bit [127:0] coef_default, bit coef_req,
                        bit coef_write, bit [7:0] coef_onu, bit coef_half, bit [63:0] coef_wdata,
                        bit dec_rd, bit dec_first);
      bit command;
      int backing;
      int wrote_back;
      lane_window_c wrote_window;
      bit take;
      int chosen;
      bit issue;
      bit complete;
      lane_window_c head_window;
      bit [63:0] low_write[ENTRIES];
      bit [3:0] quarter_write[ENTRIES];
      bit [63:0] next_dec_data;
      bit [63:0] next_dec_known;
      bit next_dec_head;
      bit next_head_known;
      bit [63:0] next_rdata;
      bit next_rdata_known;
      bit [127:0] read_now;
      bit accept;
      bit filling_now;
      bit expected_now;

      next_dec_data = dec_data;
      next_dec_known = dec_data_known;
      next_dec_head = dec_head;
      next_head_known = dec_head_known;
      next_rdata = coef_rdata;
      next_rdata_known = coef_rdata_known;
      filling_now = filling;
      expected_now = win_valid_q || receiving_any();

      if (rst_known && !rst_q) begin
        // read port and entries while the reset holds; the pointer is known from the
        // reset's second cycle
        next_dec_known = '0;
        next_head_known = 0;
        if (reset_seen) begin
          next_dec_data = entry[read_pointer];
          next_dec_known = entry_known[read_pointer];
          next_dec_head = dec_first_q & head_bit[read_pointer];
          next_head_known = head_known[read_pointer];
        end
        foreach (entry[e]) begin
          entry[e] = '0;
          entry_known[e] = reset_seen && filling ? '1 : '0;
        end
        reset_seen = 1;
        lane_reset();
        operation = 0;
        stat_ready = 0;
        stat_done = 0;
        stat_busy = 0;
        coef_ack = 0;
        status_known = 1;
      end else if (reset_seen && rst_known && rst_q) begin
        command = win_valid_q;

        // sram operation decided last cycle; its read data are seen in the next cycle
        read_now = read_data;
        read_data = '0;
        wrote_back = -1;
        wrote_window = null;
        case (operation)
          1: sram[operation_row] = default_q;
          2: begin
            bit [127:0] stored;
            stored = set_row[operation_set];
            stored[127:126] = 2'b00;
            sram[operation_row] = stored;
            wrote_back = operation_set;
            wrote_window = operation_window;
          end
          3: read_data = sram[operation_row];
          4: begin
            if (access_write) begin
              if (access_half)
                sram[operation_row][127:64] = access_data;
              else
                sram[operation_row][63:0] = access_data;
            end else
              read_data = sram[operation_row];
          end
          default: ;
        endcase

        // window command
        // a window of an onu that a set holds uses that set, a new onu takes the lowest empty set
        take = 0;
        chosen = -1;
        if (command) begin
          lane_window_c w;
          w = new(int'(win_len_q), int'(win_off_q), win_onu_q, q, windows_seen, cycle);
          windows_seen++;
          for (int s = 0; s < SETS; s++)
            if (chosen < 0 && set_holds(s, win_onu_q, cycle))
              chosen = s;
          if (chosen < 0) begin
            take = 1;
            for (int s = 0; s < SETS; s++)
              if (chosen < 0 && set_empty(s, cycle))
                chosen = s;
            if (chosen < 0) begin
              errors++;
              $display("CHECK FAIL cycle %0d: window %0d of onu %0d finds no set", cycle, w.number, win_onu_q);
              chosen = 0;
            end
            if (set_valid[chosen] && wrote_back != chosen && !back_waiting(chosen))
              queue_back(chosen, cycle);
          end
          w.set = chosen;
          set_last[chosen] = w;
          predict(w, cycle);
          foreach (windows[i])
            if (windows[i].received < windows[i].shape.words && smp_valid_q)
              windows[i].take(smp_data_q, cycle);
          w.take(smp_data_q, cycle);
          windows.push_back(w);
        end else begin
          foreach (windows[i])
            if (windows[i].received < windows[i].shape.words && smp_valid_q)
              windows[i].take(smp_data_q, cycle);
        end

        // detectors that start in this cycle load their set
        foreach (windows[i])
          for (int r = 0; r < 4; r++)
            if (windows[i].started[r] && windows[i].start[r] == cycle)
              run(windows[i], r);

        // start rule, decided a cycle ahead: the oldest window that still needs the detector
        for (int r = 0; r < 4; r++) begin
          foreach (windows[i]) begin
            lane_window_c w;
            w = windows[i];
            if (!w.shape.active[r] || w.started[r])
              continue;
            if (w.received > w.shape.last_word[r] && w.arrival[w.shape.last_word[r]] <= cycle
                && cycle + 1 >= w.command + 4 && cycle + 1 >= detector_free[r]) begin
              bit previous_ok;
              previous_ok = 1;
              if (i > 0)
                previous_ok = windows[i - 1].started[0] && windows[i - 1].finish[0] + 1 <= cycle + 1;
              if (previous_ok) begin
                if (verbose)
                  $display("MODEL cycle %0d: detector %0d of window %0d starts %0d ends %0d", cycle, r, w.number,
                           cycle + 1, cycle + 1 + w.shape.steps[r] / 2);
                if (cycle + 1 != w.predicted_start[r]) begin
                  errors++;
                  $display("CHECK FAIL cycle %0d: detector %0d of window %0d starts in cycle %0d, the schedule gives %0d",
                           cycle, r, w.number, cycle + 1, w.predicted_start[r]);
                end
                w.started[r] = 1;
                w.start[r] = cycle + 1;
                w.finish[r] = cycle + 1 + w.shape.steps[r] / 2;
                detector_free[r] = w.finish[r];
              end
            end
            break;
          end
        end

        // completion of the oldest window, in order
        complete = 0;
        head_window = null;
        foreach (windows[i])
          if (windows[i].allocated && !windows[i].complete) begin
            head_window = windows[i];
            break;
          end
        if (head_window != null) begin
          complete = 1;
          for (int r = 0; r < 4; r++)
            if (head_window.shape.active[r] && (!head_window.started[r] || head_window.finish[r] + 8 > cycle))
              complete = 0;
          if (complete)
            head_window.complete = 1;
        end

        // status register
        stat_busy = queue_used != 0 || filling || access_busy() || count != 0;
        stat_done = complete;
        coef_ack = access_pipe[1];

        // read port
        if (dec_rd_q) begin
          next_dec_data = entry[read_pointer];
          next_dec_known = entry_known[read_pointer];
          next_dec_head = dec_first_q & head_bit[read_pointer];
          next_head_known = head_known[read_pointer];
        end

        // entry writes, then clears of entries that no detector writes
        foreach (low_write[e]) begin
          low_write[e] = '0;
          quarter_write[e] = '0;
        end
        foreach (windows[i]) begin
          lane_window_c w;
          w = windows[i];
          for (int r = 0; r < 4; r++) begin
            int target;
            if (!w.shape.active[r] || !w.started[r])
              continue;
            if (w.finish[r] + 6 == cycle) begin
              case (w.stride)
                0: begin
                  target = (w.first_entry) % ENTRIES;
                  quarter_write[target][r] = 1;
                  low_write[target][16 * r +: 16] = w.chunk[r][15:0];
                end
                1: begin
                  target = (w.first_entry + r / 2) % ENTRIES;
                  quarter_write[target][2 * (r % 2) +: 2] = 2'b11;
                  low_write[target][32 * (r % 2) +: 32] = w.chunk[r][31:0];
                end
                2: begin
                  target = (w.first_entry + r) % ENTRIES;
                  quarter_write[target] = 4'b1111;
                  low_write[target] = w.chunk[r][63:0];
                end
                default: begin
                  target = (w.first_entry + 2 * r) % ENTRIES;
                  quarter_write[target] = 4'b1111;
                  low_write[target] = w.chunk[r][63:0];
                end
              endcase
            end
            if (w.finish[r] + 7 == cycle && w.stride == 3) begin
              target = (w.first_entry + 2 * r + 1) % ENTRIES;
              quarter_write[target] = 4'b1111;
              low_write[target] = w.chunk[r][127:64];
            end
          end
        end
        foreach (entry[e])
          for (int quarter = 0; quarter < 4; quarter++) begin
            if (quarter_write[e][quarter]) begin
              entry[e][16 * quarter +: 16] = low_write[e][16 * quarter +: 16];
              entry_known[e][16 * quarter +: 16] = '1;
            end else if (filling || (dec_rd_q && read_pointer == e)) begin
              entry[e][16 * quarter +: 16] = '0;
              entry_known[e][16 * quarter +: 16] = '1;
            end
          end
        if (filling)
          foreach (head_bit[e]) begin
            head_bit[e] = 0;
            head_known[e] = 1;
          end
        else begin
          if (dec_rd_q)
            head_bit[read_pointer] = 0;
          foreach (windows[i])
            if (windows[i].started[0] && windows[i].finish[0] + 6 == cycle) begin
              head_bit[windows[i].first_entry] = windows[i].head;
              head_known[windows[i].first_entry] = 1;
            end
        end

        // ring pointers, allocation in the cycle after the command
        if (dec_rd_q) begin
          read_pointer = (read_pointer + 1) % ENTRIES;
          count--;
        end
        foreach (windows[i])
          if (!windows[i].allocated && windows[i].command + 1 == cycle) begin
            windows[i].allocated = 1;
            windows[i].first_entry = write_pointer;
            write_pointer = (write_pointer + windows[i].shape.entries) % ENTRIES;
            count += windows[i].shape.entries;
            queue_used++;
          end
        if (complete)
          queue_used--;

        // set contents: a captured row, or detector 0's result of a window on the set
        foreach (windows[i])
          if (windows[i].started[0] && windows[i].finish[0] == cycle) begin
            for (int t = 0; t < TAPS; t++)
              set_row[windows[i].set][12 * t +: 12] = windows[i].result[12 * t +: 12];
            set_row[windows[i].set][125:90] = windows[i].result[125:90];
          end
        if (take_pipe[1]) begin
          set_row[capture_set] = read_now;
          set_row[capture_set][127:126] = 2'b00;
        end

        // a written-back set is empty unless a window took it in the same cycle
        if (wrote_back >= 0 && set_last[wrote_back] == wrote_window)
          set_valid[wrote_back] = 0;

        // write-backs due in the next cycle; one due in the cycle of a new row's read goes a cycle early
        for (int s = 0; s < SETS; s++)
          if (set_valid[s] && !(command && s == chosen && take) && wrote_back != s && !back_waiting(s)
              && (write_back_due(s) <= cycle + 1 || (take && write_back_due(s) == cycle + 2)))
            queue_back(s, NEVER);
        backing = -1;
        if (!filling && !swap_read)
          foreach (back_set[i])
            if ((back_due[i] <= cycle + 1 || (take && back_due[i] == cycle + 2))
                && (backing < 0 || back_due[i] < back_due[backing]))
              backing = i;

        // sram schedule for the next cycle, and the access
        issue = access_pending && !filling && backing < 0 && !swap_read;
        accept = coef_req_q && ready && !access_busy();
        operation = 0;
        if (filling) begin
          operation = 1;
          operation_row = fill_row;
        end else if (swap_read) begin
          operation = 3;
          operation_row = swap_onu;
        end else if (backing >= 0) begin
          operation = 2;
          operation_row = back_onu[backing];
          operation_set = back_set[backing];
          operation_window = back_window[backing];
          if (back_taken[backing] != NEVER && cycle + 1 > back_taken[backing] + 2) begin
            errors++;
            $display("CHECK FAIL cycle %0d: the write-back of set %0d comes after its new row, not modelled", cycle,
                     back_set[backing]);
          end
          back_set.delete(backing);
          back_onu.delete(backing);
          back_due.delete(backing);
          back_taken.delete(backing);
          back_window.delete(backing);
        end else if (issue) begin
          operation = 4;
          operation_row = access_onu;
        end
        if (access_pipe[1] && !access_write) begin
          next_rdata = access_half ? read_now[127:64] : read_now[63:0];
          next_rdata_known = 1;
        end
        access_done = access_pipe[1];
        access_pipe[1] = access_pipe[0];
        access_pipe[0] = issue;
        if (accept) begin
          access_pending = 1;
          access_write = coef_write_q;
          access_onu = coef_onu_q;
          access_half = coef_half_q;
          access_data = coef_wdata_q;
        end else if (issue)
          access_pending = 0;
        take_pipe[1] = take_pipe[0];
        take_pipe[0] = swap_read;
        if (swap_read)
          capture_set = swap_set;
        swap_read = take;

        // fill
        stat_ready = ready || fill_done;
        ready = ready || fill_done;
        fill_done = filling && fill_row == 255;
        if (filling) begin
          if (fill_row == 255)
            filling = 0;
          fill_row++;
        end

        if (command) begin
          swap_onu = win_onu_q;
          swap_set = chosen;
          set_valid[chosen] = 1;
          set_onu[chosen] = win_onu_q;
        end

        // retire windows that are complete and whose entries the ring no longer needs
        while (windows.size() > WINDOWS_IN_FLIGHT && windows[0].complete)
          void'(windows.pop_front());
      end else
        status_known = 0;

      dec_data = next_dec_data;
      dec_data_known = next_dec_known;
      dec_head = next_dec_head;
      dec_head_known = next_head_known;
      coef_rdata = next_rdata;
      coef_rdata_known = next_rdata_known;

      // input registers
      if ((rst_known && !rst_q) || (filling_now && reset_seen))
        default_q = coef_default;
      if (smp_valid && (win_valid || expected_now) || (rst_known && !rst_q))
        smp_data_q = smp_data;
      if (rst_known && !rst_q) begin
        smp_valid_q = 0;
        win_valid_q = 0;
        coef_req_q = 0;
        dec_rd_q = 0;
      end else begin
        smp_valid_q = smp_valid;
        win_valid_q = win_valid;
        coef_req_q = coef_req;
        dec_rd_q = dec_rd;
      end
      win_len_q = win_len;
      win_off_q = win_off;
      win_onu_q = win_onu;
      coef_write_q = coef_write;
      coef_onu_q = coef_onu;
      coef_half_q = coef_half;
      coef_wdata_q = coef_wdata;
      dec_first_q = dec_first;
      rst_q = rst_n;
      rst_known = 1;
      cycle++;
    endfunction
  endclass

endpackage
