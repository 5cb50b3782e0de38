// Reconciliation lane

module recon_lane
  import dba_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4,
  localparam int LANE_BITS = (LANES == 2) ? 1 : 2,
  localparam int ROW_BITS = TCONT_BITS - LANE_BITS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Pass control
  input  logic pass_hold,
  input  logic pass_start,
  input  logic [15:0] pass_frame,
  input  logic [2:0] pass_distance,
  input  logic step_valid,
  input  logic [ROW_BITS-1:0] step_index,
  input  logic step_last,
  input  logic [PORTS-1:0] pass_port_enable,
  input  logic [PORTS-1:0][WORD_BITS-1:0] pass_budget,

  // Grant towards the crossbar
  output grant_t grant,

  // Hints
  input  logic hint_valid,
  input  hint_t hint,
  output logic hint_credit,
  output logic hint_late,
  output logic hint_applied,

  // Reports
  input  logic report_valid,
  input  report_t report,
  output logic report_credit,
  output logic report_written,

  // Table access
  input  logic table_valid,
  input  table_req_t table_req,
  output logic table_done,
  output logic [31:0] table_rdata,

  output logic lane_ready
);

  localparam int ROWS = TCONTS / LANES;
  localparam int BANKS = (LANES == 2) ? 2 : 1;
  localparam int FILES = 2 * BANKS;
  localparam int FILE_BITS = (LANES == 2) ? 2 : 1;
  localparam logic [ROW_BITS-1:0] LANE_OFFSET = ROW_BITS'(LANE * (ROWS / LANES));

  // Step state carried down the pipeline after the merge
  typedef struct packed {
    logic last;
    logic [ROW_BITS-1:0] row;
    logic seen;
    logic stale;
    logic [13:0] credit;
    logic [15:0] history;
    logic [1:0] port;
    logic dbru;
    logic ploam;
    logic [1:0] profile;
  } carry_t;

  function automatic logic [FILE_BITS-1:0] file_of(input logic [ROW_BITS-1:0] row);
    if (BANKS == 2) begin
      return FILE_BITS'({row[ROW_BITS-1], row[0]});
    end
    return FILE_BITS'(row[0]);
  endfunction

  function automatic logic bank_of(input logic [ROW_BITS-1:0] row);
    if (BANKS == 2) begin
      return row[ROW_BITS-1];
    end
    return 1'b0;
  endfunction

  // Port registers
  logic pass_hold_q;
  logic pass_start_q;
  logic [15:0] pass_frame_q;
  logic [2:0] pass_distance_q;
  logic step_valid_q;
  logic [ROW_BITS-1:0] step_index_q;
  logic step_last_q;
  logic [PORTS-1:0] pass_port_enable_q;
  logic [PORTS-1:0][WORD_BITS-1:0] pass_budget_q;
  logic hint_valid_q;
  hint_t hint_q;
  logic report_valid_q;
  report_t report_q;
  logic table_valid_q;
  table_req_t table_req_q;

  // Memory clear
  logic clearing;
  logic [7:0] clear_count;

  // Macro inputs
  logic [ROW_BITS-1:0] mem_addr;
  logic [BANKS-1:0] sla_ce;
  logic sla_we;
  logic [127:0] sla_row;
  logic [FILES-1:0] ctx_ren;
  logic [FILES-1:0] file_wen;
  logic [FILES-1:0] file_write_high;
  logic [FILES-1:0] file_write_tag;
  logic [FILES-1:0] file_write_low;
  logic [6:0] file_waddr [FILES];
  logic [45:0] pass_write_data;
  logic [127:0] sla_rdata [BANKS];
  logic [63:0] ctx_rdata [FILES];
  logic [63:0] file_wdata [FILES];
  logic [63:0] file_wmask [FILES];

  // Read, access and capture stages
  logic [ROW_BITS-1:0] row_base;
  logic [ROW_BITS-1:0] read_row;
  logic read_valid;
  logic read_last;
  logic access_valid;
  logic access_last;
  logic [ROW_BITS-1:0] access_row;
  logic capture_valid;
  logic capture_last;
  logic [ROW_BITS-1:0] capture_row;
  logic [63:0] ctx_word;
  logic [15:0] capture_pred;
  logic [127:0] sla_read;
  logic [63:0] ctx_read;
  logic [1:0] pred_slot;
  logic [15:0] pred_select;
  logic [3:0] slot_clear;
  logic [127:0] keep_mask;
  logic [127:0] modified_row;

  // Reports caught between the read and the merge
  logic caught_valid;
  logic [15:0] caught_occupancy;
  logic [1:0] caught_tag;

  // Report write in flight
  logic report_write_valid;
  logic [ROW_BITS-1:0] report_write_row;
  logic [15:0] report_write_occupancy;
  logic [1:0] report_write_tag;
  logic read_hit;
  logic access_hit;
  logic capture_hit;
  logic merge_hit;
  logic demand_hit;
  logic share_hit;
  logic limit_hit;

  // Merge stage
  logic [15:0] merged_occupancy;
  logic [1:0] merged_tag;
  logic served;
  logic [1:0] frame_gap;
  logic keep_history;
  logic shift_history;
  logic [15:0] history_last;
  logic [15:0] history_prev;
  logic [16:0] history_sum;
  logic [16:0] flight;
  logic [14:0] credit_sum;
  logic [13:0] credit_cap;
  logic [13:0] credit_next;
  logic [16:0] fixed_assured;
  logic merge_valid;
  carry_t merge_carry;
  logic [15:0] merge_occupancy;
  logic [16:0] merge_flight;
  logic [15:0] merge_fixed;
  logic [16:0] merge_fixed_assured;
  logic [15:0] merge_pred;

  // Demand stage
  logic [18:0] reported_difference;
  logic demand_valid;
  carry_t demand_carry;
  logic [17:0] demand_reported;
  logic [15:0] demand_pred;
  logic [15:0] demand_floor;
  logic [17:0] demand_pred_excess;
  logic [16:0] demand_fixed_assured;

  // Share stage
  logic [18:0] reported_excess;
  logic [18:0] excess;
  logic [16:0] demand_top;
  logic share_valid;
  carry_t share_carry;
  logic [17:0] share_rest;
  logic [16:0] share_base;

  // Limit stage
  logic [PORTS-1:0][WORD_BITS-1:0] budget;
  logic [15:0] credit_words;
  logic [15:0] budget_now;
  logic [15:0] non_assured;
  logic limit_valid;
  carry_t limit_carry;
  logic [15:0] limit_na;
  logic [16:0] limit_base;

  // Grant and write-back
  logic [17:0] grant_sum;
  logic poll;
  logic [15:0] grant_size;
  logic grant_live;
  logic [14:0] credit_borrow;
  logic [13:0] credit_left;
  logic pass_write;
  logic [FILE_BITS-1:0] pass_file;
  logic pass_age;
  logic [1:0] aged_tag;

  // Reports
  logic report_fifo_empty;
  report_t report_fifo_head;
  logic report_head_valid;
  report_t report_head;
  logic [FILE_BITS-1:0] report_file;
  logic report_go;

  // Hints and table accesses
  logic hint_fifo_empty;
  hint_t hint_head;
  logic table_pending;
  table_req_t table_hold;
  logic op_read;
  logic op_capture;
  logic op_modify;
  logic op_table;
  logic op_issue;
  logic op_write;
  logic issue_context;
  logic op_context;
  logic [ROW_BITS-1:0] op_row;
  logic hint_ok;
  logic [15:0] hint_distance;
  logic [1:0] hint_slot;
  logic [15:0] hint_words;
  logic [16:0] hint_sum;
  logic table_sla_write;

  // Gated clocks
  logic row_base_clk;
  logic clear_clk;
  logic address_clk;
  logic caught_clk;
  logic capture_clk;
  logic sla_clk;
  logic merge_clk;
  logic demand_clk;
  logic share_clk;
  logic limit_clk;
  logic pass_write_clk;
  logic report_write_clk;
  logic table_clk;
  logic hint_clk;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_hold_q <= 1'b0;
      pass_start_q <= 1'b0;
      step_valid_q <= 1'b0;
      hint_valid_q <= 1'b0;
      report_valid_q <= 1'b0;
      table_valid_q <= 1'b0;
    end else begin
      pass_hold_q <= pass_hold;
      pass_start_q <= pass_start;
      step_valid_q <= step_valid;
      hint_valid_q <= hint_valid;
      report_valid_q <= report_valid;
      table_valid_q <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_frame_q <= pass_frame;
    pass_distance_q <= pass_distance;
    step_index_q <= step_index;
    step_last_q <= step_last;
    pass_port_enable_q <= pass_port_enable;
    pass_budget_q <= pass_budget;
    hint_q <= hint;
    report_q <= report;
    table_req_q <= table_req;
  end

  // Clear every row after reset
  clock_gate u_clear_gate (
    .clk(clk),
    .enable(clearing | rst),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_count <= '0;
    end else begin
      clear_count <= clear_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      lane_ready <= 1'b0;
    end else begin
      clearing <= clearing & (clear_count != 8'hFF);
      lane_ready <= ~clearing;
    end
  end

  // Row of step zero for this pass
  clock_gate u_row_base_gate (
    .clk(clk),
    .enable(pass_start_q | rst),
    .test_enable(scan_en),
    .gated_clk(row_base_clk)
  );

  always_ff @(posedge row_base_clk) begin
    row_base <= pass_frame_q[ROW_BITS-1:0] + LANE_OFFSET;
  end

  assign read_row = step_index_q + row_base;

  // Pick the next hint or table access
  assign op_issue = ~(op_read | op_capture | op_modify) & ~pass_hold_q & ~clearing & (table_pending | ~hint_fifo_empty);
  assign issue_context = table_pending & table_hold.ctx;
  assign op_row = table_pending ? table_hold.row[ROW_BITS-1:0] : hint_head.row[ROW_BITS-1:0];
  assign op_context = op_table & table_hold.ctx;
  assign table_sla_write = table_hold.write & ~table_hold.ctx & ~table_hold.word[1];
  assign op_write = op_table ? table_sla_write : hint_ok;

  assign hint_distance = hint_head.frame - pass_frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_read <= 1'b0;
      op_capture <= 1'b0;
      op_modify <= 1'b0;
      op_table <= 1'b0;
      hint_ok <= 1'b0;
    end else begin
      op_read <= op_issue;
      op_capture <= op_read;
      op_modify <= op_capture;
      if (op_issue) begin
        op_table <= table_pending;
        hint_ok <= (hint_distance[15:3] == '0) & (hint_distance[2:0] >= 3'd2) & (hint_distance[2:0] <= 3'd5);
      end
    end
  end

  // Keep the slot and words of the hint off the queue's read path
  clock_gate u_hint_gate (
    .clk(clk),
    .enable(op_issue | rst),
    .test_enable(scan_en),
    .gated_clk(hint_clk)
  );

  always_ff @(posedge hint_clk) begin
    hint_slot <= hint_head.frame[1:0];
    hint_words <= hint_head.words;
  end

  // Address the macros
  clock_gate u_address_gate (
    .clk(clk),
    .enable(clearing | step_valid_q | capture_valid | op_issue | rst),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (clearing) begin
      mem_addr <= ROW_BITS'(clear_count);
    end else if (step_valid_q) begin
      mem_addr <= read_row;
    end else if (capture_valid) begin
      mem_addr <= capture_row;
    end else begin
      mem_addr <= op_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sla_ce <= '0;
      sla_we <= 1'b0;
      ctx_ren <= '0;
      read_valid <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        sla_ce[b] <= clearing
                   | (step_valid_q & (bank_of(read_row) == 1'(b)))
                   | (capture_valid & (bank_of(capture_row) == 1'(b)))
                   | (op_issue & ~issue_context & (bank_of(op_row) == 1'(b)))
                   | (op_modify & op_write & (bank_of(mem_addr) == 1'(b)));
      end
      for (int f = 0; f < FILES; f++) begin
        ctx_ren[f] <= (step_valid_q & (file_of(read_row) == FILE_BITS'(f)))
                    | (op_issue & issue_context & (file_of(op_row) == FILE_BITS'(f)));
      end
      sla_we <= clearing | capture_valid | op_modify;
      read_valid <= step_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= step_last_q;
  end

  // SLA and prediction rows
  sram_sp_256x128 u_sla (
    .clk(clk),
    .ce(sla_ce[0]),
    .we(sla_we),
    .addr(mem_addr[7:0]),
    .wdata(sla_row),
    .rdata(sla_rdata[0])
  );

  // Context rows, even and odd
  rf_1r1w_128x64 u_ctx_even (
    .clk(clk),
    .ren(ctx_ren[0]),
    .raddr(mem_addr[7:1]),
    .rdata(ctx_rdata[0]),
    .wen(file_wen[0]),
    .waddr(file_waddr[0]),
    .wdata(file_wdata[0]),
    .wmask(file_wmask[0])
  );

  rf_1r1w_128x64 u_ctx_odd (
    .clk(clk),
    .ren(ctx_ren[1]),
    .raddr(mem_addr[7:1]),
    .rdata(ctx_rdata[1]),
    .wen(file_wen[1]),
    .waddr(file_waddr[1]),
    .wdata(file_wdata[1]),
    .wmask(file_wmask[1])
  );

  // Upper half of the rows in a two-lane build
  if (BANKS == 2) begin : gen_high
    sram_sp_256x128 u_sla_high (
      .clk(clk),
      .ce(sla_ce[1]),
      .we(sla_we),
      .addr(mem_addr[7:0]),
      .wdata(sla_row),
      .rdata(sla_rdata[1])
    );

    rf_1r1w_128x64 u_ctx_even_high (
      .clk(clk),
      .ren(ctx_ren[2]),
      .raddr(mem_addr[7:1]),
      .rdata(ctx_rdata[2]),
      .wen(file_wen[2]),
      .waddr(file_waddr[2]),
      .wdata(file_wdata[2]),
      .wmask(file_wmask[2])
    );

    rf_1r1w_128x64 u_ctx_odd_high (
      .clk(clk),
      .ren(ctx_ren[3]),
      .raddr(mem_addr[7:1]),
      .rdata(ctx_rdata[3]),
      .wen(file_wen[3]),
      .waddr(file_waddr[3]),
      .wdata(file_wdata[3]),
      .wmask(file_wmask[3])
    );
  end

  // Track the row under access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_row <= mem_addr;
    access_last <= read_last;
    capture_row <= access_row;
    capture_last <= access_last;
  end

  // Select the macro outputs
  assign sla_read = sla_rdata[bank_of(access_row)];
  assign ctx_read = ctx_rdata[file_of(access_row)];

  // Prediction slot of the mapped frame and the slots to clear
  assign pred_slot = pass_frame_q[1:0] + 2'd1;
  assign pred_select = (pass_distance_q <= 3'd4) ? sla_read[64 + 16 * pred_slot +: 16] : 16'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_clear[s] = (pass_distance_q >= 3'd4) | ({1'b0, pred_slot - 2'(s)} < pass_distance_q);
    end
    keep_mask = {{16{~slot_clear[3]}}, {16{~slot_clear[2]}}, {16{~slot_clear[1]}}, {16{~slot_clear[0]}}, {64{1'b1}}};
  end

  // Register the macro outputs
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(access_valid | (op_capture & op_context) | rst),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    ctx_word <= ctx_read;
    capture_pred <= pred_select;
  end

  // Reset the SLA row to zero, because it is also the SRAM write data of the memory clear
  clock_gate u_sla_gate (
    .clk(clk),
    .enable(access_valid | (op_capture & ~op_context) | (op_modify & op_write) | rst),
    .test_enable(scan_en),
    .gated_clk(sla_clk)
  );

  always_ff @(posedge sla_clk) begin
    if (rst) begin
      sla_row <= '0;
    end else if (access_valid) begin
      sla_row <= sla_read & keep_mask;
    end else if (op_capture) begin
      sla_row <= sla_read;
    end else begin
      sla_row <= modified_row;
    end
  end

  // Modify the row for a hint or an SLA write
  assign hint_sum = {1'b0, sla_row[64 + 16 * hint_slot +: 16]} + {1'b0, hint_words};

  // Decode the word and the slot so that every select below is constant. Yosys writes a
  // variable part-select on the left as a select at a negative offset, which Verilator misreads.
  always_comb begin
    modified_row = sla_row;
    for (int w = 0; w < 2; w++) begin
      if (op_table & (table_hold.word[0] == 1'(w))) begin
        modified_row[32 * w +: 32] = table_hold.wdata;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (~op_table & (hint_slot == 2'(s))) begin
        modified_row[64 + 16 * s +: 16] = hint_sum[16] ? 16'hFFFF : hint_sum[15:0];
      end
    end
  end

  // Compare each row in flight with the report being written
  assign read_hit = report_write_valid & (report_write_row == mem_addr);
  assign access_hit = report_write_valid & (report_write_row == access_row);
  assign capture_hit = report_write_valid & (report_write_row == capture_row);
  assign merge_hit = report_write_valid & (report_write_row == merge_carry.row);
  assign demand_hit = report_write_valid & (report_write_row == demand_carry.row);
  assign share_hit = report_write_valid & (report_write_row == share_carry.row);
  assign limit_hit = report_write_valid & (report_write_row == limit_carry.row);

  // Catch reports written at the read edge and the next
  clock_gate u_caught_gate (
    .clk(clk),
    .enable((read_valid & read_hit) | (access_valid & access_hit) | rst),
    .test_enable(scan_en),
    .gated_clk(caught_clk)
  );

  always_ff @(posedge caught_clk) begin
    caught_occupancy <= report_write_occupancy;
    caught_tag <= report_write_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      caught_valid <= 1'b0;
    end else if (read_valid) begin
      caught_valid <= read_hit;
    end else if (access_valid & access_hit) begin
      caught_valid <= 1'b1;
    end
  end

  // Merge the newest report
  always_comb begin
    merged_occupancy = ctx_word[15:0];
    merged_tag = ctx_word[17:16];
    if (caught_valid) begin
      merged_occupancy = caught_occupancy;
      merged_tag = caught_tag;
    end
    if (capture_hit) begin
      merged_occupancy = report_write_occupancy;
      merged_tag = report_write_tag;
    end
  end

  assign served = sla_row[58] & pass_port_enable_q[sla_row[57:56]];

  // Shift the history and sum the grants in flight
  assign frame_gap = pass_frame_q[1:0] - merged_tag;
  assign keep_history = (pass_distance_q <= 3'd1);
  assign shift_history = (pass_distance_q == 3'd2);
  assign history_last = keep_history ? ctx_word[47:32] : 16'd0;
  assign history_prev = keep_history ? ctx_word[63:48] : (shift_history ? ctx_word[47:32] : 16'd0);
  assign history_sum = {1'b0, history_last} + {1'b0, history_prev};
  assign flight = frame_gap[1] ? history_sum : (frame_gap[0] ? {1'b0, history_last} : 17'd0);

  // Accumulate the credit
  assign credit_sum = {1'b0, ctx_word[31:18]} + {1'b0, sla_row[43:32], 2'b00};
  assign credit_cap = {sla_row[55:44], 2'b00};
  assign credit_next = ~served ? ctx_word[31:18] : ((credit_sum > {1'b0, credit_cap}) ? credit_cap : credit_sum[13:0]);

  assign fixed_assured = {1'b0, sla_row[15:0]} + {1'b0, sla_row[31:16]};

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(capture_valid | rst),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  // Zero the shares and demand of an unserved T-CONT to give it a zero grant
  always_ff @(posedge merge_clk) begin
    merge_carry.last <= capture_last;
    merge_carry.row <= capture_row;
    merge_carry.seen <= 1'b0;
    merge_carry.stale <= frame_gap[1];
    merge_carry.credit <= credit_next;
    merge_carry.history <= history_last;
    merge_carry.port <= sla_row[57:56];
    merge_carry.dbru <= served & sla_row[59];
    merge_carry.ploam <= sla_row[60];
    merge_carry.profile <= sla_row[62:61];
    merge_occupancy <= served ? merged_occupancy : 16'd0;
    merge_flight <= flight;
    merge_fixed <= served ? sla_row[15:0] : 16'd0;
    merge_fixed_assured <= served ? fixed_assured : 17'd0;
    merge_pred <= served ? capture_pred : 16'd0;
  end

  // Compute the reported demand
  assign reported_difference = {1'b0, merge_occupancy, 2'b00} - {2'b00, merge_flight};

  clock_gate u_demand_gate (
    .clk(clk),
    .enable(merge_valid | rst),
    .test_enable(scan_en),
    .gated_clk(demand_clk)
  );

  always_ff @(posedge demand_clk) begin
    demand_carry <= merge_carry;
    demand_carry.seen <= merge_carry.seen | merge_hit;
    demand_reported <= reported_difference[18] ? 18'd0 : reported_difference[17:0];
    demand_pred <= merge_pred;
    demand_floor <= (merge_fixed > merge_pred) ? merge_fixed : merge_pred;
    demand_pred_excess <= {2'b00, merge_pred} - {1'b0, merge_fixed_assured};
    demand_fixed_assured <= merge_fixed_assured;
  end

  // Split the demand into fixed and assured base and the rest
  assign reported_excess = {1'b0, demand_reported} - {2'b00, demand_fixed_assured};
  assign excess = (demand_reported >= {2'b00, demand_pred}) ? reported_excess : {demand_pred_excess[17], demand_pred_excess};
  assign demand_top = (demand_reported >= {2'b00, demand_floor}) ? demand_reported[16:0] : {1'b0, demand_floor};

  clock_gate u_share_gate (
    .clk(clk),
    .enable(demand_valid | rst),
    .test_enable(scan_en),
    .gated_clk(share_clk)
  );

  always_ff @(posedge share_clk) begin
    share_carry <= demand_carry;
    share_carry.seen <= demand_carry.seen | demand_hit;
    share_rest <= excess[18] ? 18'd0 : excess[17:0];
    share_base <= excess[18] ? demand_top : demand_fixed_assured;
  end

  // Limit the rest by credit and by the port budget
  assign credit_words = {share_carry.credit, 2'b00};
  assign budget_now = budget[share_carry.port];

  always_comb begin
    if ((share_rest <= {2'b00, credit_words}) & (share_rest <= {2'b00, budget_now})) begin
      non_assured = share_rest[15:0];
    end else if (credit_words <= budget_now) begin
      non_assured = credit_words;
    end else begin
      non_assured = budget_now;
    end
  end

  clock_gate u_limit_gate (
    .clk(clk),
    .enable(share_valid | rst),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_carry <= share_carry;
    limit_carry.seen <= share_carry.seen | share_hit;
    limit_na <= non_assured;
    limit_base <= share_base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      demand_valid <= 1'b0;
      share_valid <= 1'b0;
      limit_valid <= 1'b0;
    end else begin
      merge_valid <= capture_valid;
      demand_valid <= merge_valid;
      share_valid <= demand_valid;
      limit_valid <= share_valid;
    end
  end

  // Take the non-assured part out of the port budget before the next step's limit stage. Each port
  // has its own subtractor, so the port select drives only the clock-gate enables.
  for (genvar p = 0; p < PORTS; p++) begin : gen_budget
    logic budget_clk;
    logic [WORD_BITS-1:0] remaining;
    logic [WORD_BITS-1:0] budget_left;

    assign budget_left = remaining - limit_na;

    clock_gate u_gate (
      .clk(clk),
      .enable(pass_start_q | (limit_valid & (limit_carry.port == 2'(p))) | rst),
      .test_enable(scan_en),
      .gated_clk(budget_clk)
    );

    always_ff @(posedge budget_clk) begin
      remaining <= pass_start_q ? pass_budget_q[p] : budget_left;
    end

    assign budget[p] = remaining;
  end

  // Saturate the grant and add the one-word poll
  assign grant_sum = {1'b0, limit_base} + {2'b00, limit_na};
  assign poll = limit_carry.dbru & (limit_base == '0) & (limit_na == '0);
  assign grant_size = (grant_sum[17:16] != 2'b00) ? 16'hFFFF : (grant_sum[15:0] | {15'd0, poll});
  assign grant_live = (limit_base != '0) | (limit_na != '0) | limit_carry.dbru;

  // Subtract ceil(na / 4) with one adder. The extra low bit carries in when na is a multiple of four.
  assign credit_borrow = {limit_carry.credit, 1'b1} + {~limit_na[15:2], ~|limit_na[1:0]};
  assign credit_left = credit_borrow[14:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant.valid <= 1'b0;
      grant.last <= 1'b0;
      grant.live <= 1'b0;
    end else begin
      grant.valid <= limit_valid;
      grant.last <= limit_valid & limit_carry.last;
      grant.live <= limit_valid & grant_live;
    end
  end

  always_ff @(posedge clk) begin
    grant.tcont <= {limit_carry.row, LANE_BITS'(LANE)};
    grant.port <= limit_carry.port;
    grant.size <= grant_size;
    grant.dbru <= limit_carry.dbru;
    grant.ploam <= limit_carry.ploam;
    grant.profile <= limit_carry.profile;
  end

  // Write back the context, never the occupancy
  assign pass_write = limit_valid;
  assign pass_file = file_of(limit_carry.row);
  assign aged_tag = pass_frame_q[1:0] - 2'd1;
  assign pass_age = limit_carry.stale & ~(limit_carry.seen | limit_hit);

  clock_gate u_pass_write_gate (
    .clk(clk),
    .enable(pass_write | rst),
    .test_enable(scan_en),
    .gated_clk(pass_write_clk)
  );

  always_ff @(posedge pass_write_clk) begin
    if (rst) begin
      pass_write_data <= '0;
    end else begin
      pass_write_data <= {limit_carry.history, grant_size, credit_left};
    end
  end

  // Queue the reports, bypassing the queue when it is empty
  fifo_sync #(
    .WIDTH($bits(report_t))
  ) u_report_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(report_valid_q & ~(report_go & report_fifo_empty)),
    .push_data(report_q),
    .pop(report_go & ~report_fifo_empty),
    .head(report_fifo_head),
    .empty(report_fifo_empty)
  );

  assign report_head_valid = ~report_fifo_empty | report_valid_q;
  assign report_head = report_fifo_empty ? report_q : report_fifo_head;
  assign report_file = file_of(report_head.row[ROW_BITS-1:0]);

  // A report waits only while the pass writes the same file
  assign report_go = report_head_valid & ~clearing & ~(pass_write & (pass_file == report_file));

  clock_gate u_report_write_gate (
    .clk(clk),
    .enable(report_go | rst),
    .test_enable(scan_en),
    .gated_clk(report_write_clk)
  );

  always_ff @(posedge report_write_clk) begin
    if (rst) begin
      report_write_row <= '0;
      report_write_occupancy <= '0;
      report_write_tag <= '0;
    end else begin
      report_write_row <= report_head.row[ROW_BITS-1:0];
      report_write_occupancy <= report_head.occupancy;
      report_write_tag <= report_head.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_write_valid <= 1'b0;
    end else begin
      report_write_valid <= report_go;
    end
  end

  assign report_written = report_write_valid;
  assign report_credit = report_write_valid;

  // Drive the write ports of the context files
  for (genvar f = 0; f < FILES; f++) begin : gen_file
    logic clear_select;
    logic pass_select;
    logic report_select;
    logic file_clk;
    logic [6:0] waddr;
    logic [1:0] tag;

    assign clear_select = clearing & (clear_count[0] == 1'(f % 2));
    assign pass_select = pass_write & (pass_file == FILE_BITS'(f));
    assign report_select = report_go & (report_file == FILE_BITS'(f));

    always_ff @(posedge clk) begin
      if (rst) begin
        file_wen[f] <= 1'b0;
        file_write_high[f] <= 1'b0;
        file_write_tag[f] <= 1'b0;
        file_write_low[f] <= 1'b0;
      end else begin
        file_wen[f] <= clear_select | pass_select | report_select;
        file_write_high[f] <= clear_select | pass_select;
        file_write_tag[f] <= clear_select | (pass_select & pass_age) | report_select;
        file_write_low[f] <= clear_select | report_select;
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(clear_select | pass_select | report_select | rst),
      .test_enable(scan_en),
      .gated_clk(file_clk)
    );

    always_ff @(posedge file_clk) begin
      if (clear_select) begin
        waddr <= clear_count[7:1];
        tag <= 2'd0;
      end else if (pass_select) begin
        waddr <= limit_carry.row[7:1];
        tag <= aged_tag;
      end else begin
        waddr <= report_head.row[7:1];
        tag <= report_head.tag;
      end
    end

    assign file_waddr[f] = waddr;
    assign file_wdata[f] = {pass_write_data, tag, report_write_occupancy};
    assign file_wmask[f] = {{46{file_write_high[f]}}, {2{file_write_tag[f]}}, {16{file_write_low[f]}}};
  end

  // Queue the hints
  fifo_sync #(
    .WIDTH($bits(hint_t))
  ) u_hint_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(hint_valid_q),
    .push_data(hint_q),
    .pop(op_modify & ~op_table),
    .head(hint_head),
    .empty(hint_fifo_empty)
  );

  // Hold the table access until it has run
  clock_gate u_table_gate (
    .clk(clk),
    .enable(table_valid_q | rst),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_hold <= table_req_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
    end else if (table_valid_q) begin
      table_pending <= 1'b1;
    end else if (op_modify & op_table) begin
      table_pending <= 1'b0;
    end
  end

  // Finish the access
  always_ff @(posedge clk) begin
    if (rst) begin
      table_done <= 1'b0;
      hint_credit <= 1'b0;
      hint_late <= 1'b0;
      hint_applied <= 1'b0;
    end else begin
      table_done <= op_modify & op_table;
      hint_credit <= op_modify & ~op_table;
      hint_late <= op_modify & ~op_table & ~hint_ok;
      hint_applied <= op_modify & ~op_table & hint_ok;
    end
  end

  always_ff @(posedge clk) begin
    table_rdata <= table_hold.ctx ? ctx_word[32 * table_hold.word[0] +: 32] : sla_row[32 * table_hold.word +: 32];
  end

endmodule
