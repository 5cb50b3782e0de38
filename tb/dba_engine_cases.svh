// DBA engine test cases

  // Common programming
  task automatic program_registers(int base, int capacity, int overhead, int ready_wait);
    ahb_xfer x;
    x = ahb_post(A_ALLOC_BASE, 1, base);
    x = ahb_post(A_CAPACITY, 1, capacity);
    x = ahb_post(A_OVERHEAD, 1, overhead);
    x = ahb_post(A_READY_WAIT, 1, ready_wait);
  endtask

  task automatic program_block_load(int fixed_percent, int max_assured, bit all_enabled);
    logic [63:0] entry;
    for (int t = 0; t < TCONTS; t++) begin
      entry = sla_entry(rng.chance(fixed_percent) ? rng.range(1, 60) : 0, rng.range(0, max_assured), rng.range(1, 40),
                        rng.range(10, 400), t / 256, all_enabled || rng.chance(80), rng.chance(50), rng.chance(30),
                        rng.range(0, 3), rng.chance(10));
      post_sla(t, entry);
    end
  endtask

  // Grant of T-CONT t seen in the pass with this serial, or 0
  function automatic int grant_in(int t, int pass);
    return (last_grant_pass[t] == pass) ? last_grant[t] : 0;
  endfunction

  task automatic wait_pass_over();
    while (model.active) @(edge_event);
    drain();
  endtask

  // Sustained workload
  task automatic test_workload();
    ahb_xfer x;
    ahb_xfer poll;
    int value;
    longint first_edge;
    watchdog_cycles = 60000 + 14 * pass_length;

    // Registers, budgets and every SLA entry, back to back
    program_registers('h0123, 38880, 6, 1024);
    for (int l = 0; l < model.lanes; l++) for (int p = 0; p < PORTS; p++) set_budget(l, p, ((p == 3) ? 36000 : 7200) / model.lanes);
    program_block_load(20, 120, 1);
    set_ctrl(1);
    $display("progress: workload programmed at cycle %0d", cyc);

    // Hints and reports at full rate, framers always ready
    pools_block();
    hint_pool.delete();
    hint_percent = 100;
    report_percent = 100;
    hint_on = 1;
    report_on = 1;
    first_edge = cyc + 160;
    frames(first_edge, 16'hFFFD, 7, 2 * pass_length);

    // Counter reads that pass through during the passes
    while (fs_next >= 0) begin
      wait_cycles(300);
      poll = ahb_post(16'(A_COUNTER + 4 * rng.range(0, 8)), 0, '0, 0);
      ahb_wait(poll);
      check(poll.finished - poll.issued < 64, "counter read during traffic", $sformatf("took %0d core cycles", poll.finished - poll.issued));
    end
    wait_until(fs_last_edge + pass_length + 48);
    quiesce();

    read_pass_cycles(value);
    $display("FIGURE pass_cycles %0d", value);
    check(value == pass_length, "workload pass_cycles",
          $sformatf("PASS_CYCLES %0d with the block port map, expected %0d for %0d lanes", value, pass_length, model.lanes));
    if (port_span_max > 0)
      $display("note: at the ports the structures of step 0 and step %0d left %0d to %0d cycles apart (%0d for a pass of %0d)",
               model.last_step(), port_span_min, port_span_max, pass_length - 2, pass_length);
    $display("note: at full hint rate cti_ready was low in %0d of %0d offered cycles (%0d%%) between passes and %0d of %0d during passes",
             cti_wait_idle, cti_offered_idle, (100 * cti_wait_idle) / (cti_offered_idle > 0 ? cti_offered_idle : 1),
             cti_wait_pass, cti_offered_pass);
    check(passes_seen == 7, "workload passes", $sformatf("%0d passes started", passes_seen));
    check_counters("workload");
    check_entries(24, "workload");
    pass_check("workload", $sformatf("%0d passes, %0d structures scoreboarded", passes_seen,
                                     structures_taken[0] + structures_taken[1] + structures_taken[2] + structures_taken[3]));
  endtask

  // Report-to-credit lead
  task automatic test_lead();
    localparam int SLOTS = 9;
    localparam int PASSES = 4;
    localparam int LOW = -2;
    localparam int HIGH = 15;
    int tcont[MAX_LANES][SLOTS];
    int used[MAX_LANES][HIGH - LOW + 1];
    int seen[MAX_LANES][HIGH - LOW + 1];
    longint first_edge;
    logic [15:0] first_n;
    report_t plan[$];
    int lead;
    logic [31:0] data;
    watchdog_cycles = 4000 + 8 * frame_period;

    // One assured T-CONT in each lane at every 28th step
    model.scoring = 0;
    first_n = 16'h0100;
    for (int l = 0; l < model.lanes; l++) for (int j = 0; j < SLOTS; j++) begin
      tcont[l][j] = model.tcont_at(12 + 28 * j, l, first_n);
      post_sla(tcont[l][j], sla_entry(0, 4000, 0, 0, tcont[l][j] / 256, 1));
    end
    set_ctrl(1);
    for (int l = 0; l < model.lanes; l++) for (int i = 0; i <= HIGH - LOW; i++) begin
      used[l][i] = 0;
      seen[l][i] = 0;
    end
    first_edge = cyc + 520;
    frames(first_edge, first_n, PASSES);

    for (int i = 0; i < PASSES; i++) begin
      longint start;
      int serial;
      start = first_edge + frame_period * i;

      // Baseline well ahead, then the swept report -2 to 15 cycles before the read
      plan.delete();
      for (int l = 0; l < model.lanes; l++) for (int j = 0; j < SLOTS; j++) begin
        int t;
        int lead_now;
        longint read_at;
        t = tcont[l][j];
        lead_now = LOW + ((9 * (i % 2) + j + 5 * l + 4 * (i / 2)) % (HIGH - LOW + 1));
        read_at = start + FIRST_READ + 2 * model.step_of(t, first_n + 16'(i));
        plan.push_back('{start - 340 + 4 * (SLOTS * l + j), report_word(14'(t), 1000 + 4 * (SLOTS * l + j), int'(first_n) + i), 0});
        plan.push_back('{read_at - lead_now, report_word(14'(t), 2000 + 4 * (SLOTS * l + j) + 400 * i, int'(first_n) + i), 1});
      end
      foreach (plan[k]) dbru_plan[tcont_from_report(plan[k].data) / 256].push_back(plan[k]);
      for (int p = 0; p < PORTS; p++) dbru_plan[p].sort() with (item.at);
      for (int p = 0; p < PORTS; p++)
        if (dbru_plan[p].size() > 0 && dbru_plan[p][0].at <= cyc + 1) fail("lead plan starts in the past");

      wait_until(start + 1);
      serial = model.passes;
      wait_until(start + pass_length + 128);
      for (int l = 0; l < model.lanes; l++) for (int j = 0; j < SLOTS; j++) begin
        int t;
        int lead_now;
        int g;
        int low_value;
        int high_value;
        t = tcont[l][j];
        lead_now = LOW + ((9 * (i % 2) + j + 5 * l + 4 * (i / 2)) % (HIGH - LOW + 1));
        g = grant_in(t, serial);
        low_value = 1000 + 4 * (SLOTS * l + j);
        high_value = 2000 + 4 * (SLOTS * l + j) + 400 * i;
        if (g != low_value && g != high_value)
          fail($sformatf("lead: T-CONT %0d lane %0d lead %0d granted %0d, neither the earlier report (%0d) nor the new one (%0d)",
                         t, l, lead_now, g, low_value, high_value));
        seen[l][lead_now - LOW]++;
        if (g == high_value) used[l][lead_now - LOW]++;
        if (lead_now <= 0 && g == high_value)
          fail($sformatf("lead: report accepted %0d cycles after the read of T-CONT %0d was used in that pass", -lead_now, t));
      end
    end

    // Reports at or after the read stay in the entry for the next pass
    for (int l = 0; l < model.lanes; l++) for (int j = 0; j < SLOTS; j++) begin
      int lead_now;
      int t;
      t = tcont[l][j];
      lead_now = LOW + ((9 * (1) + j + 5 * l + 4 * (1)) % (HIGH - LOW + 1));
      if (lead_now > 0) continue;
      ahb_read(16'(A_CTX + 8 * t), data, 0);
      check(data[15:0] == 16'((2000 + 4 * (SLOTS * l + j) + 400 * 3) / 4) && data[17:16] == 2'(int'(first_n) + 3),
            "late report kept", $sformatf("T-CONT %0d context %08h after a report %0d cycles after its read", t, data, -lead_now));
    end

    // Smallest lead that always reaches the pass
    lead = HIGH + 1;
    for (int value = HIGH; value >= 1; value--) begin
      bit all;
      all = 1;
      for (int l = 0; l < model.lanes; l++) if (used[l][value - LOW] != seen[l][value - LOW] || seen[l][value - LOW] == 0) all = 0;
      if (!all) break;
      lead = value;
    end
    for (int value = 1; value <= HIGH; value++) begin
      string line;
      line = "";
      for (int l = 0; l < model.lanes; l++) line = {line, $sformatf(" %0d/%0d", used[l][value - LOW], seen[l][value - LOW])};
      $display("progress: lead %0d, reports used per lane:%s", value, line);
    end
    $display("FIGURE report_credit_cycles %0d", lead);
    check(lead <= 11, "report-to-credit lead", $sformatf("lead %0d cycles, above 11", lead));
    pass_check("lead", $sformatf("reports %0d or more cycles before the read always used, at or after it never", lead));

    // Reports two frames old swept across the read: a report that the pass uses has its tag aged, however it reached
    // the pass, and one that the pass does not use stays as written
    begin
      longint start;
      int serial;
      int used_count;
      logic [15:0] n;
      n = first_n + 16'(PASSES);
      start = cyc + 520;
      frames(start, n, 1);
      plan.delete();
      for (int l = 0; l < model.lanes; l++) for (int j = 0; j < SLOTS; j++) begin
        int t;
        int lead_now;
        longint read_at;
        t = tcont[l][j];
        lead_now = LOW + ((SLOTS * l + j) % (HIGH - LOW + 1));
        read_at = start + FIRST_READ + 2 * model.step_of(t, n);
        plan.push_back('{start - 340 + 4 * (SLOTS * l + j), report_word(14'(t), 1000 + 4 * (SLOTS * l + j), int'(n)), 0});
        plan.push_back('{read_at - lead_now, report_word(14'(t), 40000 + 4 * (SLOTS * l + j), int'(n) - 2), 1});
      end
      foreach (plan[k]) dbru_plan[tcont_from_report(plan[k].data) / 256].push_back(plan[k]);
      for (int p = 0; p < PORTS; p++) dbru_plan[p].sort() with (item.at);
      for (int p = 0; p < PORTS; p++)
        if (dbru_plan[p].size() > 0 && dbru_plan[p][0].at <= cyc + 1) fail("aging plan starts in the past");

      wait_until(start + 1);
      serial = model.passes;
      wait_until(start + pass_length + 128);
      used_count = 0;
      for (int l = 0; l < model.lanes; l++) for (int j = 0; j < SLOTS; j++) begin
        int t;
        int lead_now;
        int g;
        int low_value;
        t = tcont[l][j];
        lead_now = LOW + ((SLOTS * l + j) % (HIGH - LOW + 1));
        g = grant_in(t, serial);
        low_value = 1000 + 4 * (SLOTS * l + j);
        ahb_read(16'(A_CTX + 8 * t), data, 0);
        $display("progress: aging, T-CONT %0d lead %0d granted %0d, context %08h", t, lead_now, g, data);
        check(data[15:0] == 16'(10000 + SLOTS * l + j), "aging: occupancy kept",
              $sformatf("T-CONT %0d context %08h, occupancy not %0d", t, data, 10000 + SLOTS * l + j));
        if (g == 4000) begin
          used_count++;
          check(lead_now > 0, "aging: report after the read",
                $sformatf("report accepted %0d cycles after the read of T-CONT %0d was used in that pass", -lead_now, t));
          check(data[17:16] == 2'(int'(n) - 1), "aging: used report aged",
                $sformatf("T-CONT %0d lead %0d: its report of frame %04h was used in the pass for frame %04h, which left tag %0d, not %0d",
                          t, lead_now, n - 16'd2, n, data[17:16], (int'(n) - 1) & 3));
        end else begin
          check(g == low_value, "aging: grant",
                $sformatf("T-CONT %0d lead %0d granted %0d, neither the earlier report (%0d) nor 4000 from the new one", t, lead_now, g,
                          low_value));
          check(lead_now <= 11, "aging: report-to-credit lead",
                $sformatf("report accepted %0d cycles before the read of T-CONT %0d was not used", lead_now, t));
          check(data[17:16] == 2'(int'(n) - 2), "aging: unused report kept",
                $sformatf("T-CONT %0d lead %0d: its report of frame %04h was not used in the pass for frame %04h, which left tag %0d, not %0d",
                          t, lead_now, n - 16'd2, n, data[17:16], (int'(n) - 2) & 3));
        end
      end
      pass_check("aging", $sformatf("%0d reports two frames old used and aged, the others kept as written", used_count));
    end
  endtask

  // Fixed (kind 0) and assured (kind 1) shares of a few T-CONTs
  function automatic int share(int t, int kind);
    if (t % 8 != 0) return 0;
    return (kind == 0) ? (t / 8) % 21 : (t / 8) % 41;
  endfunction

  // Port maps and lane budgets
  task automatic test_maps();
    int value;
    logic [31:0] data;
    longint start;
    int total[PORTS];
    watchdog_cycles = 160000;

    // Step order gives the T-CONTs of every step different ports with either usual map
    for (int k = 0; k < model.rows; k++) begin
      bit [PORTS-1:0] block;
      bit [PORTS-1:0] modulo;
      block = '0;
      modulo = '0;
      for (int l = 0; l < model.lanes; l++) begin
        block[model.tcont_at(k, l, 16'h0050) / 256] = 1'b1;
        modulo[model.tcont_at(k, l, 16'h0045) % 4] = 1'b1;
      end
      if ($countones(block) != model.lanes || $countones(modulo) != model.lanes)
        fail($sformatf("DR1 step order: two T-CONTs of step %0d share a port", k));
    end
    pass_check("DR1 step order", $sformatf("the %0d T-CONTs of every step go to %0d different ports with both usual maps",
                                           model.lanes, model.lanes));

    // Port = index modulo 4 with the budget in the lane that serves the port
    program_registers(0, 65535, 0, 1024);
    for (int l = 0; l < model.lanes; l++) for (int p = 0; p < PORTS; p++) set_budget(l, p, (p % model.lanes == l) ? 20000 + 1000 * p : 0);
    for (int t = 0; t < TCONTS; t++) post_sla(t, sla_entry(share(t, 0), share(t, 1), 4095, 4095, t % 4, 1));
    set_ctrl(1);
    for (int t = 0; t < TCONTS; t++) dbru_plan[t % 4].push_back('{cyc + 40 + t / 4, report_word(14'(t), 100000, int'(model.last_n) + 1), 0});
    wait_cycles(400);
    for (int f = 0; f < 2; f++) begin
      clear_grants();
      start = cyc + 60;
      frames(start, 16'h0045 + 16'(f), 1);
      wait_until(start + 1);
      wait_pass_over();
      for (int p = 0; p < PORTS; p++) total[p] = 0;
      for (int t = 0; t < TCONTS; t++) total[t % 4] += int'(grant_words[t]) - share(t, 0) - share(t, 1);
      for (int p = 0; p < PORTS; p++)
        check(total[p] == 20000 + 1000 * p, "second review (c) modulo map budget",
              $sformatf("port %0d granted %0d non-assured words, budget %0d", p, total[p], 20000 + 1000 * p));
    end
    read_pass_cycles(value);
    check(value == pass_length, "modulo map", $sformatf("PASS_CYCLES %0d, expected %0d", value, pass_length));
    pass_check("second review (c)", $sformatf("each port used its whole lane budget with the modulo map, %0d-cycle passes", pass_length));

    // Every T-CONT on one port, port 0 first; traffic only between passes
    program_registers(0, 38880, 4, 1024);
    for (int l = 0; l < model.lanes; l++) for (int p = 0; p < PORTS; p++) set_budget(l, p, 1500);
    for (int t = 0; t < TCONTS; t++) if (t % 4 != 0) post_sla(t, sla_entry(share(t, 0), share(t, 1), 4095, 4095, 0, 1, 1));
    ahb_drain();

    // Four lanes send the port two grants a cycle against the one structure it takes, so every pass
    // must pause. Two lanes send one a cycle, so a framer stall forces the pauses. Ports 1 to 3 serve
    // every T-CONT in the first half of the steps and a sparse set in the second, where a step hands
    // the port anything from none to all of its grants, and a second stall fills the buffer there.
    for (int port = 0; port < PORTS; port++) begin
      if (port > 0) begin
        for (int t = 0; t < TCONTS; t++) begin
          logic [63:0] entry;
          entry = sla_shadow[t];
          entry[57:56] = 2'(port);
          entry[58] = model.step_of(t, model.last_n + 16'd1) < model.rows / 2 || rng.chance(60);
          post_sla(t, entry);
        end
        ahb_drain();
      end
      for (int f = (port == 0) ? 0 : 1; f < 2; f++) begin
        start = cyc + 20;
        frames(start, (port == 0) ? 16'h0047 + 16'(f) : model.last_n + 16'd1, 1);
        if (f == 1) begin
          wait_until(start + 100);
          ready_mode[port] = 2;
          wait_cycles(300);
          ready_mode[port] = 0;
          wait_until(start + 950);
          ready_mode[port] = 2;
          wait_cycles(300);
          ready_mode[port] = 0;
        end
        wait_until(start + 40);
        do begin
          wait_cycles(100);
          ahb_read(A_STATUS, data, 0);
        end while (data[1]);
        drain();
        read_pass_cycles(value);
        $display("progress: one-port pass on port %0d %0s took %0d cycles", port, (f == 1) ? "with a framer stall" : "with ready framers",
                 value);
        if (f == 1 || model.lanes > 2) check(value > pass_length, "DR1 one-port map pauses", $sformatf("port %0d PASS_CYCLES %0d", port, value));
        else check(value >= pass_length, "DR1 one-port map", $sformatf("PASS_CYCLES %0d", value));
      end
    end
    check_counters("one-port map");
    pass_check("DR1 one-port map", "on every port the pass paused where it had to and the structures matched the model");

    // Block map with traffic at full rate
    for (int t = 0; t < TCONTS; t++) post_sla(t, sla_entry(share(t, 0), share(t, 1), 4095, 4095, t / 256, 1, t % 4 != 0));
    ahb_drain();
    pools_block();
    start = cyc + 100;
    frames(start, 16'h0050, 3);
    report_on = 1;
    hint_on = 1;
    wait_frames_done();
    wait_until(fs_last_edge + pass_length + 48);
    quiesce();
    read_pass_cycles(value);
    check(value == pass_length, "DR1 block map", $sformatf("PASS_CYCLES %0d, expected %0d", value, pass_length));
    check_counters("maps");
    pass_check("DR1 block map", $sformatf("three passes in %0d cycles each with traffic, maps scoreboarded", pass_length));
  endtask

  // Backlog accounting
  task automatic test_backlog();
    localparam int FRAMES = 10;
    int backlog_t[8];
    int buffer[8];
    int poll_t;
    int big_t;
    int big_buffer;
    longint first_edge;
    logic [15:0] first_n;
    int total;
    watchdog_cycles = 4000 + 14 * frame_period;

    program_registers(0, 38880, 8, 1024);
    first_n = 16'h7FFE;
    for (int i = 0; i < 8; i++) begin
      backlog_t[i] = 8 * i + 1 + (i % 4);
      buffer[i] = 9000;
      post_sla(backlog_t[i], sla_entry(0, 1000, 10, 100, backlog_t[i] / 256, 1));
    end
    for (int l = 0; l < model.lanes; l++) set_budget(l, 0, 2000 / model.lanes);
    poll_t = 512 + 7;
    post_sla(poll_t, sla_entry(0, 100, 0, 0, 2, 1, 1));
    big_t = 768 + 2;
    big_buffer = 1000000;
    post_sla(big_t, sla_entry(0, 32000, 0, 0, 3, 1));
    set_ctrl(1);

    // Reports from before the first pass
    for (int i = 0; i < 8; i++) dbru_plan[0].push_back('{cyc + 20 + i, report_word(14'(backlog_t[i]), buffer[i], int'(first_n) - 1), 0});
    dbru_plan[3].push_back('{cyc + 20, report_word(14'(big_t), big_buffer, int'(first_n) - 2), 0});
    first_edge = cyc + 200;
    frames(first_edge, first_n, FRAMES);

    for (int f = 0; f < FRAMES; f++) begin
      longint start;
      int serial;
      logic [15:0] n;
      report_t plan[$];
      start = first_edge + frame_period * f;
      n = first_n + 16'(f);
      wait_until(start + 1);
      serial = model.passes;

      // Each ONU sends what the last map granted and reports the rest
      plan.delete();
      for (int i = 0; i < 8; i++) begin
        int t;
        longint read_at;
        int g;
        t = backlog_t[i];
        g = grant_in(t, serial - 1);
        buffer[i] -= (g < buffer[i]) ? g : buffer[i];
        read_at = start + FIRST_READ + 2 * model.step_of(t, n);
        if (i % 2 == 0) plan.push_back('{read_at + 1 + ((f + i) % 12), report_word(14'(t), buffer[i], int'(n)), 1});
        else plan.push_back('{start + pass_length + 48 + i, report_word(14'(t), buffer[i], int'(n)), 0});
      end
      foreach (plan[k]) dbru_plan[0].push_back(plan[k]);
      dbru_plan[0].sort() with (item.at);

      // Polled T-CONT gets data to report in the fourth frame
      if (f == 3) dbru_plan[2].push_back('{start + pass_length + 88, report_word(14'(poll_t), 400, int'(n)), 0});

      // Large backlog reported two frames late
      big_buffer -= grant_in(big_t, serial - 1);
      if (f > 0) dbru_plan[3].push_back('{start + pass_length + 88, report_word(14'(big_t), big_buffer, int'(n) - 2), 0});

      wait_until(start + pass_length + 68);
      if (f < 4) check(grant_in(poll_t, serial) == 1, "second review (a) poll", $sformatf("pass %0d granted %0d", f, grant_in(poll_t, serial)));
      else check(grant_in(poll_t, serial) == 100, "second review (a) assured", $sformatf("pass %0d granted %0d", f, grant_in(poll_t, serial)));
      check(grant_in(big_t, serial) == 32000, "second review (b) large backlog",
            $sformatf("pass %0d granted %0d, not 32000", f, grant_in(big_t, serial)));
    end
    wait_until(fs_last_edge + pass_length + 88);
    quiesce();

    // No double grant
    for (int i = 0; i < 8; i++) begin
      total = int'(grant_words[backlog_t[i]]);
      check(total == 9000, "DR2 backlog", $sformatf("T-CONT %0d granted %0d words in total for a backlog of 9000", backlog_t[i], total));
      ahb_check(16'(A_CTX + 8 * backlog_t[i]));
      ahb_check(16'(A_CTX + 8 * backlog_t[i] + 4));
    end
    ahb_check(16'(A_CTX + 8 * big_t));
    check_counters("backlog");
    pass_check("DR2", "eight backlogs of 9000 words granted exactly once, reports 1 to 12 cycles after the read kept");
    pass_check("second review (a)", "one-word poll each pass, then the assured 100 words");
    pass_check("second review (b)", "32000 words each pass from a saturated occupancy two frames old");
  endtask

  // Hint windows, drops and skipped passes
  task automatic test_hints();
    int a_t;
    int b_t;
    int c_t;
    logic [13:0] base;
    longint first_edge;
    longint after;
    logic [15:0] n;
    int serial;
    watchdog_cycles = 6000 + 22 * frame_period;

    // Window that wraps the Alloc-ID space
    base = 14'h3F00;
    program_registers(base, 38880, 0, 1024);
    a_t = 4 * 40 + 1;
    b_t = 4 * 90 + 2;
    c_t = 4 * 150 + 3;
    post_sla(a_t, sla_entry(0, 2000, 0, 0, 0, 1));
    post_sla(b_t, sla_entry(0, 2000, 0, 0, 1, 1));
    post_sla(c_t, sla_entry(0, 2000, 0, 0, 2, 1));
    set_ctrl(1);

    // Before the first pass every record in the window is dropped
    cti_plan.push_back('{cyc + 10, {hint_record(14'(a_t + int'(base)), 16'h0012, 400), hint_record(14'(b_t + int'(base)), 16'h0000, 0)}, 0});
    cti_plan.push_back('{cyc + 11, {hint_record(14'(TCONTS + int'(base)), 16'h0012, 400), hint_record(14'(int'(base) - 1), 16'h0012, 8)}, 0});
    wait_cycles(20);
    check_counters("before the first pass");

    // Passes from frame 0x10 on
    first_edge = cyc + 100;
    frames(first_edge, 16'h0010, 3);
    wait_until(first_edge + 1);
    n = 16'h0010;

    // In-window hints for A, one per slot, and saturation of C
    after = cyc + pass_length + 88;
    cti_plan.push_back('{after, {hint_record(14'(a_t + int'(base)), n + 3, 1001), hint_record(14'(a_t + int'(base)), n + 2, 4000)}, 0});
    cti_plan.push_back('{after + 1, {hint_record(14'(a_t + int'(base)), n + 5, 2002), hint_record(14'(a_t + int'(base)), n + 4, 3003)}, 0});
    cti_plan.push_back('{after + 2, {hint_record(14'(c_t + int'(base)), n + 3, 24'hFFFFFF), hint_record(14'(c_t + int'(base)), n + 3, 24'hFFFFFF)}, 0});

    // Records outside the frame window, outside the Alloc-ID window, and empty
    cti_plan.push_back('{after + 3, {hint_record(14'(b_t + int'(base)), n + 1, 100), hint_record(14'(b_t + int'(base)), n + 6, 100)}, 0});
    cti_plan.push_back('{after + 4, {hint_record(14'(b_t + int'(base)), n, 100), hint_record(14'(b_t + int'(base)), n + 16'h8000, 100)}, 0});
    cti_plan.push_back('{after + 5, {hint_record(14'(base + 14'(TCONTS)), n + 2, 100), hint_record(14'(b_t + int'(base)), n + 2, 0)}, 0});
    dbru_plan[1].push_back('{after + 6, report_word(14'(base - 14'd1), 100, 0), 0});
    dbru_plan[1].push_back('{after + 7, report_word(14'(base + 14'(TCONTS)), 100, 0), 0});
    wait_until(after + 100);
    model.settle_all();
    check_counters("after in-window and dropped hints");
    ahb_check(16'(16 * a_t + 8));
    ahb_check(16'(16 * a_t + 12));
    ahb_check(16'(16 * c_t + 8));
    ahb_check(16'(16 * c_t + 12));
    pass_check("hint windows", "in-window hints applied per slot, others counted in HINT_FRAME_DROPS and HINT_ID_DROPS");

    // DR3: hint for frame N+2 in the cycle of the frame_start of pass N+1
    cti_plan.push_back('{first_edge + frame_period, {64'b0, hint_record(14'(b_t + int'(base)), n + 2, 4000)}, 1});
    wait_until(first_edge + frame_period + 1);
    serial = model.passes;
    wait_until(first_edge + frame_period + pass_length + 88);
    model.settle_all();
    check(model.counter[C_HINT_LATE] == 1, "DR3 model", "the model did not count the late hint");
    check_counters("DR3");
    check(grant_in(b_t, serial) == 0, "DR3 no grant in pass N+1", $sformatf("granted %0d", grant_in(b_t, serial)));
    pass_check("DR3 late hint", "hint accepted with the frame_start counted in HINT_LATE");

    // Skipped pass: a frame_start during pass N+2 is ignored
    wait_until(first_edge + 2 * frame_period + 1);
    n = 16'h0012;
    after = cyc + pass_length + 88;
    cti_plan.push_back('{after, {hint_record(14'(a_t + int'(base)), n + 2, 800), hint_record(14'(a_t + int'(base)), n + 4, 1200)}, 0});
    cti_plan.push_back('{after + 1, {hint_record(14'(a_t + int'(base)), n + 5, 1600), hint_record(14'(c_t + int'(base)), n + 2, 400)}, 0});
    frames(first_edge + 2 * frame_period + 200, n + 1, 1);
    wait_until(first_edge + 2 * frame_period + pass_length + 188);
    check(model.counter[C_FRAME_STARTS_IGNORED] == 1, "DR13 frame_start during a pass", "the model did not count it");
    frames(first_edge + 4 * frame_period, n + 2, 4, 2 * frame_period);
    wait_until(first_edge + 4 * frame_period + 1);
    check(model.distance == 2, "second review (f) distance", $sformatf("D = %0d after one skipped frame", model.distance));
    wait_until(first_edge + 4 * frame_period + pass_length + 88);
    model.settle_all();
    check_counters("skipped pass");
    for (int t = 0; t < 3; t++) begin
      int tc;
      tc = (t == 0) ? a_t : (t == 1) ? b_t : c_t;
      ahb_check(16'(16 * tc + 8));
      ahb_check(16'(16 * tc + 12));
      ahb_check(16'(A_CTX + 8 * tc));
      ahb_check(16'(A_CTX + 8 * tc + 4));
    end
    pass_check("second review (f) skipped pass", "D = 2 cleared the expired slots and shifted g_last and g_prev as the model did");

    // DR3 tail: four frames after the late hint there is no grant
    wait_until(first_edge + 6 * frame_period + pass_length + 88);
    check(grant_count[b_t] == 0, "DR3 no grant later", $sformatf("T-CONT %0d granted %0d times", b_t, grant_count[b_t]));

    // Enable cleared for two frame starts, then set again
    wait_frames_done();
    wait_until(fs_last_edge + pass_length + 88);
    set_ctrl(0);
    n = fs_last_index;
    frames(cyc + 100, n + 1, 2);
    wait_frames_done();
    wait_cycles(100);
    check(model.counter[C_FRAME_STARTS_IGNORED] == 1, "frame_start with enable clear", "counted");
    cti_plan.push_back('{cyc + 10, {hint_record(14'(a_t + int'(base)), n + 3, 404), hint_record(14'(c_t + int'(base)), n + 5, 808)}, 0});
    wait_cycles(40);
    set_ctrl(1);
    frames(cyc + HINT_WINDOW + 100, n + 5, 2);
    wait_until(fs_next + 1);
    check(model.distance == 5, "second review (f) enable toggled", $sformatf("D = %0d", model.distance));
    wait_frames_done();
    wait_until(fs_last_edge + pass_length + 88);
    quiesce();
    check_counters("enable toggled");
    for (int t = 0; t < 3; t++) begin
      int tc;
      tc = (t == 0) ? a_t : (t == 1) ? b_t : c_t;
      ahb_check(16'(16 * tc + 8));
      ahb_check(16'(16 * tc + 12));
      ahb_check(16'(A_CTX + 8 * tc + 4));
    end
    pass_check("DR3 and second review (f)", "late hint gave no grant four frames on, distance rule matched after both kinds of skipped pass");

    // Hints of 32768 words and more, and saturated ones, in every slot of T-CONTs spread over the rows of each lane
    program_registers(base, 65535, 0, 1024);
    for (int i = 0; i < 4 * model.lanes; i++) post_sla(large_tcont(i), sla_entry(0, 65535, 0, 0, i % PORTS, 1));
    ahb_drain();
    n = model.last_n;
    after = cyc + 20;
    for (int i = 0; i < 4 * model.lanes; i++) for (int k = 2; k <= 5; k++) begin
      logic [13:0] id;
      id = 14'(large_tcont(i) + int'(base));
      if (k - 2 == i % 4) cti_plan.push_back('{after, {hint_record(id, n + 16'(k), 24'hFFFFFF), hint_record(id, n + 16'(k), 24'hFFFFFF)}, 0});
      else cti_plan.push_back('{after, {hint_record(id, n + 16'(k), 7), hint_record(id, n + 16'(k), 4 * large_words(i, k) - 9)}, 0});
      after++;
    end
    wait_until(after + 100);
    model.settle_all();
    for (int i = 0; i < 4 * model.lanes; i++) begin
      ahb_check(16'(16 * large_tcont(i) + 8));
      ahb_check(16'(16 * large_tcont(i) + 12));
    end

    // Grants cut at the capacity are judged from g_last in the context
    first_edge = cyc + HINT_WINDOW + 100;
    frames(first_edge, n + 1, 4);
    for (int f = 0; f < 4; f++) begin
      wait_until(first_edge + f * frame_period + pass_length + 88);
      for (int i = 0; i < 4 * model.lanes; i++) begin
        logic [31:0] data;
        int expected;
        expected = (f == i % 4) ? 65535 : large_words(i, f + 2);
        ahb_read(16'(A_CTX + 8 * large_tcont(i) + 4), data);
        check(data[15:0] == 16'(expected), "large hint granted",
              $sformatf("T-CONT %0d granted %0d in the pass for frame %0d, expected %0d", large_tcont(i), data[15:0], n + 16'(f + 1), expected));
      end
    end
    quiesce();
    check_counters("large hints");
    for (int i = 0; i < 4 * model.lanes; i++) begin
      ahb_check(16'(16 * large_tcont(i) + 8));
      ahb_check(16'(16 * large_tcont(i) + 12));
    end
    pass_check("large hints", "slots of 32768 words and more and saturated slots read back and granted in every lane");
  endtask

  // T-CONT i of the large hints, four in each lane at rows a quarter apart, and the words of its hint for frame N + k
  function automatic int large_tcont(int i);
    return model.lanes * ((model.rows / 4) * (i / model.lanes) + 37 + i / model.lanes) + i % model.lanes;
  endfunction

  function automatic int large_words(int i, int k);
    return 32768 + 4096 * (k - 2) + 700 * (i % 4) + 37 * (i / 4) + 5;
  endfunction

  // Capacity, provisioning and the largest SLA values
  longint structure_starts[PORTS];
  int structure_end[PORTS];
  bit rise_check = 0;
  int capacity_now = 38880;

  task automatic watch_starts();
    for (int p = 0; p < PORTS; p++) begin
      structure_starts[p] = -1;
      structure_end[p] = 0;
    end
    rise_check = 1;
    fork
      forever begin
        @(edge_event);
        if (!rise_check) break;
        for (int p = 0; p < PORTS; p++) begin
          if (!(s_alloc_valid[p] && s_alloc_ready[p])) continue;
          if (s_alloc_data[p][31:16] == 0) begin
            if (s_alloc_data[p][63:50] != MARKER_ID) fail($sformatf("port %0d structure with GrantSize 0", p));
          end else begin
            if (longint'(s_alloc_data[p][47:32]) < structure_starts[p] || s_alloc_data[p][47:32] < structure_end[p])
              fail($sformatf("port %0d start time %0d does not rise", p, s_alloc_data[p][47:32]));
            if (int'(s_alloc_data[p][47:32]) + int'(s_alloc_data[p][31:16]) > capacity_now)
              fail($sformatf("port %0d grant reaches past the capacity", p));
            structure_starts[p] = s_alloc_data[p][47:32];
            structure_end[p] = int'(s_alloc_data[p][47:32]) + int'(s_alloc_data[p][31:16]);
          end
          if (s_alloc_last[p]) begin
            structure_starts[p] = -1;
            structure_end[p] = 0;
          end
        end
      end
    join_none
  endtask

  // T-CONT i of the overload set of port p, spread over the lanes
  function automatic int overload_tcont(int p, int i);
    return 256 * p + 4 * i + (i + p) % 4;
  endfunction

  task automatic test_capacity();
    longint start;
    longint cuts;
    int serial;
    logic [31:0] data;
    int x_t;
    int y_t;
    int z_t;
    watchdog_cycles = 30000 + 20 * frame_period;

    // DR4: every port asked for twice the capacity
    program_registers(0, 38880, 10, 1024);
    for (int p = 0; p < PORTS; p++) for (int i = 0; i < 64; i++) post_sla(overload_tcont(p, i), sla_entry(1215, 0, 0, 0, p, 1, i % 2));
    set_ctrl(1);
    capacity_now = 38880;
    watch_starts();
    frames(cyc + 100, 16'h0200, 2);
    wait_frames_done();
    wait_until(fs_last_edge + pass_length + 88);
    quiesce();
    check(model.counter[C_CAPACITY_CUTS] > 0, "DR4 cuts", "no cut in the model");
    check_counters("DR4");
    pass_check("DR4 overload", $sformatf("on every port start times rose, no grant past 38880, no zero size, %0d cuts counted",
                                          model.counter[C_CAPACITY_CUTS]));

    // Grants of 4096 words and more on every port, within the capacity
    for (int p = 0; p < PORTS; p++) for (int i = 0; i < 64; i++) post_sla(overload_tcont(p, i), sla_entry(0, 0, 0, 0, 0, 0));
    for (int p = 0; p < PORTS; p++) for (int i = 0; i < 6; i++)
      post_sla(overload_tcont(p, 10 * i + 3), sla_entry(4096 + 512 * i + 64 * p + 5 * i + 1, 0, 0, 0, p, 1, 0, i % 2, i % 4));
    ahb_drain();
    cuts = model.counter[C_CAPACITY_CUTS];
    frames(cyc + 100, model.last_n + 1, 1);
    wait_frames_done();
    wait_until(fs_last_edge + pass_length + 88);
    quiesce();
    check(model.counter[C_CAPACITY_CUTS] == cuts, "large grants fit", "the model cut a grant");
    check_counters("large grants");
    pass_check("large grants", "six grants of 4097 to 6874 words on every port, start times scoreboarded");

    // DR5 and second review (d): assured, best effort and polls on port 1 with overhead
    for (int p = 0; p < PORTS; p++) for (int i = 0; i < 6; i++) post_sla(overload_tcont(p, 10 * i + 3), sla_entry(0, 0, 0, 0, 0, 0));
    for (int i = 0; i < 16; i++) post_sla(256 + 4 * i + (i % 4), sla_entry(100, 1500, 0, 0, 1, 1));
    for (int i = 0; i < 48; i++) post_sla(320 + 2 * i + 1, sla_entry(0, 0, 100, 1000, 1, 1, 1));
    for (int i = 0; i < 8; i++) post_sla(448 + 4 * i, sla_entry(0, 0, 10, 10, 1, 1, 1));
    for (int l = 0; l < model.lanes; l++) set_budget(l, 1, 8000 / model.lanes);
    ahb_drain();
    for (int i = 0; i < 16; i++) dbru_plan[1].push_back('{cyc + 10 + i, report_word(14'(256 + 4 * i + (i % 4)), 20000, 0), 0});
    for (int i = 0; i < 48; i++) dbru_plan[1].push_back('{cyc + 30 + i, report_word(14'(320 + 2 * i + 1), 50000, 0), 0});
    cuts = model.counter[C_CAPACITY_CUTS];
    start = cyc + 200;
    frames(start, 16'h0204, 3);
    for (int f = 0; f < 3; f++) begin
      wait_until(start + frame_period * f + 1);
      serial = model.passes;
      wait_until(start + frame_period * f + pass_length + 88);
      for (int i = 0; i < 16; i++)
        check(grant_in(256 + 4 * i + (i % 4), serial) >= 1600, "DR5 assured share",
              $sformatf("T-CONT %0d granted %0d in pass %0d", 256 + 4 * i + (i % 4), grant_in(256 + 4 * i + (i % 4), serial), f));
    end
    quiesce();
    check(model.counter[C_CAPACITY_CUTS] == cuts, "second review (d) no cut", "the model cut a provisioned grant");
    check_counters("DR5");
    pass_check("DR5 and second review (d)", "every assured T-CONT got fixed + assured in each pass with overhead 10, no cut");

    // DR11: largest value in every field
    x_t = 768 + 5;
    y_t = 512 + 6;
    z_t = 256 + 11;
    for (int i = 0; i < 16; i++) post_sla(256 + 4 * i + (i % 4), sla_entry(0, 0, 0, 0, 0, 0));
    for (int i = 0; i < 48; i++) post_sla(320 + 2 * i + 1, sla_entry(0, 0, 0, 0, 0, 0));
    for (int i = 0; i < 8; i++) post_sla(448 + 4 * i, sla_entry(0, 0, 0, 0, 0, 0));
    post_sla(x_t, '1);
    post_sla(y_t, sla_entry(0, 0, 4095, 4095, 2, 1));
    post_sla(z_t, sla_entry(0, 65535, 0, 0, 1, 1, 1, 1, 3, 1));
    program_registers('h3FFF, 65535, 0, 65535);
    for (int l = 0; l < model.lanes; l++) for (int p = 0; p < PORTS; p++) set_budget(l, p, 65535);
    ahb_drain();
    ahb_read(16'(16 * x_t), data);
    check(data == 32'hFFFF_FFFF, "DR11 SLA_LO read back", $sformatf("%08h", data));
    ahb_read(16'(16 * x_t + 4), data);
    check(data == 32'hFFFF_FFFF, "DR11 SLA_HI read back", $sformatf("%08h", data));
    for (int i = 0; i < 2; i++) dbru_plan[i + 1].push_back('{cyc + 10, report_word(14'((i == 0 ? z_t : y_t) + 'h3FFF), 24'hFFFFFF, int'(model.last_n) + 1), 0});
    cti_plan.push_back('{cyc + 12, {hint_record(14'(x_t + 'h3FFF), model.last_n + 3, 24'hFFFFFF), hint_record(14'(x_t + 'h3FFF), model.last_n + 3, 24'hFFFFFF)}, 0});
    capacity_now = 65535;
    start = cyc + 200;
    frames(start, model.last_n + 1, 2);
    wait_until(start + 1);
    serial = model.passes;
    wait_until(start + pass_length + 88);
    check(grant_in(x_t, serial) == 65535, "DR11 fixed 65535", $sformatf("granted %0d", grant_in(x_t, serial)));
    check(grant_in(z_t, serial) == 65535, "DR11 assured 65535", $sformatf("granted %0d", grant_in(z_t, serial)));
    check(grant_in(y_t, serial) == 65520, "DR11 rate and cap 4095", $sformatf("granted %0d, expected 65520", grant_in(y_t, serial)));
    wait_until(start + frame_period + pass_length + 88);
    check(grant_in(y_t, serial + 1) == 65520, "DR11 credit refilled", $sformatf("granted %0d", grant_in(y_t, serial + 1)));

    // Largest overhead cuts the fixed grant to the capacity
    ahb_write(A_OVERHEAD, 4095);
    start = cyc + 100;
    frames(start, model.last_n + 1, 1);
    wait_until(start + pass_length + 88);
    quiesce();
    rise_check = 0;
    check_counters("DR11");
    ahb_check(16'(16 * x_t + 8));
    ahb_check(16'(16 * x_t + 12));
    ahb_check(16'(A_CTX + 8 * y_t));
    ahb_check(16'(A_CTX + 8 * y_t + 4));
    pass_check("DR11", "all-ones SLA read back, grants 65535, 65535 and 65520, Alloc-ID base 0x3FFF, overhead 4095");
  endtask

  // PASS_CYCLES of a paused pass against the end marker of a port without grants, which leaves late by the pause
  task automatic check_paused_pass(longint reference, string name, output int value);
    longint expected;
    read_pass_cycles(value);
    expected = pass_length + end_marker_delay[1] - reference;
    $display("progress: pass %04h with port 2 stalled took %0d cycles, end marker on port 1 %0d cycles late", model.last_n, value,
             end_marker_delay[1] - reference);
    check(end_marker_pass[1] == model.passes, name, $sformatf("port 1 sent no end marker in pass %04h", model.last_n));
    check(expected < 65535, name, $sformatf("stimulus: the pass for frame %04h lasted %0d cycles, beyond the 16 bits of PASS_CYCLES",
                                            model.last_n, expected));
    check(value == expected, name,
          $sformatf("PASS_CYCLES %0d, expected %0d because the end marker on port 1 left %0d cycles later than after a pass without pauses",
                    value, expected, end_marker_delay[1] - reference));
  endtask

  // Framer wait
  task automatic test_framer();
    localparam int LONG_PASS = 65494;
    longint start;
    ahb_xfer x;
    ahb_xfer table_read;
    int wait_value;
    int value;
    int stalled_length;
    longint marker_reference;
    longint stretch;
    watchdog_cycles = 100000 + 4 * frame_period;

    program_registers(0, 38880, 2, 64);
    for (int p = 0; p < PORTS; p++) begin
      if (p == 1) continue;
      for (int i = 0; i < 32; i++) post_sla(256 * p + 8 * i + (i % 4), sla_entry(20 + i, 0, 0, 0, p, 1, 0, 1, i % 4));
    end
    set_ctrl(1);
    start = cyc + 100;
    frames(start, 16'h0300, 4);

    // First pass normal; port 1 has no grants and sends an end marker
    wait_until(start + pass_length + 88);
    check(structures_taken[1] == 1, "second review (e) end marker", $sformatf("port 1 sent %0d structures", structures_taken[1]));
    marker_reference = end_marker_delay[1];
    read_pass_cycles(value);
    check(value == pass_length, "framer PASS_CYCLES without pauses", $sformatf("%0d, expected %0d", value, pass_length));

    // Port 2 framer stuck through the second pass
    ready_mode[2] = 2;
    wait_until(start + frame_period + 100);
    x = ahb_post(A_CTRL);
    ahb_wait(x);
    check(x.finished < start + frame_period + 300, "DR7 AHB-Lite during the stall", "CTRL read did not complete");
    x = ahb_post(16'(A_COUNTER + 4 * C_PASSES_STARTED), 0, '0, 0);
    ahb_wait(x);
    table_read = ahb_post(16'(16 * 8 + 4));
    ahb_wait(table_read);
    check(table_read.finished < start + frame_period + pass_length + 488, "DR7 table access completes",
          "SLA read did not complete during the stall");
    wait_until(start + frame_period + pass_length + 388);
    check(alloc_valid[2] && structures_taken[2] == 32, "DR7 held structure presented",
          $sformatf("alloc2_valid %0d, %0d structures taken", alloc_valid[2], structures_taken[2]));
    check(structures_taken[0] == 64 && structures_taken[3] == 64, "DR7 other ports complete",
          $sformatf("ports 0 and 3 sent %0d and %0d", structures_taken[0], structures_taken[3]));
    ready_mode[2] = 0;
    wait_until(start + frame_period + pass_length + 448);
    check(model.mode[2] == PORT_AFTER, "DR7 end marker", "held structure and end marker not seen");
    check(structures_taken[2] == 34, "second review (e) one end marker", $sformatf("port 2 sent %0d structures in all", structures_taken[2]));

    // Third pass on a normal port 2, port 3 disabled
    set_ctrl(1, 4'b0111);
    wait_until(start + 2 * frame_period + pass_length + 88);
    check(model.mode[2] == PORT_NORMAL, "DR7 discard left", "port 2 did not leave discard at the pass start");
    check(structures_taken[2] == 66 && structures_taken[3] == 64, "DR7 next map",
          $sformatf("port 2 sent %0d, disabled port 3 sent %0d", structures_taken[2], structures_taken[3]));

    // Framer stall shorter than the wait, then READY_WAIT 0 with a long stall
    ready_mode[0] = 1;
    ready_low_percent = 50;
    ahb_write(A_READY_WAIT, 0);
    wait_until(start + 3 * frame_period + 1);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    ready_mode[2] = 2;
    wait_until(start + 3 * frame_period + pass_length + 1488);
    ready_mode[2] = 0;
    wait_until(start + 3 * frame_period + pass_length + 1888);
    quiesce();
    check_paused_pass(marker_reference, "PASS_CYCLES after a framer stall", stalled_length);
    check(model.counter[C_FRAMER_DROPS + 2] == 31, "DR7 FRAMER_DROPS[2]", $sformatf("model counted %0d", model.counter[C_FRAMER_DROPS + 2]));
    check_counters("framer");
    pass_check("DR7 and second review (e)", "held structure kept, one end marker with last, 31 drops, READY_WAIT 0 waits");

    // Repeat the stalled pass for a frame R on, which has the same step order, with a stall longer by an even
    // number of cycles. The pass grows by the same amount, to just short of the 16-bit limit of PASS_CYCLES.
    stretch = LONG_PASS - stalled_length;
    start = cyc + 100;
    frames(start, model.last_n + 16'(model.rows), 1);
    wait_until(start + 1);
    ready_mode[2] = 2;
    wait_until(start + pass_length + 1488 + stretch);
    ready_mode[2] = 0;
    wait_until(start + pass_length + 1888 + stretch);
    quiesce();
    check_paused_pass(marker_reference, "PASS_CYCLES after a long framer stall", value);
    pass_check("PASS_CYCLES with pauses", $sformatf("%0d and %0d cycles, as late as the end marker of an idle port", stalled_length, value));

    // Wait boundary on every port: one cycle short twice, then exactly the wait early in the pass
    wait_value = 40;
    ahb_write(A_READY_WAIT, wait_value);
    for (int i = 0; i < 32; i++) post_sla(256 + 8 * i + (i % 4), sla_entry(30 + i, 0, 0, 0, 1, 1, i % 2, 0, i % 4));
    set_ctrl(1);
    for (int f = 0; f < 4; f++) begin
      longint drops[PORTS];
      start = cyc + 100;
      frames(start, model.last_n + 1, 1);
      wait_until(start + 1);
      for (int p = 0; p < PORTS; p++) begin
        drops[p] = model.counter[C_FRAMER_DROPS + p];
        stall_after[p] = structures_taken[p] + ((f == 1) ? 12 : 2);
        stall_cycles[p] = (f == 3) ? 0 : (f == 2) ? wait_value : wait_value - 1;
      end
      wait_until(start + pass_length + 88);
      for (int p = 0; p < PORTS; p++) begin
        check(stall_cycles[p] == 0, "framer wait stall applied", $sformatf("port %0d stall not finished in pass %0d", p, f));
        if (f == 2) check(model.mode[p] == PORT_AFTER, "framer wait expired at READY_WAIT",
                          $sformatf("port %0d: held structure and end marker not both taken after a stall of %0d cycles", p, wait_value));
        else check(model.mode[p] == PORT_NORMAL && model.counter[C_FRAMER_DROPS + p] == drops[p], "framer wait not expired",
                   $sformatf("port %0d entered discard after a stall of %0d cycles", p, (f == 3) ? 0 : wait_value - 1));
      end
      $display("progress: wait boundary pass %0d, stalls of %0d cycles, framer drops %0d %0d %0d %0d", f,
               (f == 3) ? 0 : (f == 2) ? wait_value : wait_value - 1, model.counter[C_FRAMER_DROPS], model.counter[C_FRAMER_DROPS + 1],
               model.counter[C_FRAMER_DROPS + 2], model.counter[C_FRAMER_DROPS + 3]);
    end
    quiesce();
    check_counters("framer wait boundary");
    pass_check("framer wait boundary", $sformatf("stalls of %0d cycles dropped nothing, %0d cycles entered discard on every port",
                                                 wait_value - 1, wait_value));

    // READY_WAIT lowered while the last structure of a pass waits: the wait has expired at the next pass start
    begin
      int waited;
      logic [31:0] drops;
      watchdog_cycles = cyc + 20000;
      ahb_write(A_READY_WAIT, 3000);
      start = cyc + 100;
      frames(start, model.last_n + 1, 1);
      wait_until(start + 1);
      stall_after[0] = structures_taken[0] + 31;
      stall_cycles[0] = 4000;
      wait_until(start + pass_length + 300);
      check(stall_on[0] && structures_taken[0] == stall_after[0] && model.mode[0] == PORT_NORMAL, "lowered wait: stall on the last structure",
            $sformatf("port 0 stalled %0d, %0d structures taken, mode %s", stall_on[0], structures_taken[0], model.mode[0].name()));
      ahb_write(A_READY_WAIT, wait_value);
      start = cyc + 100;
      frames(start, model.last_n + 1, 1);
      wait_until(start + 1);
      waited = 4000 - stall_cycles[0];
      wait_until(start + pass_length + 88);
      ahb_read(16'(A_COUNTER + 4 * C_FRAMER_DROPS), drops, 0);
      $display("progress: port 0 waited %0d cycles when a pass start copied READY_WAIT %0d, FRAMER_DROPS[0] %0d by the end of the pass",
               waited, wait_value, drops);
      check(model.mode[0] != PORT_NORMAL && drops == 32'(model.counter[C_FRAMER_DROPS]), "lowered wait: discard at the pass start",
            $sformatf("port 0 waited %0d cycles when a pass start copied READY_WAIT %0d, and FRAMER_DROPS[0] reads %0d by the end of that pass, not %0d",
                      waited, wait_value, drops, model.counter[C_FRAMER_DROPS]));
      while (stall_cycles[0] > 0) @(edge_event);
      wait_cycles(200);
      quiesce();
      check(model.mode[0] == PORT_AFTER, "lowered wait: end marker", "held structure and end marker not both taken");
      check_counters("lowered framer wait");
      pass_check("lowered framer wait", $sformatf("a structure that had waited %0d cycles entered discard at the pass start that copied READY_WAIT %0d",
                                                  waited, wait_value));
    end
  endtask

  // Resets
  task automatic test_resets();
    ahb_xfer waiting;
    ahb_xfer x;
    ahb_xfer y;
    longint start;
    longint rise;
    logic [31:0] data;
    int b_t;
    longint beats;
    longint reports;
    watchdog_cycles = 50000;

    // Traffic on a block map
    program_registers(0, 38880, 4, 1024);
    for (int l = 0; l < model.lanes; l++) for (int p = 0; p < PORTS; p++) set_budget(l, p, 1000);
    for (int t = 0; t < TCONTS; t += 4) post_sla(t + (t / 4) % 4, sla_entry(rng.range(0, 30), rng.range(0, 60), 10, 100, t / 256, 1, 1));
    set_ctrl(1);
    pools_block();
    hint_on = 1;
    report_on = 1;
    start = cyc + 100;
    frames(start, 16'h0400, 3);

    // DR6: fabric reset while a table read waits behind the pass
    wait_until(start + frame_period + 100);
    waiting = ahb_post(16'(A_CTX + 8 * 20));
    wait_cycles(40);
    check(!waiting.done, "DR6 read waits", "the table read finished during the pass");
    fabric_reset_pulse();
    check(waiting.aborted, "DR6 abandoned", "the read was not abandoned");
    b_t = 4 * 33 + 2;
    x = ahb_post(16'(16 * b_t), 1, 32'h5A5A_1234);
    y = ahb_post(16'(16 * b_t));
    ahb_wait(y);
    check(!x.error && !y.error && y.rdata == 32'h5A5A_1234, "DR6 write and read after the fabric reset",
          $sformatf("read %08h", y.rdata));
    check(y.finished > model.end_cycle, "DR6 order", "the new read finished before the pass ended");
    pass_check("DR6", "write took effect and read returned its data after the abandoned read");

    // DR12: fabric reset alone in mid-traffic, then an access at once
    wait_until(start + 2 * frame_period + 300);
    fabric_reset_pulse();
    ahb_read(A_OVERHEAD, data);
    check(data == 4, "DR12 fabric reset", $sformatf("OVERHEAD %0d after the fabric reset, programmed 4", data));
    ahb_check(A_CTRL);
    ahb_check(16'(A_NA_BUDGET + 20));
    wait_frames_done();
    wait_until(fs_last_edge + pass_length + 48);
    quiesce();
    check_counters("fabric resets");
    pass_check("DR12 fabric reset", "passes and structures carried on, first access after it worked");

    // DR12: core reset in mid-pass with a table read waiting
    start = cyc + 100;
    frames(start, 16'h0410, 2);
    hint_on = 1;
    report_on = 1;
    wait_until(start + frame_period + 150);
    waiting = ahb_post(16'(A_CTX + 8 * 40));
    wait_cycles(30);
    fs_next = -1;
    core_reset_pulse();
    rise = core_rise_cyc;

    // DR13: frame starts in the first cycle after the reset and during the clear
    frames(rise + 4, 16'h0500, 2, 96);
    x = ahb_post(A_CAPACITY, 1, 1234);
    ahb_wait(waiting);
    check(waiting.error, "DR12 waiting access", "a table read waiting when the core reset came did not end with ERROR");
    ahb_wait(x);
    check(x.error, "DR12 access during clear", "write during the memory clear did not end with ERROR");
    beats = hint_beats;
    reports = reports_taken;
    wait_core_ready();
    check(model.counter[C_FRAME_STARTS_IGNORED] == 2, "DR13 model", "frame starts during the clear not counted");
    wait_cycles(60);
    quiesce();
    check(hint_beats > beats && reports_taken > reports, "DR12 ports after the clear", "no hint or report taken after the memory clear");
    ahb_check(A_CAPACITY);
    check_counters("after the core reset");
    ahb_check(A_CTRL);
    ahb_check(A_STATUS);
    pass_check("DR12 core reset", "ports not ready and AHB-Lite ERROR through reset and clear, then working");
    pass_check("DR13", "frame starts in the first cycle after the reset and during the clear counted");

    // Traffic again after reprogramming
    program_registers(0, 38880, 4, 1024);
    for (int t = 0; t < 256; t++) post_sla(t * 4 + (t % 4), sla_entry(share(t, 0), share(t, 1), 10, 100, t / 64, 1, 1));
    set_ctrl(1);
    start = cyc + 100;
    frames(start, 16'h0600, 2);
    hint_on = 1;
    report_on = 1;
    wait_frames_done();
    wait_until(fs_last_edge + pass_length + 48);
    quiesce();
    check_counters("after reprogramming");
    check_entries(8, "after the core reset");

    // Core reset falling across a register read, then a table read, at each hclk offset and 50 ps phase
    // The fall is stepped from 10 ps to 1.96 ns after the hclk edge, because a lost response can hide between two core
    // edges. Core edges lie 50 ps past an hclk edge and every 100 ps on at 1.30 ns, and 125 ps past it and every 250 ps
    // on at 1.25 ns, so every gap between them gets a fall and no fall meets an edge of either clock.
    watchdog_cycles = cyc + 1200000;
    for (int kind = 0; kind < 2; kind++) for (int offset = 0; offset < ((kind == 0) ? 7 : 12); offset++) begin
      for (int phase = 0; phase < 40; phase++) begin
        ahb_xfer probe;
        logic [15:0] address;
        logic [31:0] earlier;
        real after_ns;
        after_ns = hclk_ns * (phase + 0.2) / 40.0;
        earlier = 32'(30000 + 1024 * kind + 64 * offset + phase);
        address = (kind == 0) ? 16'(A_CAPACITY) : 16'(16 * (4 * offset + 40 + kind));
        ahb_write(address, earlier);
        probe = ahb_post(address, 0, '0, 0);
        while (probe.hissued == 0 && !probe.done) @(hedge_event);
        core_reset_pulse(10, probe.hissued + offset, after_ns);
        ahb_wait(probe);
        if (!probe.error)
          check(probe.rdata == earlier, "read across the core reset",
                $sformatf("%s ended OKAY with %08h, not with %08h written before the reset (core reset %0d hclk cycles and %0.3f ns into the data phase)",
                          probe.describe(), probe.rdata, earlier, offset, after_ns));
        $display("progress: core reset %0d hclk cycles and %0.3f ns into the data phase of a %s read: %s after %0d wait states", offset,
                 after_ns, (kind == 0) ? "register" : "table", probe.error ? "ERROR" : "OKAY", probe.waits);
        wait_core_ready();
      end
    end
    pass_check("core reset sweep", "reads caught by a core reset ended with ERROR, or OKAY with the data from before the reset");
  endtask

  // Control writes in the middle of a pass, seen only by the next pass
  task automatic ahb_control_during_pass();
    ahb_xfer capacity_write;
    ahb_xfer budget_write;
    logic [15:0] n;
    logic [31:0] data;
    longint start;
    longint middle;
    longint first_read;
    int heavy[$];
    int credit_t;
    int pass_old;
    int cuts_before;
    int cuts_old;
    int sum;

    // Pick idle T-CONTs that are read in the last quarter of the pass
    n = 16'h0710;
    for (int step = 3 * model.rows / 4; step < model.rows && heavy.size() < 8; step += 4) begin
      int t;
      t = model.tcont_at(step, 0, n);
      if (model.sla[t] == 0) heavy.push_back(t);
    end
    credit_t = -1;
    for (int step = 7 * model.rows / 8; step < model.rows && credit_t < 0; step++) begin
      int t;
      t = model.tcont_at(step, 1, n);
      if (model.sla[t] == 0) credit_t = t;
    end
    if (heavy.size() < 8 || credit_t < 0) fail("control write during a pass: no idle T-CONTs late in the pass");
    first_read = model.step_of(heavy[0], n);
    foreach (heavy[i]) if (model.step_of(heavy[i], n) < first_read) first_read = model.step_of(heavy[i], n);
    if (model.step_of(credit_t, n) < first_read) first_read = model.step_of(credit_t, n);

    // Fill port 3 with 8,000 words of fixed shares, and give one T-CONT a backlog that the lane 1 budget of port 2 limits
    foreach (heavy[i]) post_sla(heavy[i], sla_entry(1000, 0, 0, 0, 3, 1));
    post_sla(credit_t, sla_entry(0, 0, 4095, 4095, 2, 1));
    set_budget(1, 2, 300);
    dbru_plan[2].push_back('{cyc + 10, report_word(14'(credit_t + int'(model.alloc_base)), 24'hFFFFFF, int'(n)), 0});
    ahb_read(16'(A_COUNTER + 4 * C_CAPACITY_CUTS), data, 0);
    cuts_before = data;

    // Write CAPACITY and NA_BUDGET[1][2] halfway through the pass
    start = cyc + 100;
    frames(start, n, 2);
    wait_until(start + 1);
    pass_old = model.passes;
    middle = start + FIRST_READ + pass_length / 2;
    first_read = start + FIRST_READ + 2 * first_read;
    wait_until(middle);
    capacity_write = ahb_post(A_CAPACITY, 1, 5000);
    budget_write = ahb_post(16'(A_NA_BUDGET + 16 * 1 + 4 * 2), 1, 900);
    ahb_wait(budget_write);
    check(model.active && capacity_write.issued >= middle && budget_write.finished + 16 < first_read, "control write during a pass",
          $sformatf("writes took effect between cycles %0d and %0d of the pass, and the late T-CONTs are read from cycle %0d",
                    capacity_write.issued - start, budget_write.finished - start, first_read - start));
    ahb_check(A_CAPACITY);
    $display("progress: CAPACITY 5000 and NA_BUDGET[1][2] 900 written %0d to %0d cycles after the frame_start of pass %04h, late T-CONTs read from cycle %0d",
             capacity_write.issued - start, budget_write.finished - start, n, first_read - start);

    // Check that the pass in progress kept CAPACITY 38880 and a budget of 300
    wait_pass_over();
    ahb_read(16'(A_COUNTER + 4 * C_CAPACITY_CUTS), data, 0);
    cuts_old = data;
    check(cuts_old == cuts_before, "control write during a pass",
          $sformatf("CAPACITY_CUTS rose from %0d to %0d in the pass during which CAPACITY fell to 5000", cuts_before, cuts_old));
    foreach (heavy[i])
      check(grant_in(heavy[i], pass_old) == 1000, "control write during a pass",
            $sformatf("T-CONT %0d granted %0d words after CAPACITY was written, expected its whole 1000 under the copied 38880",
                      heavy[i], grant_in(heavy[i], pass_old)));
    check(grant_in(credit_t, pass_old) == 300, "control write during a pass",
          $sformatf("T-CONT %0d granted %0d words after NA_BUDGET[1][2] was written, expected the copied budget of 300",
                    credit_t, grant_in(credit_t, pass_old)));

    // Check that the next pass used CAPACITY 5000 and a budget of 900
    wait_until(start + frame_period + 1);
    wait_pass_over();
    ahb_read(16'(A_COUNTER + 4 * C_CAPACITY_CUTS), data, 0);
    sum = 0;
    foreach (heavy[i]) sum += grant_in(heavy[i], pass_old + 1);
    check(data > cuts_old && sum < 8000, "control write at the next pass",
          $sformatf("CAPACITY_CUTS went from %0d to %0d and the eight T-CONTs of port 3 took %0d of their 8000 words with CAPACITY at 5000", cuts_old, data, sum));
    check(grant_in(credit_t, pass_old + 1) == 900, "control write at the next pass",
          $sformatf("T-CONT %0d granted %0d words, expected the new budget of 900", credit_t, grant_in(credit_t, pass_old + 1)));
    pass_check("control write during a pass",
               $sformatf("pass %04h kept CAPACITY 38880 and a budget of 300, pass %04h gave the eight T-CONTs of port 3 %0d of 8000 words and granted 900", n, n + 16'd1, sum));
  endtask

  // AHB-Lite slave
  task automatic test_ahb();
    ahb_xfer x;
    ahb_xfer list[$];
    longint start;
    int late_t;
    int value;
    watchdog_cycles = 20000;

    // Reset values
    x = ahb_post(A_CTRL);
    x = ahb_post(A_ALLOC_BASE);
    x = ahb_post(A_CAPACITY);
    x = ahb_post(A_OVERHEAD);
    x = ahb_post(A_READY_WAIT);
    x = ahb_post(A_STATUS);
    x = ahb_post(A_PASS_CYCLES);
    for (int i = 0; i < 16; i++) x = ahb_post(16'(A_NA_BUDGET + 4 * i));
    for (int i = 0; i < COUNTERS; i++) if (counter_mapped(i)) x = ahb_post(16'(A_COUNTER + 4 * i));
    for (int i = 0; i < 4; i++) begin
      int t;
      t = rng.range(0, TCONTS - 1);
      for (int k = 0; k < 4; k++) x = ahb_post(16'(16 * t + 4 * k));
      for (int k = 0; k < 2; k++) x = ahb_post(16'(A_CTX + 8 * t + 4 * k));
    end
    ahb_wait(x);
    check(x.waits >= 1, "AHB-Lite wait states", "a table read completed without a wait state");
    pass_check("AHB-Lite reset values", "CTRL 0xF0, CAPACITY 38880, READY_WAIT 1024, STATUS ready, the rest 0");

    // Writable bits
    x = ahb_post(A_CTRL, 1, 32'hFFFF_FEFE);
    x = ahb_post(A_CTRL);
    x = ahb_post(A_ALLOC_BASE, 1, '1);
    x = ahb_post(A_ALLOC_BASE);
    x = ahb_post(A_CAPACITY, 1, '1);
    x = ahb_post(A_CAPACITY);
    x = ahb_post(A_OVERHEAD, 1, '1);
    x = ahb_post(A_OVERHEAD);
    x = ahb_post(A_READY_WAIT, 1, '1);
    x = ahb_post(A_READY_WAIT);
    for (int i = 0; i < 16; i++) begin
      x = ahb_post(16'(A_NA_BUDGET + 4 * i), 1, 32'hFFFF_0000 | 32'(1000 + i));
      x = ahb_post(16'(A_NA_BUDGET + 4 * i));
    end
    x = ahb_post(16'(16 * 5), 1, 32'hDEAD_BEEF);
    x = ahb_post(16'(16 * 5 + 4), 1, 32'h8BAD_F00D);
    x = ahb_post(16'(16 * 5));
    x = ahb_post(16'(16 * 5 + 4));
    x = ahb_post(16'(16 * 5), 1, 32'h0000_0001);
    x = ahb_post(16'(16 * 5 + 4));
    ahb_wait(x);
    pass_check("AHB-Lite read back", "unused bits read 0, SLA halves written alone");

    // Errors, each followed at once by a good access
    list.delete();
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      x = new(A_CAPACITY, s % 2, 32'h1111);
      x.size = 3'(s);
      list.push_back(x);
      list.push_back(xfer(A_CAPACITY));
    end
    list.push_back(xfer(16'h6002, 1, 32'h2222));
    list.push_back(xfer(16'h0001));
    list.push_back(xfer(16'h4006));
    list.push_back(xfer(16'h601C));
    list.push_back(xfer(16'h603C, 1, 32'h3333));
    list.push_back(xfer(16'h6080));
    list.push_back(xfer(16'h6124, 1, 32'h4444));
    list.push_back(xfer(16'h612C));
    list.push_back(xfer(16'h6140));
    list.push_back(xfer(16'h7000, 1, 32'h5555));
    list.push_back(xfer(16'hFFFC));
    list.push_back(xfer(16'h0008, 1, 32'h6666));
    list.push_back(xfer(16'h000C, 1, 32'h6666));
    list.push_back(xfer(16'h4000, 1, 32'h7777));
    list.push_back(xfer(16'h5FFC, 1, 32'h7777));
    list.push_back(xfer(A_STATUS, 1, 32'h8888));
    list.push_back(xfer(A_PASS_CYCLES, 1, 32'h8888));
    list.push_back(xfer(16'(A_COUNTER), 1, 32'h9999));
    list.push_back(xfer(16'(A_COUNTER + 4 * C_FRAMER_DROPS + 12), 1, 32'h9999));
    list.push_back(xfer(A_CAPACITY));
    list.push_back(xfer(16'(16 * 5)));
    list.push_back(xfer(16'(A_COUNTER)));
    foreach (list[i]) ahb_queue.push_back(list[i]);
    ahb_wait(list[list.size() - 1]);
    value = 0;
    foreach (list[i]) value += list[i].error;
    check(value == 26, "AHB-Lite errors", $sformatf("%0d ERROR responses, expected 26", value));
    pass_check("AHB-Lite errors", "size, alignment, unmapped and read-only accesses ended with a two-cycle ERROR and changed nothing");

    // IDLE and BUSY, and an INCR4 burst taken as single accesses
    x = new(A_CTRL);
    x.trans = HTRANS_IDLE;
    ahb_queue.push_back(x);
    x = new(A_CTRL, 1, 32'h1);
    x.trans = HTRANS_BUSY;
    ahb_queue.push_back(x);
    for (int k = 0; k < 4; k++) begin
      x = new(16'(16 * 9 + 4 * k), k < 2, 32'hC0DE_0000 + k);
      x.trans = (k == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
      x.burst = 3'b011;
      ahb_queue.push_back(x);
    end
    x = ahb_post(16'(16 * 9));
    x = ahb_post(16'(16 * 9 + 4));
    ahb_wait(x);
    pass_check("AHB-Lite IDLE, BUSY and bursts", "zero-wait OKAY for IDLE and BUSY, INCR4 as single accesses");

    // Table accesses wait for a pass; control and counters do not
    program_registers(0, 38880, 0, 1024);
    x = ahb_post(16'(16 * 5), 1, 0);
    x = ahb_post(16'(16 * 5 + 4), 1, 0);
    x = ahb_post(16'(16 * 9), 1, 0);
    x = ahb_post(16'(16 * 9 + 4), 1, 0);
    for (int t = 0; t < 32; t++) post_sla(8 * t, sla_entry(10 + t, 0, 0, 0, t % 4, 1));
    set_ctrl(1);
    start = cyc + 100;
    late_t = model.tcont_at(model.last_step() - 5, 1, 16'h0700);
    frames(start, 16'h0700, 2);
    wait_until(start + 40);
    x = ahb_post(A_CTRL);
    ahb_wait(x);
    check(x.finished < start + 400, "AHB-Lite control during a pass", $sformatf("CTRL read finished %0d cycles into the pass", x.finished - start));
    x = ahb_post(A_STATUS);
    ahb_wait(x);
    check(x.rdata[1] == 1'b1, "AHB-Lite STATUS pass_active", $sformatf("STATUS %08h during the pass", x.rdata));
    x = ahb_post(16'(A_COUNTER + 4 * C_PASSES_STARTED));
    ahb_wait(x);
    check(x.finished < start + 400, "AHB-Lite counter during a pass", "counter read waited for the pass");
    x = ahb_post(A_OVERHEAD, 1, 3);
    ahb_wait(x);
    check(x.finished < start + 400, "AHB-Lite register write during a pass", "write waited for the pass");
    list.delete();
    list.push_back(xfer(16'(16 * late_t), 1, sla_entry(777, 0, 0, 0, 1, 1)));
    list.push_back(xfer(16'(16 * late_t + 4), 1, sla_entry(777, 0, 0, 0, 1, 1) >> 32));
    list.push_back(xfer(16'(A_CTX + 8 * 8 + 4)));
    foreach (list[i]) ahb_queue.push_back(list[i]);
    ahb_wait(list[2]);
    check(list[0].finished >= start + FIRST_READ + 2 * model.last_step() && list[2].finished >= start + FIRST_READ + 2 * model.last_step(),
          "AHB-Lite table access waits for the pass",
          $sformatf("table accesses finished %0d and %0d cycles after the frame_start", list[0].finished - start, list[2].finished - start));
    wait_until(start + pass_length + 88);
    check(grant_count[late_t] == 0, "SLA write waits for the pass", "the pass used an SLA written during it");
    wait_until(start + frame_period + pass_length + 88);
    check(grant_count[late_t] == 1, "SLA write after the pass", $sformatf("T-CONT %0d granted %0d times", late_t, grant_count[late_t]));
    read_pass_cycles(value);
    check(value == pass_length, "AHB-Lite PASS_CYCLES", $sformatf("%0d, expected %0d", value, pass_length));
    pass_check("AHB-Lite pass interaction", "table accesses waited for the pass, control, status and counters did not");
    ahb_control_during_pass();

    // Counters cleared by CTRL.clear_counters
    cti_plan.push_back('{cyc + 10, {hint_record(14'(TCONTS), 16'h0, 4), hint_record(14'(TCONTS + 1), 16'h0, 4)}, 0});
    wait_cycles(30);
    check_counters("before clear_counters");
    ahb_write(A_CTRL, 32'h0000_01F1);
    check_counters("after clear_counters");
    ahb_check(A_CTRL);
    pass_check("CTRL.clear_counters", "every counter read 0 and the bit read 0");
  endtask

  // Random mixed run
  task automatic test_random();
    bit modulo;
    logic [15:0] n;
    longint start;
    watchdog_cycles = 80000;
    modulo = rng.chance(50);
    $display("progress: random run with the %0s port map", modulo ? "modulo" : "block");

    for (int round = 0; round < 3; round++) begin
      logic [63:0] entry;
      int base;

      // New configuration at a quiet point
      base = rng.chance(50) ? 0 : rng.range(0, 16383);
      program_registers(base, rng.range(20000, 65535), rng.range(0, 40), rng.chance(50) ? 1024 : rng.range(200, 4000));
      for (int l = 0; l < model.lanes; l++) for (int p = 0; p < PORTS; p++)
        set_budget(l, p, (modulo && p % model.lanes != l) ? 0 : rng.range(0, 6000));
      for (int t = 0; t < TCONTS; t++) begin
        if (!rng.chance(round > 0 ? 8 : 30)) continue;
        entry = sla_entry(rng.chance(20) ? rng.range(1, 80) : 0, rng.range(0, 150), rng.range(0, 200), rng.range(0, 2000),
                          modulo ? t % 4 : t / 256, rng.chance(85), rng.chance(40), rng.chance(50), rng.range(0, 3), rng.chance(50));
        post_sla(t, entry);
      end
      set_ctrl(1, (round == 1) ? 4'(rng.range(1, 15)) : 4'hF);
      if (modulo) pools_modulo();
      else pools_block();
      hint_pool.delete();
      if (rng.chance(50)) for (int i = 0; i < 64; i++) hint_pool.push_back(rng.range(0, TCONTS - 1));
      hint_percent = rng.range(30, 100);
      report_percent = rng.range(30, 100);
      hint_max_bytes = rng.chance(20) ? 24'hFFFFFF : rng.range(100, 8000);
      for (int p = 0; p < PORTS; p++) ready_mode[p] = rng.chance(60) ? 1 : 0;
      ready_low_percent = rng.range(10, 40);
      hint_on = 1;
      report_on = 1;

      // Frames with the odd skip and jump, each scheduled a frame ahead
      n = model.last_n + 16'(rng.range(1, 3));
      start = cyc + 200;
      frames(start, n, 1);
      for (int f = 0; f < 4; f++) begin
        logic [15:0] n_next;
        wait_until(start + 1);
        n_next = n + 16'(rng.chance(80) ? 1 : rng.range(2, 7));
        if (rng.chance(25)) begin
          longint skip;
          skip = start + rng.range(40, 400);
          frames(skip, n + 1, 1);
          wait_until(skip + 1);
          n_next = n_next + 1;
        end
        if (f < 3) frames(start + frame_period, n_next, 1);
        wait_until(start + frame_period);
        start = start + frame_period;
        n = n_next;
      end
      wait_until(start - frame_period + pass_length + 48);
      hint_on = 0;
      report_on = 0;
      quiesce();
      for (int p = 0; p < PORTS; p++) ready_mode[p] = 0;
      check_counters($sformatf("random round %0d", round));
      check_entries(12, $sformatf("random round %0d", round));
    end
    pass_check("random", $sformatf("%0d passes scoreboarded", passes_seen));
  endtask
