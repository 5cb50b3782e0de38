// DBA engine reference model

package dba_model_pkg;

  localparam int TCONTS = 1024;
  localparam int MAX_LANES = 4;
  localparam int PORTS = 4;
  localparam int FIRST_READ = 8;

  // Stimulus must keep a report this many cycles ahead of its T-CONT's read, or at or after it.
  localparam int REPORT_GUARD = 24;

  // A hint that waits in the intake across a pass start is checked against the new frame. Stimulus
  // keeps hints whose outcome this would change this many cycles clear of the next pass start.
  localparam int HINT_WINDOW = 400;

  // Quiet cycles after which every accepted hint has been applied
  localparam int HINT_SETTLE = 300;

  // Register map
  localparam int unsigned A_CTX = 'h4000;
  localparam int unsigned A_CTRL = 'h6000;
  localparam int unsigned A_ALLOC_BASE = 'h6004;
  localparam int unsigned A_CAPACITY = 'h6008;
  localparam int unsigned A_OVERHEAD = 'h600C;
  localparam int unsigned A_READY_WAIT = 'h6010;
  localparam int unsigned A_STATUS = 'h6014;
  localparam int unsigned A_PASS_CYCLES = 'h6018;
  localparam int unsigned A_NA_BUDGET = 'h6040;
  localparam int unsigned A_COUNTER = 'h6100;

  // Counters, at A_COUNTER + 4 index
  localparam int C_HINT_ID_DROPS = 0;
  localparam int C_HINT_FRAME_DROPS = 1;
  localparam int C_HINT_LATE = 2;
  localparam int C_HINTS_APPLIED = 3;
  localparam int C_REPORT_ID_DROPS = 4;
  localparam int C_REPORTS_WRITTEN = 5;
  localparam int C_FRAME_STARTS_IGNORED = 6;
  localparam int C_PASSES_STARTED = 7;
  localparam int C_CAPACITY_CUTS = 8;
  localparam int C_FRAMER_DROPS = 12;
  localparam int COUNTERS = 16;

  localparam logic [13:0] MARKER_ID = 14'h3FFF;

  function automatic string counter_name(int index);
    case (index)
      C_HINT_ID_DROPS: return "HINT_ID_DROPS";
      C_HINT_FRAME_DROPS: return "HINT_FRAME_DROPS";
      C_HINT_LATE: return "HINT_LATE";
      C_HINTS_APPLIED: return "HINTS_APPLIED";
      C_REPORT_ID_DROPS: return "REPORT_ID_DROPS";
      C_REPORTS_WRITTEN: return "REPORTS_WRITTEN";
      C_FRAME_STARTS_IGNORED: return "FRAME_STARTS_IGNORED";
      C_PASSES_STARTED: return "PASSES_STARTED";
      C_CAPACITY_CUTS: return "CAPACITY_CUTS";
      default: return (index >= C_FRAMER_DROPS) ? $sformatf("FRAMER_DROPS[%0d]", index - C_FRAMER_DROPS) : "none";
    endcase
  endfunction

  function automatic bit counter_mapped(int index);
    return index <= C_CAPACITY_CUTS || (index >= C_FRAMER_DROPS && index < COUNTERS);
  endfunction

  // Field helpers
  function automatic logic [63:0] sla_entry(int fixed, int assured, int rate, int cap, int port, bit enable,
                                            bit dbru = 0, bit ploam = 0, int profile = 0, bit spare = 0);
    logic [63:0] entry;
    entry[15:0] = 16'(fixed);
    entry[31:16] = 16'(assured);
    entry[43:32] = 12'(rate);
    entry[55:44] = 12'(cap);
    entry[57:56] = 2'(port);
    entry[58] = enable;
    entry[59] = dbru;
    entry[60] = ploam;
    entry[62:61] = 2'(profile);
    entry[63] = spare;
    return entry;
  endfunction

  function automatic logic [63:0] hint_record(logic [13:0] alloc_id, logic [15:0] frame, int bytes, int fraction = 0);
    return {alloc_id, frame, 10'(fraction), 24'(bytes)};
  endfunction

  function automatic logic [39:0] report_word(logic [13:0] alloc_id, int words, int frame_tag);
    return {alloc_id, 24'(words), 2'(frame_tag)};
  endfunction

  function automatic logic [63:0] seal(logic [63:0] data);
    logic [11:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = 63; i >= 13; i--) begin
      feedback = data[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) remainder ^= 12'h539;
    end
    data[12:1] = remainder;
    data[0] = 1'b0;
    data[0] = ^data[63:1];
    return data;
  endfunction

  function automatic logic [63:0] structure_word(logic [13:0] alloc_id, bit dbru, bit ploam, int start, int size, int profile);
    return seal({alloc_id, dbru, ploam, 16'(start), 16'(size), 1'b0, 2'(profile), 13'b0});
  endfunction

  function automatic string show_structure(logic [63:0] data);
    return $sformatf("id=%04h dbru=%0d ploam=%0d start=%0d size=%0d fwi=%0d profile=%0d hec=%04h",
                     data[63:50], data[49], data[48], data[47:32], data[31:16], data[15], data[14:13], data[12:0]);
  endfunction

  function automatic bit in_window(logic [15:0] frame, logic [15:0] n);
    logic [15:0] distance;
    distance = frame - n;
    return distance >= 2 && distance <= 5;
  endfunction

  // Seeded generator, independent of $urandom
  class dba_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (32'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class dba_structure;
    logic [63:0] data;
    bit last;
    bit marker;
    int pass;
    int serial;
    int tcont;
    int port;
  endclass

  typedef struct {
    longint cycle;
    int tcont;
    logic [15:0] frame;
    int words;
  } hint_t;

  typedef struct {
    dba_structure item;
    bit last;
  } early_t;

  typedef enum int {PORT_NORMAL, PORT_HOLD, PORT_MARKER, PORT_AFTER} port_mode_t;

  class dba_model;
    // Tables
    logic [63:0] sla[TCONTS];
    logic [15:0] slot[TCONTS][4];
    logic [15:0] occupancy[TCONTS];
    logic [1:0] tag[TCONTS];
    logic [13:0] credit[TCONTS];
    logic [15:0] g_last[TCONTS];
    logic [15:0] g_prev[TCONTS];

    // Lane count and rows per lane
    int lanes;
    int rows;

    // Registers
    bit enable;
    logic [3:0] port_enable;
    logic [13:0] alloc_base;
    logic [15:0] capacity;
    logic [11:0] overhead;
    logic [15:0] ready_wait;
    logic [15:0] na_budget[MAX_LANES][PORTS];
    longint unsigned counter[COUNTERS];
    logic [15:0] pass_cycles;
    bit cleared;

    // Pass state
    bit any_pass;
    logic [15:0] last_n;
    bit active;
    longint start_cycle;
    longint end_cycle;
    int step;
    int distance;
    int passes;
    int finalized;
    logic [3:0] pass_port_enable;
    logic [13:0] pass_base;
    int pass_capacity;
    int pass_overhead;
    int pass_wait;
    int budget[MAX_LANES][PORTS];
    int start_time[PORTS];
    int built[PORTS];
    int final_start[int];
    string pass_writes[$];

    // Intakes
    hint_t hints[$];
    longint report_cycle[TCONTS];

    // Framer side
    dba_structure expected[PORTS][$];
    dba_structure held[PORTS];
    early_t early[PORTS][$];
    port_mode_t mode[PORTS];
    int stall[PORTS];
    int marker_pass[PORTS];
    int taken[PORTS];

    // Scoreboarding, off where a test judges the grants itself
    bit scoring = 1;

    // Findings
    string problems[$];
    string hazards[$];

    function new(int lane_count = MAX_LANES);
      set_lanes(lane_count);
      passes = 0;
      start_cycle = 0;
      end_cycle = 0;
      pass_port_enable = '0;
      pass_base = '0;
      pass_capacity = 0;
      pass_overhead = 0;
      for (int l = 0; l < MAX_LANES; l++) for (int p = 0; p < PORTS; p++) budget[l][p] = 0;
      for (int p = 0; p < PORTS; p++) begin
        start_time[p] = 0;
        built[p] = 0;
        taken[p] = 0;
        marker_pass[p] = 0;
      end
      core_reset();
    endfunction

    // Lane l holds T-CONTs l, l + L, l + 2 L and so on, one in each row
    function void set_lanes(int lane_count);
      lanes = lane_count;
      rows = TCONTS / lane_count;
      for (int l = lanes; l < MAX_LANES; l++) for (int p = 0; p < PORTS; p++) na_budget[l][p] = '0;
    endfunction

    function int last_step();
      return rows - 1;
    endfunction

    // Cycles from the first read of a pass to its last, plus two, without pauses
    function int pass_length();
      return 2 * rows;
    endfunction

    // Step at which lane t % L reads T-CONT t in the pass for frame n
    function int step_of(int t, logic [15:0] n);
      return ((t / lanes) - (t % lanes) * (rows / lanes) - int'(n)) & (rows - 1);
    endfunction

    function int tcont_at(int step, int lane, logic [15:0] n);
      return lanes * ((step + lane * (rows / lanes) + int'(n)) & (rows - 1)) + lane;
    endfunction

    // Reset and memory clear
    function void core_reset();
      foreach (sla[t]) begin
        sla[t] = '0;
        for (int s = 0; s < 4; s++) slot[t][s] = '0;
        occupancy[t] = '0;
        tag[t] = '0;
        credit[t] = '0;
        g_last[t] = '0;
        g_prev[t] = '0;
        report_cycle[t] = -1000000;
      end
      enable = 0;
      port_enable = 4'hF;
      alloc_base = '0;
      capacity = 16'd38880;
      overhead = '0;
      ready_wait = 16'd1024;
      for (int l = 0; l < MAX_LANES; l++) for (int p = 0; p < PORTS; p++) na_budget[l][p] = '0;
      foreach (counter[i]) counter[i] = 0;
      pass_cycles = '0;
      cleared = 0;
      any_pass = 0;
      last_n = '0;
      active = 0;
      step = 0;
      distance = 5;
      finalized = passes;
      pass_wait = 1024;
      pass_writes.delete();
      hints.delete();
      for (int p = 0; p < PORTS; p++) begin
        expected[p].delete();
        early[p].delete();
        held[p] = null;
        mode[p] = PORT_NORMAL;
        stall[p] = 0;
      end
    endfunction

    function void count(int index, longint unsigned amount = 1);
      counter[index] = (counter[index] + amount > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : counter[index] + amount;
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    function int alloc_id_of(int t, logic [13:0] base);
      return (t + int'(base)) & 16'h3FFF;
    endfunction

    function int tcont_of(logic [13:0] alloc_id);
      return (int'(alloc_id) - int'(alloc_base)) & 16'h3FFF;
    endfunction

    // Cycle of the context read of T-CONT t in the active pass
    function longint read_cycle(int t);
      return start_cycle + FIRST_READ + 2 * step_of(t, last_n);
    endfunction

    // Hint intake at the accepting edge, before a frame_start sampled by the same edge
    function void hint_beat(longint cycle, logic [127:0] beat);
      for (int r = 0; r < 2; r++) begin
        logic [63:0] record;
        int t;
        record = beat[64*r+:64];
        if (record[23:0] == 0) continue;
        t = tcont_of(record[63:50]);
        if (t >= TCONTS) begin
          count(C_HINT_ID_DROPS);
          continue;
        end
        if (!any_pass || !in_window(record[49:34], last_n)) begin
          count(C_HINT_FRAME_DROPS);
          continue;
        end
        hints.push_back('{cycle, t, record[49:34], int'((record[23:0] + 3) / 4)});
      end
    endfunction

    function void apply_hint(hint_t hint);
      int sum;
      if (!in_window(hint.frame, last_n)) begin
        count(C_HINT_LATE);
        return;
      end
      sum = int'(slot[hint.tcont][hint.frame%4]) + hint.words;
      slot[hint.tcont][hint.frame%4] = (sum > 65535) ? 16'hFFFF : 16'(sum);
      count(C_HINTS_APPLIED);
    endfunction

    // Apply hints that have waited long enough while no pass runs
    function void settle(longint cycle);
      if (active) return;
      while (hints.size() > 0 && hints[0].cycle <= cycle - HINT_SETTLE) apply_hint(hints.pop_front());
    endfunction

    function void settle_all();
      if (active) return;
      while (hints.size() > 0) apply_hint(hints.pop_front());
    endfunction

    // Report intake
    function void report(longint cycle, int port, logic [39:0] word);
      int t;
      int units;
      t = tcont_of(word[39:26]);
      if (t >= TCONTS) begin
        count(C_REPORT_ID_DROPS);
        return;
      end
      units = int'((longint'(word[25:2]) + 3) / 4);
      occupancy[t] = (units > 65535) ? 16'hFFFF : 16'(units);
      tag[t] = word[1:0];
      report_cycle[t] = cycle;
      count(C_REPORTS_WRITTEN);
    endfunction

    // Frame start sampled at cycle; returns whether a pass started
    function bit frame_start(longint cycle, logic [15:0] index);
      logic [15:0] n_new;
      int d_new;
      if (!cleared) begin
        count(C_FRAME_STARTS_IGNORED);
        return 0;
      end
      if (!enable) return 0;
      if (active) begin
        count(C_FRAME_STARTS_IGNORED);
        return 0;
      end

      // Hints that may still wait in the intake must not depend on it
      n_new = index;
      d_new = any_pass ? int'(16'(index - last_n)) : 5;
      foreach (hints[i]) begin
        if (hints[i].cycle < cycle && hints[i].cycle >= cycle - HINT_WINDOW && hint_sensitive(hints[i], n_new, d_new))
          hazards.push_back($sformatf("hint for T-CONT %0d frame %0d accepted %0d cycles before the pass start of frame %0d",
                                      hints[i].tcont, hints[i].frame, cycle - hints[i].cycle, index));
      end

      // Apply what arrived before the edge
      while (hints.size() > 0 && hints[0].cycle < cycle) apply_hint(hints.pop_front());

      distance = d_new;
      last_n = n_new;
      any_pass = 1;
      active = 1;
      start_cycle = cycle;
      step = 0;
      passes++;
      count(C_PASSES_STARTED);

      // Copy the control registers for this pass
      pass_port_enable = port_enable;
      pass_base = alloc_base;
      pass_capacity = capacity;
      pass_overhead = overhead;
      pass_wait = ready_wait;
      for (int l = 0; l < lanes; l++) for (int p = 0; p < PORTS; p++) budget[l][p] = na_budget[l][p];
      pass_writes.delete();
      for (int p = 0; p < PORTS; p++) begin
        start_time[p] = 0;
        built[p] = 0;
        if (mode[p] == PORT_AFTER) mode[p] = PORT_NORMAL;
      end
      return 1;
    endfunction

    function bit hint_sensitive(hint_t hint, logic [15:0] n_new, int d_new);
      int cleared_slots;
      if (!in_window(hint.frame, n_new)) return 1;
      cleared_slots = (d_new < 4) ? d_new : 4;
      for (int i = 0; i < cleared_slots; i++) if (((int'(n_new) + 1 - i) & 3) == (hint.frame % 4)) return 1;
      return 0;
    endfunction

    // Context reads due by this edge; call before the reports of the same edge
    function void tick(longint cycle);
      while (active && start_cycle + FIRST_READ + 2 * step <= cycle) begin
        for (int l = 0; l < lanes; l++) reconcile(tcont_at(step, l, last_n), l, start_cycle + FIRST_READ + 2 * step);
        step++;
        if (step > last_step()) finish_pass(cycle);
      end
      settle(cycle);
    endfunction

    function void reconcile(int t, int lane, longint read_at);
      int gl, gp, d, in_flight, reported, pred, demand;
      int fixed, assured, rate, cap, port;
      int credit_acc, assured_part, rest, na, grant;
      bit served;
      logic [63:0] entry;

      if (scoring && read_at - report_cycle[t] > 0 && read_at - report_cycle[t] < REPORT_GUARD)
        hazards.push_back($sformatf("report for T-CONT %0d accepted %0d cycles before its read", t, read_at - report_cycle[t]));
      entry = sla[t];

      // Shift by the distance
      gl = g_last[t];
      gp = g_prev[t];
      if (distance == 2) begin
        gp = gl;
        gl = 0;
      end else if (distance >= 3) begin
        gp = 0;
        gl = 0;
      end

      // Grants in flight and demand
      d = (int'(last_n) - int'(tag[t])) & 3;
      in_flight = ((d >= 1) ? gl : 0) + ((d >= 2) ? gp : 0);
      reported = 4 * int'(occupancy[t]) - in_flight;
      if (reported < 0) reported = 0;
      pred = (distance <= 4) ? int'(slot[t][(int'(last_n) + 1) & 3]) : 0;
      demand = (pred > reported) ? pred : reported;

      // Shares
      fixed = entry[15:0];
      assured = entry[31:16];
      rate = entry[43:32];
      cap = entry[55:44];
      port = entry[57:56];
      served = entry[58] && pass_port_enable[port];
      grant = 0;
      if (served) begin
        credit_acc = int'(credit[t]) + 4 * rate;
        if (credit_acc > 4 * cap) credit_acc = 4 * cap;
        assured_part = demand - fixed;
        if (assured_part < 0) assured_part = 0;
        if (assured_part > assured) assured_part = assured;
        rest = demand - fixed - assured_part;
        if (rest < 0) rest = 0;
        na = rest;
        if (na > 4 * credit_acc) na = 4 * credit_acc;
        if (na > budget[lane][port]) na = budget[lane][port];
        budget[lane][port] -= na;
        grant = fixed + assured_part + na;
        if (grant > 65535) grant = 65535;
        if (grant == 0 && entry[59]) grant = 1;
        credit[t] = 14'(credit_acc - (na + 3) / 4);
      end

      // Write back
      g_prev[t] = 16'(gl);
      g_last[t] = 16'(grant);
      if (d >= 2) tag[t] = 2'(int'(last_n) - 1);
      for (int i = 0; i < ((distance < 4) ? distance : 4); i++) slot[t][(int'(last_n) + 1 - i) & 3] = '0;

      if (grant > 0 && served) build(port, t, grant, entry);
    endfunction

    function void build(int port, int t, int grant, logic [63:0] entry);
      int start, size;
      dba_structure item;
      start = start_time[port] + pass_overhead;
      if (start > pass_capacity) start = pass_capacity;
      size = (grant < pass_capacity - start) ? grant : pass_capacity - start;
      start_time[port] = start_time[port] + pass_overhead + grant;
      if (start_time[port] > pass_capacity) start_time[port] = pass_capacity;
      if (size < grant) count(C_CAPACITY_CUTS);
      if (size == 0) return;
      item = new();
      item.data = structure_word(14'(alloc_id_of(t, pass_base)), entry[59], entry[60], start, size, entry[62:61]);
      item.pass = passes;
      item.serial = built[port]++;
      item.tcont = t;
      item.port = port;
      deliver(port, item);
    endfunction

    function void deliver(int port, dba_structure item);
      if (!scoring) return;
      if (mode[port] == PORT_NORMAL) expected[port].push_back(item);
      else count(C_FRAMER_DROPS + port);
    endfunction

    function void finish_pass(longint cycle);
      active = 0;
      end_cycle = cycle;
      pass_cycles = 16'(pass_length());
      for (int p = 0; p < PORTS; p++) begin
        final_start[passes * PORTS + p] = start_time[p];
        if (!pass_port_enable[p]) continue;
        if (built[p] == 0) begin
          dba_structure item;
          item = new();
          item.data = structure_word(MARKER_ID, 0, 0, start_time[p], 0, 0);
          item.last = 1;
          item.marker = 1;
          item.pass = passes;
          item.serial = built[p]++;
          item.tcont = -1;
          item.port = p;
          deliver(p, item);
        end else begin
          foreach (expected[p][i]) if (expected[p][i].pass == passes && expected[p][i].serial == built[p] - 1) expected[p][i].last = 1;
          if (held[p] != null && held[p].pass == passes && held[p].serial == built[p] - 1) held[p].last = 1;
        end
        foreach (early[p][i]) begin
          if (early[p][i].item.pass != passes) continue;
          if (early[p][i].item.serial == built[p] - 1) early[p][i].item.last = 1;
          if (early[p][i].last != early[p][i].item.last)
            problem($sformatf("port %0d: structure %0d of pass %0d left with last=%0d, expected %0d", p,
                              early[p][i].item.serial, passes, early[p][i].last, early[p][i].item.last));
        end
        for (int i = early[p].size() - 1; i >= 0; i--) if (early[p][i].item.pass == passes) early[p].delete(i);
      end
      finalized = passes;
    endfunction

    // Framer port, once per edge with the values sampled at it
    function void port_cycle(int port, bit valid, bit ready, logic [63:0] data, bit last, longint cycle);
      if (!scoring) return;
      if (valid && ready) take(port, data, last, cycle);
      if (valid && !ready) stall[port]++;
      else stall[port] = 0;
      if (mode[port] == PORT_NORMAL && pass_wait != 0 && stall[port] >= pass_wait) enter_discard(port, data, cycle);
    endfunction

    function void enter_discard(int port, logic [63:0] data, longint cycle);
      if (expected[port].size() == 0) begin
        problem($sformatf("port %0d: framer wait expired on a structure the model does not expect (%s)", port, show_structure(data)));
        held[port] = null;
      end else begin
        held[port] = expected[port].pop_front();
        if (held[port].data != data)
          problem($sformatf("port %0d: held structure %s, expected %s", port, show_structure(data), show_structure(held[port].data)));
      end
      count(C_FRAMER_DROPS + port, expected[port].size());
      expected[port].delete();
      mode[port] = PORT_HOLD;
      marker_pass[port] = passes;
    endfunction

    function void take(int port, logic [63:0] data, bit last, longint cycle);
      dba_structure item;
      taken[port]++;
      case (mode[port])
        PORT_NORMAL: begin
          if (expected[port].size() == 0) begin
            problem($sformatf("port %0d: unexpected structure %s last=%0d at cycle %0d", port, show_structure(data), last, cycle));
            return;
          end
          item = expected[port].pop_front();
          check_taken(port, item, data, last, cycle);
        end
        PORT_HOLD: begin
          if (held[port] != null) check_taken(port, held[port], data, last, cycle);
          mode[port] = PORT_MARKER;
        end
        PORT_MARKER: begin
          int st;
          if (finalized < marker_pass[port]) begin
            problem($sformatf("port %0d: end marker after the framer wait left before its pass ended", port));
            st = 0;
          end else st = final_start[marker_pass[port] * PORTS + port];
          if (data != structure_word(MARKER_ID, 0, 0, st, 0, 0) || !last)
            problem($sformatf("port %0d: after the framer wait got %s last=%0d, expected end marker start=%0d with last",
                              port, show_structure(data), last, st));
          mode[port] = PORT_AFTER;
        end
        default: problem($sformatf("port %0d: structure %s while discarding after the end marker", port, show_structure(data)));
      endcase
    endfunction

    function void check_taken(int port, dba_structure item, logic [63:0] data, bit last, longint cycle);
      if (data != item.data) begin
        problem($sformatf("port %0d cycle %0d: got %s, expected %s (T-CONT %0d, pass %0d%s)", port, cycle, show_structure(data),
                          show_structure(item.data), item.tcont, item.pass, written_during(item.pass)));
        return;
      end
      if (item.pass > finalized) early[port].push_back('{item, last});
      else if (last != item.last)
        problem($sformatf("port %0d cycle %0d: %s with last=%0d, expected last=%0d", port, cycle, show_structure(data), last, item.last));
    endfunction

    // Describe the control writes that the given pass must not see
    function string written_during(int pass);
      string text;
      if (pass != passes || pass_writes.size() == 0) return "";
      text = "; pass must keep the values copied at its start, but";
      foreach (pass_writes[i]) text = {text, (i == 0) ? " " : ", ", pass_writes[i]};
      return text;
    endfunction

    function int pending(int port);
      return expected[port].size() + ((mode[port] == PORT_HOLD || mode[port] == PORT_MARKER) ? 1 : 0);
    endfunction

    // AHB-Lite decode; returns 1 for an access that must end with ERROR whatever the core does
    function bit access_error(logic [15:0] address, bit write, logic [2:0] size);
      if (size != 3'd2 || address[1:0] != 2'b00) return 1;
      if (address < 16'h4000) return write && address[3];
      if (address < 16'h6000) return write;
      case (address)
        A_CTRL, A_ALLOC_BASE, A_CAPACITY, A_OVERHEAD, A_READY_WAIT: return 0;
        A_STATUS, A_PASS_CYCLES: return write;
        default: ;
      endcase
      if (address >= A_NA_BUDGET && address < A_NA_BUDGET + 64) return 0;
      if (address >= A_COUNTER && address < A_COUNTER + 64 && counter_mapped((address - A_COUNTER) / 4)) return write;
      return 1;
    endfunction

    // Control registers
    function string register_name(logic [15:0] address);
      case (address)
        A_CTRL: return "CTRL";
        A_ALLOC_BASE: return "ALLOC_BASE";
        A_CAPACITY: return "CAPACITY";
        A_OVERHEAD: return "OVERHEAD";
        A_READY_WAIT: return "READY_WAIT";
        default: ;
      endcase
      if (address >= A_NA_BUDGET && address < A_NA_BUDGET + 64)
        return $sformatf("NA_BUDGET[%0d][%0d]", (address - A_NA_BUDGET) / 16, ((address - A_NA_BUDGET) / 4) % 4);
      return $sformatf("%04h", address);
    endfunction

    // Whether a write changes a value that every pass copies at its start
    function bit changes_pass_copy(logic [15:0] address, logic [31:0] data);
      case (address)
        A_CTRL: return data[7:4] != port_enable;
        A_ALLOC_BASE: return data[13:0] != alloc_base;
        A_CAPACITY: return data[15:0] != capacity;
        A_OVERHEAD: return data[11:0] != overhead;
        A_READY_WAIT: return data[15:0] != ready_wait;
        default: ;
      endcase
      if (address >= A_NA_BUDGET && address < A_NA_BUDGET + 64 && (address - A_NA_BUDGET) / 16 < lanes)
        return data[15:0] != na_budget[(address - A_NA_BUDGET) / 16][((address - A_NA_BUDGET) / 4) % 4];
      return 0;
    endfunction

    function bit is_table(logic [15:0] address);
      return address < 16'h6000;
    endfunction

    // Expected read data; care has a 1 for every bit that the check can rely on
    function logic [31:0] read(logic [15:0] address, output logic [31:0] care, input longint from_cycle, input longint till_cycle);
      int t;
      care = '1;
      if (address < 16'h4000) begin
        t = address[13:4];
        case (address[3:2])
          2'd0: return sla[t][31:0];
          2'd1: return sla[t][63:32];
          2'd2: return {slot[t][1], slot[t][0]};
          default: return {slot[t][3], slot[t][2]};
        endcase
      end
      if (address < 16'h6000) begin
        t = address[12:3];
        if (address[2]) return {g_prev[t], g_last[t]};
        return {credit[t], tag[t], occupancy[t]};
      end
      case (address)
        A_CTRL: return {23'b0, 1'b0, port_enable, 3'b0, enable};
        A_ALLOC_BASE: return {18'b0, alloc_base};
        A_CAPACITY: return {16'b0, capacity};
        A_OVERHEAD: return {20'b0, overhead};
        A_READY_WAIT: return {16'b0, ready_wait};
        A_STATUS: begin
          // Pass activity is only known away from the ends of a pass
          if (!(active && from_cycle >= start_cycle && till_cycle < start_cycle + FIRST_READ + 2 * last_step() - 8) &&
              !(!active && from_cycle > end_cycle + 64))
            care[1] = 1'b0;
          return {last_n, 14'b0, active, cleared};
        end
        A_PASS_CYCLES: return {16'b0, pass_cycles};
        default: ;
      endcase
      if (address >= A_NA_BUDGET && address < A_NA_BUDGET + 64) begin
        if ((address - A_NA_BUDGET) / 16 >= lanes) return '0;
        return {16'b0, na_budget[(address - A_NA_BUDGET) / 16][((address - A_NA_BUDGET) / 4) % 4]};
      end
      if (address >= A_COUNTER && address < A_COUNTER + 64) return counter[(address - A_COUNTER) / 4];
      return '0;
    endfunction

    function void write(logic [15:0] address, logic [31:0] data, longint cycle = 0);
      int t;
      if (active && changes_pass_copy(address, data))
        pass_writes.push_back($sformatf("%s was written %0d cycles after its start", register_name(address), cycle - start_cycle));
      if (address < 16'h4000) begin
        t = address[13:4];
        if (address[3:2] == 2'd0) sla[t][31:0] = data;
        else if (address[3:2] == 2'd1) sla[t][63:32] = data;
        return;
      end
      case (address)
        A_CTRL: begin
          enable = data[0];
          port_enable = data[7:4];
          if (data[8]) foreach (counter[i]) counter[i] = 0;
        end
        A_ALLOC_BASE: alloc_base = data[13:0];
        A_CAPACITY: capacity = data[15:0];
        A_OVERHEAD: overhead = data[11:0];
        A_READY_WAIT: ready_wait = data[15:0];
        default: if (address >= A_NA_BUDGET && address < A_NA_BUDGET + 64 && (address - A_NA_BUDGET) / 16 < lanes)
          na_budget[(address - A_NA_BUDGET) / 16][((address - A_NA_BUDGET) / 4) % 4] = data[15:0];
      endcase
    endfunction
  endclass

endpackage
