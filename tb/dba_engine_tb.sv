// DBA engine testbench

`timescale 1ns/1ps

module dba_engine_tb;
  import dba_model_pkg::*;
  import dba_tb_pkg::*;

  // Run options
  real period_ns = 1.30;
  real hclk_ns = 2.0;
  string test = "workload";
  int seed = 1;

  // Design ports
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hreset_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic cti_valid = 1'b0;
  wire cti_ready;
  logic [127:0] cti_data = '0;
  logic [3:0] dbru_valid = '0;
  wire [3:0] dbru_ready;
  logic [39:0] dbru_data[4] = '{default: '0};
  wire [3:0] alloc_valid;
  logic [3:0] alloc_ready = '0;
  wire [63:0] alloc_data[4];
  wire [3:0] alloc_last;
  logic frame_start = 1'b0;
  logic [15:0] frame_index = '0;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  dba_engine dut (
    .core_clk(core_clk),
    .ahb_hclk(ahb_hclk),
    .core_rst_n(core_rst_n),
    .ahb_hreset_n(ahb_hreset_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cti_valid(cti_valid),
    .cti_ready(cti_ready),
    .cti_data(cti_data),
    .dbru0_valid(dbru_valid[0]),
    .dbru0_ready(dbru_ready[0]),
    .dbru0_data(dbru_data[0]),
    .dbru1_valid(dbru_valid[1]),
    .dbru1_ready(dbru_ready[1]),
    .dbru1_data(dbru_data[1]),
    .dbru2_valid(dbru_valid[2]),
    .dbru2_ready(dbru_ready[2]),
    .dbru2_data(dbru_data[2]),
    .dbru3_valid(dbru_valid[3]),
    .dbru3_ready(dbru_ready[3]),
    .dbru3_data(dbru_data[3]),
    .alloc0_valid(alloc_valid[0]),
    .alloc0_ready(alloc_ready[0]),
    .alloc0_data(alloc_data[0]),
    .alloc0_last(alloc_last[0]),
    .alloc1_valid(alloc_valid[1]),
    .alloc1_ready(alloc_ready[1]),
    .alloc1_data(alloc_data[1]),
    .alloc1_last(alloc_last[1]),
    .alloc2_valid(alloc_valid[2]),
    .alloc2_ready(alloc_ready[2]),
    .alloc2_data(alloc_data[2]),
    .alloc2_last(alloc_last[2]),
    .alloc3_valid(alloc_valid[3]),
    .alloc3_ready(alloc_ready[3]),
    .alloc3_data(alloc_data[3]),
    .alloc3_last(alloc_last[3]),
    .frame_start(frame_start),
    .frame_index(frame_index),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  dba_model model;
  dba_random rng;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #(hclk_ns / 2.0) ahb_hclk = ~ahb_hclk;

  // Verdict
  longint watchdog_cycles = 40000;
  int checks_passed = 0;

  bit failed = 0;

  function automatic void fail(string text);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (time %0.3f ns, core cycle %0d)", text, $realtime, cyc);
    $finish;
  endfunction

  function automatic void check(bit condition, string name, string detail = "");
    if (!condition) fail($sformatf("%s: %s", name, detail));
    checks_passed++;
  endfunction

  function automatic void pass_check(string name, string detail);
    checks_passed++;
    $display("check %s: ok (%s)", name, detail);
  endfunction

  // Core side state
  longint cyc = 0;
  event edge_event;
  bit judge = 0;

  typedef enum int {CORE_RUN, CORE_RESET} core_state_t;
  core_state_t core_state = CORE_RESET;
  bit core_pin_low = 1;
  longint core_fall_cyc = 0;
  longint core_fall_h = 0;
  longint core_rise_cyc = 64'h7FFF_FFFF_FFFF;
  // 0 must end with ERROR, 1 reset arriving, 2 normal, 3 memory clear ending
  int core_access = 1;

  // Sampled before each core edge
  bit s_cti_valid = 0;
  bit s_cti_ready = 0;
  logic [127:0] s_cti_data = '0;
  bit [3:0] s_dbru_valid = '0;
  bit [3:0] s_dbru_ready = '0;
  logic [39:0] s_dbru_data[4] = '{default: '0};
  bit [3:0] s_alloc_valid = '0;
  bit [3:0] s_alloc_ready = '0;
  bit [3:0] s_alloc_last = '0;
  logic [63:0] s_alloc_data[4] = '{default: '0};
  bit s_frame_start = 0;
  logic [15:0] s_frame_index = '0;
  bit [3:0] p_alloc_valid = '0;
  bit [3:0] p_alloc_ready = '0;
  bit [3:0] p_alloc_last = '0;
  logic [63:0] p_alloc_data[4] = '{default: '0};

  // Stimulus controls
  bit hint_on = 0;
  int hint_percent = 100;
  int hint_max_bytes = 4000;
  int hint_odd_percent = 10;
  int hint_pool[$];
  bit report_on = 0;
  int report_percent = 100;
  int report_odd_percent = 5;
  int report_pool[PORTS][$];
  int report_margin = 64;
  int ready_mode[PORTS] = '{default: 0};
  int ready_low_percent = 30;

  // Timed framer stall: ready low for stall_cycles edges once a structure is presented after stall_after are taken
  int stall_cycles[PORTS] = '{default: 0};
  longint stall_after[PORTS] = '{default: 0};
  bit stall_on[PORTS] = '{default: 0};

  // Port drivers
  bit cti_busy = 0;
  longint cti_due = -1;
  bit [3:0] dbru_busy = '0;
  longint dbru_due[PORTS] = '{default: -1};
  // A planned transfer goes out at its cycle, or later if the port is busy unless it is exact
  typedef struct {
    longint at;
    logic [127:0] data;
    bit exact;
  } beat_t;
  typedef struct {
    longint at;
    logic [39:0] data;
    bit exact;
  } report_t;
  beat_t cti_plan[$];
  report_t dbru_plan[PORTS][$];

  // Pass length without pauses, and a frame period that leaves 512 cycles after it
  int pass_length = 512;
  int frame_period = 1024;

  // Frame starts
  longint fs_next = -1;
  logic [15:0] fs_index = '0;
  int fs_period = 1024;
  int fs_left = 0;
  longint fs_now = -1;
  logic [15:0] fs_now_index = '0;
  longint fs_last_edge = -1;
  logic [15:0] fs_last_index = '0;
  bit fs_last_started = 0;
  int passes_seen = 0;

  // Observations
  longint hint_beats = 0;
  longint cti_wait_idle = 0;
  longint cti_wait_pass = 0;
  longint cti_offered_idle = 0;
  longint cti_offered_pass = 0;
  longint reports_taken = 0;
  longint structures_taken[PORTS] = '{default: 0};
  longint grant_words[TCONTS];
  int grant_count[TCONTS];
  int last_grant[TCONTS];
  int last_grant_pass[TCONTS];
  longint step0_seen = -1;
  longint last_step_seen = -1;
  int port_span_min = 1 << 30;
  int port_span_max = 0;

  // Last end marker of a pass on each port, in cycles after the frame_start of that pass
  longint end_marker_delay[PORTS] = '{default: -1};
  int end_marker_pass[PORTS] = '{default: -1};

  task automatic wait_cycles(int count);
    repeat (count) @(edge_event);
  endtask

  task automatic wait_until(longint at);
    while (cyc < at) @(edge_event);
  endtask

  // Core edge: transfers in port order, hints ahead of a frame start of the same edge
  function automatic void on_edge();
    bit window;
    if (cyc > watchdog_cycles) fail($sformatf("watchdog: test %s still running after %0d core cycles", test, cyc));
    window = cyc <= core_fall_cyc + 3;

    // Transfers release the drivers in every case
    if (s_cti_valid && s_cti_ready) cti_busy = 0;
    for (int p = 0; p < PORTS; p++) if (s_dbru_valid[p] && s_dbru_ready[p]) dbru_busy[p] = 0;
    if (window || !judge) begin
      remember_ports();
      return;
    end

    // Core reset and memory clear
    if (core_state != CORE_RUN) begin
      if (core_pin_low || cyc <= core_rise_cyc + 256) begin
        if (s_cti_ready) fail("cti_ready high during core reset or memory clear");
        if (s_dbru_ready != 0) fail($sformatf("dbru_ready %b during core reset or memory clear", s_dbru_ready));
      end
      if ((core_pin_low || !model.any_pass) && s_alloc_valid != 0)
        fail($sformatf("alloc_valid %b during core reset or before the first pass", s_alloc_valid));
      if (core_access == 1) core_access = 0;
      if (!core_pin_low && core_access == 0 && cyc >= core_rise_cyc + 256) core_access = 3;
    end

    // Hints
    if (s_cti_valid && hint_on) begin
      if (model.active) begin
        cti_offered_pass++;
        if (!s_cti_ready) cti_wait_pass++;
      end else begin
        cti_offered_idle++;
        if (!s_cti_ready) cti_wait_idle++;
      end
    end
    if (s_cti_valid && s_cti_ready) begin
      if (cti_due >= 0 && cti_due != cyc) fail($sformatf("planned CTI beat taken at cycle %0d, not %0d", cyc, cti_due));
      cti_due = -1;
      hint_beats++;
      model.hint_beat(cyc, s_cti_data);
    end

    // Frame start
    if (s_frame_start) begin
      if (core_pin_low || cyc <= core_rise_cyc + 3) $display("note: frame_start at cycle %0d inside the core reset, not modelled", cyc);
      else begin
        fs_last_started = model.frame_start(cyc, s_frame_index);
        fs_last_edge = cyc;
        fs_last_index = s_frame_index;
        if (fs_last_started) begin
          passes_seen++;
          step0_seen = -1;
          last_step_seen = -1;
        end
      end
    end

    // Context reads, then reports
    model.tick(cyc);
    for (int p = 0; p < PORTS; p++) begin
      if (s_dbru_valid[p] && s_dbru_ready[p]) begin
        if (dbru_due[p] >= 0 && dbru_due[p] != cyc) fail($sformatf("planned report on port %0d taken at cycle %0d, not %0d", p, cyc, dbru_due[p]));
        dbru_due[p] = -1;
        reports_taken++;
        model.report(cyc, p, s_dbru_data[p]);
      end
    end

    // Allocation ports
    for (int p = 0; p < PORTS; p++) begin
      if (p_alloc_valid[p] && !p_alloc_ready[p] && core_state == CORE_RUN) begin
        if (!s_alloc_valid[p] || s_alloc_data[p] != p_alloc_data[p] || s_alloc_last[p] != p_alloc_last[p])
          fail($sformatf("alloc%0d withdrew or changed a structure before it was taken (%s)", p, show_structure(p_alloc_data[p])));
      end
      if (s_alloc_valid[p] && s_alloc_ready[p]) observe(p);
      model.port_cycle(p, s_alloc_valid[p], s_alloc_ready[p], s_alloc_data[p], s_alloc_last[p], cyc);
    end
    remember_ports();

    if (model.problems.size() > 0) begin
      foreach (model.problems[i]) if (i < 6) $display("mismatch: %s", model.problems[i]);
      fail($sformatf("scoreboard: %s", model.problems[0]));
    end
    if (model.hazards.size() > 0) fail($sformatf("stimulus entered a window where the outcome is free: %s", model.hazards[0]));
  endfunction

  function automatic void remember_ports();
    p_alloc_valid = s_alloc_valid;
    p_alloc_ready = s_alloc_ready;
    p_alloc_last = s_alloc_last;
    for (int p = 0; p < PORTS; p++) p_alloc_data[p] = s_alloc_data[p];
  endfunction

  // Grant bookkeeping for the case checks
  function automatic void observe(int p);
    int t;
    int step;
    structures_taken[p]++;
    if (s_alloc_data[p][63:50] == MARKER_ID && s_alloc_data[p][31:16] == 0) begin
      if (model.mode[p] == PORT_NORMAL) begin
        end_marker_delay[p] = cyc - model.start_cycle;
        end_marker_pass[p] = model.passes;
      end
      return;
    end
    t = (int'(s_alloc_data[p][63:50]) - int'(model.pass_base)) & 16'h3FFF;
    if (t >= TCONTS) return;
    grant_words[t] += s_alloc_data[p][31:16];
    grant_count[t]++;
    last_grant[t] = s_alloc_data[p][31:16];
    last_grant_pass[t] = model.passes;
    step = model.step_of(t, model.last_n);
    if (step == 0 && step0_seen < 0) step0_seen = cyc;
    if (step == model.last_step() && last_step_seen < 0) begin
      last_step_seen = cyc;
      if (step0_seen >= 0) begin
        if (last_step_seen - step0_seen < port_span_min) port_span_min = int'(last_step_seen - step0_seen);
        if (last_step_seen - step0_seen > port_span_max) port_span_max = int'(last_step_seen - step0_seen);
      end
    end
  endfunction

  // Core driving, a quarter period after each edge
  initial begin
    forever begin
      @(negedge core_clk);
      s_cti_valid = cti_valid;
      s_cti_ready = cti_ready;
      s_cti_data = cti_data;
      s_dbru_valid = dbru_valid;
      s_dbru_ready = dbru_ready;
      s_alloc_valid = alloc_valid;
      s_alloc_ready = alloc_ready;
      s_alloc_last = alloc_last;
      for (int p = 0; p < PORTS; p++) begin
        s_dbru_data[p] = dbru_data[p];
        s_alloc_data[p] = alloc_data[p];
      end
      s_frame_start = frame_start;
      s_frame_index = frame_index;
      @(posedge core_clk);
      cyc++;
      on_edge();
      ->edge_event;
      #(period_ns / 4.0);
      drive_core();
    end
  end

  function automatic void drive_core();
    longint next_edge;
    next_edge = cyc + 1;

    // Frame start, with a stray index between pulses
    frame_start = 1'b0;
    frame_index = 16'(rng.next());
    fs_now = -1;
    if (fs_next == next_edge) begin
      fs_now = next_edge;
      fs_now_index = fs_index;
      frame_start = 1'b1;
      frame_index = fs_index;
      if (fs_left > 1) begin
        fs_left--;
        fs_next = next_edge + fs_period;
        fs_index = fs_index + 1;
      end else begin
        fs_left = 0;
        fs_next = -1;
      end
    end

    // Hints
    if (!cti_busy) begin
      cti_valid = 1'b0;
      if (cti_plan.size() > 0 && cti_plan[0].at <= next_edge) begin
        if (cti_plan[0].exact && cti_plan[0].at != next_edge) fail("a planned CTI beat found the port busy");
        cti_due = cti_plan[0].exact ? next_edge : -1;
        cti_data = cti_plan.pop_front().data;
        cti_busy = 1;
      end else if (hint_on && rng.chance(hint_percent)) begin
        cti_data = make_beat(next_edge);
        cti_busy = 1;
      end else cti_data = {rng.next(), rng.next(), rng.next(), rng.next()};
      cti_valid = cti_busy;
    end else if (cti_plan.size() > 0 && cti_plan[0].exact && cti_plan[0].at == next_edge) fail("a planned CTI beat found the port busy");

    // Reports
    drive_reports(next_edge);

    // Framers
    for (int p = 0; p < PORTS; p++) begin
      if (stall_cycles[p] > 0 && (stall_on[p] || (alloc_valid[p] && structures_taken[p] >= stall_after[p]))) begin
        stall_on[p] = 1;
        stall_cycles[p]--;
        alloc_ready[p] = 1'b0;
        continue;
      end
      stall_on[p] = 0;
      case (ready_mode[p])
        0: alloc_ready[p] = 1'b1;
        1: alloc_ready[p] = !(alloc_ready[p] && rng.chance(ready_low_percent));
        default: alloc_ready[p] = 1'b0;
      endcase
    end
  endfunction

  function automatic void drive_reports(longint next_edge);
    bit [3:0] lanes_used;
    lanes_used = '0;
    for (int p = 0; p < PORTS; p++) if (dbru_busy[p]) lanes_used[tcont_from_report(dbru_data[p]) % model.lanes] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (dbru_busy[p]) begin
        if (dbru_plan[p].size() > 0 && dbru_plan[p][0].exact && dbru_plan[p][0].at == next_edge)
          fail($sformatf("a planned report found DBRu port %0d busy", p));
        continue;
      end
      dbru_valid[p] = 1'b0;
      if (dbru_plan[p].size() > 0 && dbru_plan[p][0].at <= next_edge) begin
        if (dbru_plan[p][0].exact && dbru_plan[p][0].at != next_edge) fail($sformatf("a planned report found DBRu port %0d busy", p));
        dbru_due[p] = dbru_plan[p][0].exact ? next_edge : -1;
        dbru_data[p] = dbru_plan[p].pop_front().data;
        dbru_busy[p] = 1;
      end else if (report_on && report_pool[p].size() > 0 && rng.chance(report_percent)) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          int t;
          t = report_pool[p][rng.range(0, report_pool[p].size() - 1)];
          if (lanes_used[t % model.lanes] || !report_safe(t, next_edge)) continue;
          dbru_data[p] = make_report(t);
          dbru_busy[p] = 1;
          lanes_used[t % model.lanes] = 1'b1;
          break;
        end
        if (!dbru_busy[p] && rng.chance(report_odd_percent)) begin
          dbru_data[p] = report_word(14'(TCONTS + rng.range(0, 16383 - TCONTS) + int'(model.alloc_base)), rng.range(0, 4000), rng.range(0, 3));
          dbru_busy[p] = 1;
        end
      end
      if (!dbru_busy[p]) dbru_data[p] = {rng.next(), rng.next()};
      dbru_valid[p] = dbru_busy[p];
    end
  endfunction

  function automatic int tcont_from_report(logic [39:0] word);
    return (int'(word[39:26]) - int'(model.alloc_base)) & 16'h3FFF;
  endfunction

  // Whether a report accepted from this edge on stays clear of its T-CONT's next read
  function automatic bit report_safe(int t, longint at);
    longint read_at;
    if (model.active) begin
      read_at = model.read_cycle(t);
      if (read_at >= at) return read_at - at >= report_margin;
    end
    if (fs_now >= 0 && fs_now + FIRST_READ + 2 * model.step_of(t, fs_now_index) - at < report_margin) return 0;
    if (fs_next < 0) return 1;
    read_at = fs_next + FIRST_READ + 2 * model.step_of(t, fs_index);
    return read_at - at >= report_margin;
  endfunction

  function automatic logic [39:0] make_report(int t);
    int words;
    int age;
    words = rng.chance(5) ? rng.range(0, 24'hFFFFFF) : rng.range(0, 3000);
    age = rng.chance(60) ? 0 : rng.range(1, 3);
    return report_word(14'(t + int'(model.alloc_base)), words, int'(model.last_n) - age);
  endfunction

  // Two hint records; close to a pass start only frames that the start leaves in the window
  function automatic logic [127:0] make_beat(longint at);
    logic [127:0] beat;
    int low;
    low = 2;
    if (model.any_pass && fs_next >= 0 && fs_next - at <= HINT_WINDOW + 8) low = int'(16'(fs_index - model.last_n)) + 2;
    for (int r = 0; r < 2; r++) begin
      int t;
      int kind;
      logic [13:0] alloc_id;
      logic [15:0] frame;
      t = hint_pool.size() > 0 ? hint_pool[rng.range(0, hint_pool.size() - 1)] : rng.range(0, TCONTS - 1);
      alloc_id = 14'(t + int'(model.alloc_base));
      frame = model.last_n + 16'(rng.range(low, 5));
      kind = rng.range(0, 99);
      if (kind < hint_odd_percent / 3 || (low > 5 && kind < 50)) begin
        beat[64*r+:64] = hint_record(alloc_id, frame, 0, rng.range(0, 1023));
        continue;
      end
      if (kind < 2 * hint_odd_percent / 3) alloc_id = 14'(TCONTS + rng.range(0, 16383 - TCONTS) + int'(model.alloc_base));
      else if (kind < hint_odd_percent || low > 5) frame = model.last_n + 16'(rng.chance(50) ? rng.range(0, 1) : rng.range(6, 65535));
      beat[64*r+:64] = hint_record(alloc_id, frame, rng.range(1, hint_max_bytes), rng.range(0, 1023));
    end
    return beat;
  endfunction

  // AHB-Lite master
  longint hcyc = 0;
  event hedge_event;
  ahb_xfer ahb_queue[$];
  ahb_xfer address_phase;
  ahb_xfer data_phase;
  bit h_ready_s = 1;
  bit h_resp_s = 0;
  logic [31:0] h_rdata_s = '0;
  bit fabric_pin_low = 1;
  bit fabric_hold = 1;
  longint fabric_fall_h = 0;
  longint fabric_rise_h = 64'h7FFF_FFFF_FFFF;
  int error_waits = 0;
  bit last_wait_error = 0;

  initial begin
    forever begin
      @(negedge ahb_hclk);
      h_ready_s = ahb_hreadyout;
      h_resp_s = ahb_hresp;
      h_rdata_s = ahb_hrdata;
      @(posedge ahb_hclk);
      hcyc++;
      ahb_edge();
      ->hedge_event;
      #(hclk_ns / 4.0);
      ahb_drive();
    end
  end

  function automatic void ahb_edge();
    // Idle response while the fabric reset acts
    if (hcyc >= fabric_fall_h + 4 && (fabric_pin_low || hcyc <= fabric_rise_h + 2) && judge) begin
      if (!h_ready_s || h_resp_s) fail($sformatf("AHB-Lite slave not idle during fabric reset (hreadyout %0d, hresp %0d)", h_ready_s, h_resp_s));
    end
    if (fabric_hold) begin
      if (address_phase != null) address_phase.aborted = 1;
      if (data_phase != null) data_phase.aborted = 1;
      address_phase = null;
      data_phase = null;
      if (!fabric_pin_low && hcyc >= fabric_rise_h + 3) fabric_hold = 0;
      return;
    end
    if (h_ready_s) begin
      if (data_phase != null) ahb_finish(data_phase);
      data_phase = address_phase;
      error_waits = 0;
      last_wait_error = 0;
      if (data_phase != null) begin
        data_phase.issued = cyc;
        data_phase.hissued = hcyc;
      end
      address_phase = null;
      if (ahb_queue.size() > 0) address_phase = ahb_queue.pop_front();
    end else if (data_phase != null) begin
      data_phase.waits++;
      if (h_resp_s) error_waits++;
      else if (last_wait_error) data_phase.early_error = 1;
      last_wait_error = h_resp_s;
    end
  endfunction

  function automatic void ahb_drive();
    if (fabric_hold || address_phase == null) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = 16'(rng.next());
      ahb_hwrite = rng.next() & 1;
    end else begin
      ahb_hsel = 1'b1;
      ahb_haddr = address_phase.address;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
      ahb_hburst = address_phase.burst;
      ahb_hprot = 4'(rng.next());
    end
    ahb_hwdata = (data_phase != null) ? data_phase.wdata : 32'(rng.next());
  endfunction

  function automatic void ahb_finish(ahb_xfer x);
    bit must_error;
    bit may_error;
    bit arriving;
    logic [31:0] expected;
    logic [31:0] care;
    x.rdata = h_rdata_s;
    x.error = h_resp_s;
    x.finished = cyc;
    x.hfinished = hcyc;
    x.done = 1;

    // Response shape
    if (!x.is_transfer()) begin
      if (x.waits != 0 || x.error) fail($sformatf("IDLE or BUSY transfer got %0d wait states, hresp %0d", x.waits, x.error));
      return;
    end
    if (x.error) begin
      if (x.waits < 1 || error_waits != 1 || !last_wait_error)
        fail($sformatf("%s: ERROR response not in two cycles (waits %0d, ERROR in %0d wait cycles)", x.describe(), x.waits, error_waits));
      if (!x.write && x.rdata != 0) fail($sformatf("%s: ERROR read returned %08h, not 0", x.describe(), x.rdata));
    end else if (error_waits != 0) fail($sformatf("%s: hresp high in a wait state of an OKAY response", x.describe()));

    // Expected outcome
    // The fabric side sees a core reset within three hclk edges of the pin, as the core does in three core edges
    arriving = core_access == 1 || (core_state != CORE_RUN && hcyc <= core_fall_h + 3);
    must_error = model.access_error(x.address, x.write, x.size) || (core_access == 0 && !arriving);
    may_error = must_error || arriving || core_access == 3;
    if (x.error && !may_error) fail($sformatf("%s: unexpected ERROR", x.describe()));
    if (!x.error && must_error)
      fail($sformatf("%s: OKAY where ERROR is required (core access state %0d, finished %0d hclk and %0d core cycles after the core reset pin fell)",
                     x.describe(), core_access, hcyc - core_fall_h, cyc - core_fall_cyc));
    if (x.error || arriving) return;
    if (model.is_table(x.address) && model.any_pass && model.start_cycle > x.issued && model.start_cycle <= x.finished)
      fail($sformatf("%s: a pass started while the table access was in flight, so its order is free", x.describe()));
    if (x.write && model.changes_pass_copy(x.address, x.wdata) && model.any_pass && model.start_cycle > x.issued && model.start_cycle <= x.finished)
      fail($sformatf("%s: a pass started while the control write was in flight, so the pass may copy either value", x.describe()));
    if (x.write) model.write(x.address, x.wdata, x.finished);
    else if (x.check) begin
      expected = model.read(x.address, care, x.issued, x.finished);
      if ((x.rdata & care) != (expected & care))
        fail($sformatf("%s: read %08h, expected %08h (mask %08h)", x.describe(), x.rdata, expected, care));
    end
  endfunction

  task automatic ahb_wait(ahb_xfer x);
    while (!x.done && !x.aborted) @(hedge_event);
  endtask

  function automatic ahb_xfer xfer(logic [15:0] address, bit write = 0, logic [31:0] data = '0);
    ahb_xfer x;
    x = new(address, write, data);
    return x;
  endfunction

  function automatic ahb_xfer ahb_post(logic [15:0] address, bit write = 0, logic [31:0] data = '0, bit check = 1);
    ahb_xfer x;
    x = new(address, write, data);
    x.check = check;
    ahb_queue.push_back(x);
    return x;
  endfunction

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    ahb_xfer x;
    x = ahb_post(address, 1, data);
    ahb_wait(x);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, input bit check = 1);
    ahb_xfer x;
    x = ahb_post(address, 0, '0, check);
    ahb_wait(x);
    data = x.rdata;
  endtask

  task automatic ahb_check(logic [15:0] address);
    logic [31:0] data;
    ahb_read(address, data, 1);
  endtask

  task automatic ahb_drain();
    ahb_xfer x;
    x = new(A_CTRL);
    x.check = 1;
    ahb_queue.push_back(x);
    ahb_wait(x);
  endtask

  // SLA programming, skipping halves that already hold the value
  logic [63:0] sla_shadow[TCONTS];

  task automatic post_sla(int t, logic [63:0] entry);
    ahb_xfer x;
    if (sla_shadow[t][31:0] != entry[31:0]) x = ahb_post(16'(16 * t), 1, entry[31:0]);
    if (sla_shadow[t][63:32] != entry[63:32]) x = ahb_post(16'(16 * t + 4), 1, entry[63:32]);
    sla_shadow[t] = entry;
  endtask

  task automatic set_budget(int lane, int port, int words);
    ahb_xfer x;
    x = ahb_post(16'(A_NA_BUDGET + 16 * lane + 4 * port), 1, words);
  endtask

  task automatic set_ctrl(bit enable, logic [3:0] ports = 4'hF, bit clear = 0);
    ahb_write(A_CTRL, {23'b0, clear, ports, 3'b0, enable});
  endtask

  // Resets, changed a quarter period after an edge, or after_ns after hclk edge at_h
  task automatic core_reset_pulse(int low_cycles = 10, longint at_h = -1, real after_ns = hclk_ns / 4.0);
    longint fall_h;
    if (at_h >= 0) begin
      while (hcyc < at_h) @(hedge_event);
      #(after_ns);
    end else begin
      @(edge_event);
      #(period_ns / 4.0);
    end
    core_rst_n = 1'b0;
    core_pin_low = 1;
    core_fall_cyc = cyc;
    core_rise_cyc = 64'h7FFF_FFFF_FFFF;
    core_state = CORE_RESET;
    core_access = 1;
    model.core_reset();
    for (int t = 0; t < TCONTS; t++) sla_shadow[t] = '0;
    fall_h = hcyc;
    core_fall_h = hcyc;
    wait_cycles(low_cycles);
    while (hcyc < fall_h + 5) @(hedge_event);
    @(edge_event);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    core_pin_low = 0;
    core_rise_cyc = cyc;
  endtask

  task automatic fabric_reset_pulse(int low_cycles = 6);
    @(hedge_event);
    #(hclk_ns / 4.0);
    ahb_hreset_n = 1'b0;
    fabric_pin_low = 1;
    fabric_hold = 1;
    fabric_fall_h = hcyc;
    fabric_rise_h = 64'h7FFF_FFFF_FFFF;
    repeat (low_cycles) @(hedge_event);
    #(hclk_ns / 4.0);
    ahb_hreset_n = 1'b1;
    fabric_pin_low = 0;
    fabric_rise_h = hcyc;
    while (fabric_hold) @(hedge_event);
  endtask

  // Poll STATUS until the memory clear has finished
  task automatic wait_core_ready();
    ahb_xfer x;
    longint limit;
    limit = core_rise_cyc + 256 + 200;
    forever begin
      x = ahb_post(A_STATUS, 0, '0, 0);
      ahb_wait(x);
      if (!x.error) begin
        if (!x.rdata[0]) fail("STATUS read completed OKAY with ready clear");
        break;
      end
      if (cyc > limit) fail($sformatf("core not ready %0d cycles after the core reset was released", cyc - core_rise_cyc));
    end
    check(x.finished >= core_rise_cyc + 256, "memory clear length",
          $sformatf("ready %0d cycles after the reset pin rose, before the 256-cycle clear", x.finished - core_rise_cyc));
    core_access = 2;
    core_state = CORE_RUN;
    model.cleared = 1;
    $display("progress: core ready %0d cycles after the core reset pin rose", x.finished - core_rise_cyc);
  endtask

  // Find the lane count from the NA_BUDGET registers that keep a written value
  task automatic find_lanes();
    ahb_xfer x;
    logic [31:0] data;
    int count;
    for (int l = 0; l < MAX_LANES; l++) x = ahb_post(16'(A_NA_BUDGET + 16 * l), 1, 32'h5A00 + l);
    count = 0;
    for (int l = 0; l < MAX_LANES; l++) begin
      ahb_read(16'(A_NA_BUDGET + 16 * l), data, 0);
      if (data != 0 && data != 32'h5A00 + l)
        fail($sformatf("NA_BUDGET[%0d][0] reads %08h after a write of %08h", l, data, 32'h5A00 + l));
      if (data != 0 && count != l)
        fail($sformatf("NA_BUDGET[%0d][0] keeps its value although lane %0d reads 0", l, count));
      if (data != 0) count++;
    end
    if (count != 2 && count != 4) fail($sformatf("NA_BUDGET registers show %0d lanes, and only 2 and 4 are supported", count));
    model.set_lanes(count);
    pass_length = model.pass_length();
    frame_period = pass_length + 512;

    // Restore the reset values
    for (int l = 0; l < MAX_LANES; l++) x = ahb_post(16'(A_NA_BUDGET + 16 * l), 1, 0);
    ahb_wait(x);
    $display("progress: %0d lanes of %0d rows, passes of %0d cycles, frames every %0d cycles", model.lanes, model.rows,
             pass_length, frame_period);
  endtask

  // Frame schedule
  task automatic frames(longint first_edge, logic [15:0] first_index, int count, int period = 0);
    fs_period = (period > 0) ? period : frame_period;
    fs_index = first_index;
    fs_left = count;
    fs_next = first_edge;
  endtask

  task automatic wait_frames_done();
    while (fs_next >= 0) @(edge_event);
  endtask

  // Wait until no pass is active and every expected structure has left
  task automatic drain(int limit = 4000);
    longint deadline;
    int left;
    deadline = cyc + limit;
    forever begin
      left = 0;
      for (int p = 0; p < PORTS; p++) left += model.pending(p);
      if (!model.active && left == 0 && cyc > model.end_cycle + 40) break;
      if (cyc > deadline) fail($sformatf("structures still expected after %0d cycles (%0d left, port 0..3: %0d %0d %0d %0d)", limit, left,
                                      model.pending(0), model.pending(1), model.pending(2), model.pending(3)));
      @(edge_event);
    end
  endtask

  // Quiet point: stimulus off, hints applied, counters compared
  task automatic quiesce();
    hint_on = 0;
    report_on = 0;
    while (cti_busy || dbru_busy != 0) @(edge_event);
    drain();
    wait_cycles(HINT_SETTLE);
    model.settle_all();
  endtask

  task automatic check_counters(string where);
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      if (!counter_mapped(i)) continue;
      ahb_read(16'(A_COUNTER + 4 * i), data, 0);
      if (data != 32'(model.counter[i])) fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(i), data, model.counter[i]));
    end
    $display("check counters %s: ok (hints applied %0d, late %0d, frame drops %0d, ID drops %0d, reports %0d, report ID drops %0d, passes %0d, ignored %0d, cuts %0d, framer drops %0d %0d %0d %0d)",
             where, model.counter[C_HINTS_APPLIED], model.counter[C_HINT_LATE], model.counter[C_HINT_FRAME_DROPS],
             model.counter[C_HINT_ID_DROPS], model.counter[C_REPORTS_WRITTEN], model.counter[C_REPORT_ID_DROPS],
             model.counter[C_PASSES_STARTED], model.counter[C_FRAME_STARTS_IGNORED], model.counter[C_CAPACITY_CUTS],
             model.counter[C_FRAMER_DROPS], model.counter[C_FRAMER_DROPS + 1], model.counter[C_FRAMER_DROPS + 2],
             model.counter[C_FRAMER_DROPS + 3]);
    checks_passed++;
  endtask

  // Table entries against the model at a quiet point
  task automatic check_entries(int count, string where);
    ahb_xfer x;
    int t;
    for (int i = 0; i < count; i++) begin
      t = rng.range(0, TCONTS - 1);
      x = ahb_post(16'(16 * t));
      x = ahb_post(16'(16 * t + 4));
      x = ahb_post(16'(16 * t + 8));
      x = ahb_post(16'(16 * t + 12));
      x = ahb_post(16'(A_CTX + 8 * t));
      x = ahb_post(16'(A_CTX + 8 * t + 4));
    end
    ahb_wait(x);
    $display("check table entries %s: ok (%0d T-CONTs, SLA, prediction slots and context)", where, count);
    checks_passed++;
  endtask

  task automatic read_pass_cycles(output int value);
    logic [31:0] data;
    ahb_read(A_PASS_CYCLES, data, 0);
    value = data[15:0];
  endtask

  // Port maps
  function automatic void pools_block();
    for (int p = 0; p < PORTS; p++) begin
      report_pool[p].delete();
      for (int t = 256 * p; t < 256 * (p + 1); t++) report_pool[p].push_back(t);
    end
  endfunction

  function automatic void pools_modulo();
    for (int p = 0; p < PORTS; p++) begin
      report_pool[p].delete();
      for (int t = p; t < TCONTS; t += 4) report_pool[p].push_back(t);
    end
  endfunction

  function automatic void clear_grants();
    for (int t = 0; t < TCONTS; t++) begin
      grant_words[t] = 0;
      grant_count[t] = 0;
      last_grant[t] = 0;
      last_grant_pass[t] = -1;
    end
  endfunction

  `include "dba_engine_cases.svh"

  // Run
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    for (int t = 0; t < TCONTS; t++) sla_shadow[t] = '0;
    clear_grants();
    $display("progress: test %s, seed %0d, core period %0.3f ns", test, seed, period_ns);

    // Both resets from time 0
    repeat (12) @(posedge ahb_hclk);
    judge = 1;
    #(hclk_ns / 4.0);
    core_rst_n = 1'b1;
    ahb_hreset_n = 1'b1;
    core_pin_low = 0;
    fabric_pin_low = 0;
    core_rise_cyc = cyc;
    fabric_rise_h = hcyc;
    wait_core_ready();
    find_lanes();

    case (test)
      "workload": test_workload();
      "lead": test_lead();
      "maps": test_maps();
      "backlog": test_backlog();
      "hints": test_hints();
      "capacity": test_capacity();
      "framer": test_framer();
      "resets": test_resets();
      "ahb": test_ahb();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("progress: %0d checks passed, %0d passes, %0d hint beats, %0d reports, structures %0d %0d %0d %0d", checks_passed,
             passes_seen, hint_beats, reports_taken, structures_taken[0], structures_taken[1], structures_taken[2], structures_taken[3]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
