// Control registers, counters and the core side of the register crossing

module cfg_regs
  import dba_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = (LANES == 2) ? 1 : 2,
  localparam int CUT_BITS = $clog2(LANES + 1)
) (
  input  logic clk,
  input  logic rst,
  input  logic fabric_rst,
  input  logic scan_en,

  // Crossing from the fabric
  input  logic req,
  input  logic req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic ack,
  output logic [31:0] ack_rdata,
  output logic ack_error,
  output logic core_ready,

  // Configuration
  input  logic lanes_ready,
  output logic init_done,
  output logic enable,
  output logic [PORTS-1:0] port_enable,
  output logic [13:0] alloc_base,
  output logic [15:0] capacity,
  output logic [11:0] overhead,
  output logic [15:0] ready_wait,
  output logic [LANES-1:0][PORTS-1:0][WORD_BITS-1:0] na_budget,

  // Pass status
  input  logic pass_active,
  input  logic [15:0] last_frame,
  input  logic [15:0] pass_cycles,
  input  logic pass_started,
  input  logic frame_ignored,

  // Table access
  output logic [LANES-1:0] table_valid,
  output table_req_t table_req,
  input  logic [LANES-1:0] table_done,
  input  logic [LANES-1:0][31:0] table_rdata,

  // Events
  input  logic [1:0] hint_id_drops,
  input  logic [1:0] hint_frame_drops,
  input  logic [LANES-1:0] hint_late,
  input  logic [LANES-1:0] hint_applied,
  input  logic [2:0] report_id_drops,
  input  logic [LANES-1:0] report_written,
  input  logic [PORTS-1:0][CUT_BITS-1:0] cut_count,
  input  logic [PORTS-1:0][7:0] drop_count
);

  localparam int COUNTERS = 13;
  localparam int FRAMER_DROPS = 9;

  // Register the status and events at this end of the strip
  logic lanes_ready_q;
  logic pass_active_q;
  logic [15:0] last_frame_q;
  logic [15:0] pass_cycles_q;
  logic pass_started_q;
  logic frame_ignored_q;
  logic table_done_q;
  logic [31:0] table_rdata_q;
  logic [1:0] hint_id_drops_q;
  logic [1:0] hint_frame_drops_q;
  logic [LANES-1:0] hint_late_q;
  logic [LANES-1:0] hint_applied_q;
  logic [2:0] report_id_drops_q;
  logic [LANES-1:0] report_written_q;
  logic [PORTS-1:0][CUT_BITS-1:0] cut_count_q;
  logic [PORTS-1:0][7:0] drop_count_q;
  logic [31:0] table_rdata_any;

  always_comb begin
    table_rdata_any = '0;
    for (int l = 0; l < LANES; l++) begin
      if (table_done[l]) begin
        table_rdata_any = table_rdata_any | table_rdata[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_ready_q <= 1'b0;
      init_done <= 1'b0;
      pass_active_q <= 1'b0;
      pass_started_q <= 1'b0;
      frame_ignored_q <= 1'b0;
      table_done_q <= 1'b0;
      hint_id_drops_q <= '0;
      hint_frame_drops_q <= '0;
      hint_late_q <= '0;
      hint_applied_q <= '0;
      report_id_drops_q <= '0;
      report_written_q <= '0;
      cut_count_q <= '0;
      drop_count_q <= '0;
    end else begin
      lanes_ready_q <= lanes_ready;
      init_done <= lanes_ready_q;
      pass_active_q <= pass_active;
      pass_started_q <= pass_started;
      frame_ignored_q <= frame_ignored;
      table_done_q <= |table_done;
      hint_id_drops_q <= hint_id_drops;
      hint_frame_drops_q <= hint_frame_drops;
      hint_late_q <= hint_late;
      hint_applied_q <= hint_applied;
      report_id_drops_q <= report_id_drops;
      report_written_q <= report_written;
      cut_count_q <= cut_count;
      drop_count_q <= drop_count;
    end
  end

  always_ff @(posedge clk) begin
    last_frame_q <= last_frame;
    pass_cycles_q <= pass_cycles;
    table_rdata_q <= table_rdata_any;
  end

  assign core_ready = init_done;

  // Core side of the handshake
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_FREE,
    TABLE_WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic clear;
  logic req_sync;
  logic load;
  logic payload_clk;
  logic write;
  logic [15:0] addr;
  logic [31:0] wdata;
  logic table_access;
  logic table_busy;
  logic table_issue;
  logic register_write;

  assign clear = rst | fabric_rst;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // The payload is loaded only on the synchronized request
  assign load = req_sync & (state == IDLE) & ~ack;

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    write <= req_write;
    addr <= req_addr;
    wdata <= req_wdata;
  end

  assign table_access = (addr[15:14] == 2'b00) | (addr[15:13] == 3'b010);
  assign table_issue = ((state == EXECUTE) | (state == TABLE_FREE)) & table_access & init_done & ~table_busy;
  assign register_write = (state == EXECUTE) & write & ~table_access & init_done;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (table_access & init_done) begin
            state <= table_busy ? TABLE_FREE : TABLE_WAIT;
          end else begin
            state <= RESPOND;
            ack <= 1'b1;
          end
        end
        TABLE_FREE: begin
          if (table_issue) begin
            state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (table_done_q) begin
            state <= RESPOND;
            ack <= 1'b1;
          end
        end
        default: begin
          if (~req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // A table access outlives a fabric reset, so the next one waits for it
  always_ff @(posedge clk) begin
    if (rst) begin
      table_busy <= 1'b0;
    end else if (table_issue) begin
      table_busy <= 1'b1;
    end else if (table_done_q) begin
      table_busy <= 1'b0;
    end
  end

  // Table request towards the lane of the T-CONT
  logic [9:0] tcont;
  logic request_clk;

  assign tcont = (addr[15:14] == 2'b00) ? addr[13:4] : addr[12:3];

  clock_gate u_request_gate (
    .clk(clk),
    .enable(table_issue | rst),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    table_req.write <= write;
    table_req.ctx <= addr[15:14] != 2'b00;
    table_req.row <= 9'(tcont[9:LANE_BITS]);
    table_req.word <= (addr[15:14] == 2'b00) ? addr[3:2] : {1'b0, addr[2]};
    table_req.wdata <= wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        table_valid[l] <= table_issue & (tcont[LANE_BITS-1:0] == LANE_BITS'(l));
      end
    end
  end

  // Control registers
  logic control_write;
  logic clear_counters;
  logic control_clk;
  logic base_clk;
  logic capacity_clk;
  logic overhead_clk;
  logic wait_clk;

  assign control_write = register_write & (addr == 16'h6000);
  assign clear_counters = control_write & wdata[8];

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_write | rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      enable <= 1'b0;
      port_enable <= 4'hF;
    end else begin
      enable <= wdata[0];
      port_enable <= wdata[7:4];
    end
  end

  clock_gate u_base_gate (
    .clk(clk),
    .enable((register_write & (addr == 16'h6004)) | rst),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (rst) begin
      alloc_base <= '0;
    end else begin
      alloc_base <= wdata[13:0];
    end
  end

  clock_gate u_capacity_gate (
    .clk(clk),
    .enable((register_write & (addr == 16'h6008)) | rst),
    .test_enable(scan_en),
    .gated_clk(capacity_clk)
  );

  always_ff @(posedge capacity_clk) begin
    if (rst) begin
      capacity <= 16'd38880;
    end else begin
      capacity <= wdata[15:0];
    end
  end

  clock_gate u_overhead_gate (
    .clk(clk),
    .enable((register_write & (addr == 16'h600C)) | rst),
    .test_enable(scan_en),
    .gated_clk(overhead_clk)
  );

  always_ff @(posedge overhead_clk) begin
    if (rst) begin
      overhead <= '0;
    end else begin
      overhead <= wdata[11:0];
    end
  end

  clock_gate u_wait_gate (
    .clk(clk),
    .enable((register_write & (addr == 16'h6010)) | rst),
    .test_enable(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (rst) begin
      ready_wait <= 16'd1024;
    end else begin
      ready_wait <= wdata[15:0];
    end
  end

  // Non-assured budgets, lane l and port p at 0x6040 + 16 l + 4 p
  for (genvar l = 0; l < LANES; l++) begin : gen_budget_lane
    for (genvar p = 0; p < PORTS; p++) begin : gen_budget_port
      logic budget_clk;
      logic budget_write;
      logic [WORD_BITS-1:0] budget;

      assign budget_write = register_write & (addr[15:6] == 10'h181) & (addr[5:4] == 2'(l)) & (addr[3:2] == 2'(p));

      clock_gate u_budget_gate (
        .clk(clk),
        .enable(budget_write | rst),
        .test_enable(scan_en),
        .gated_clk(budget_clk)
      );

      always_ff @(posedge budget_clk) begin
        if (rst) begin
          budget <= '0;
        end else begin
          budget <= wdata[15:0];
        end
      end

      assign na_budget[l][p] = budget;
    end
  end

  // Event sums
  logic [COUNTERS-1:0][7:0] increment;
  logic [COUNTERS-1:0][7:0] event_sum;

  always_comb begin
    event_sum = '0;
    event_sum[0] = 8'(hint_id_drops_q);
    event_sum[1] = 8'(hint_frame_drops_q);
    for (int l = 0; l < LANES; l++) begin
      event_sum[2] = event_sum[2] + 8'(hint_late_q[l]);
      event_sum[3] = event_sum[3] + 8'(hint_applied_q[l]);
      event_sum[5] = event_sum[5] + 8'(report_written_q[l]);
    end
    event_sum[4] = 8'(report_id_drops_q);
    event_sum[6] = 8'(frame_ignored_q);
    event_sum[7] = 8'(pass_started_q);
    for (int p = 0; p < PORTS; p++) begin
      event_sum[8] = event_sum[8] + 8'(cut_count_q[p]);
      event_sum[FRAMER_DROPS + p] = drop_count_q[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= event_sum;
    end
  end

  // Saturating counters
  logic [COUNTERS-1:0][31:0] counter;

  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    logic counter_clk;
    logic [32:0] sum;
    logic [31:0] value;

    assign sum = {1'b0, value} + 33'(increment[c]);

    clock_gate u_counter_gate (
      .clk(clk),
      .enable((increment[c] != '0) | clear_counters | rst),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst | clear_counters) begin
        value <= '0;
      end else if (sum[32]) begin
        value <= '1;
      end else begin
        value <= sum[31:0];
      end
    end

    assign counter[c] = value;
  end

  // Register reads
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (addr[15:8] == 8'h60) begin
      case (addr[7:0])
        8'h00: read_value = {23'd0, 1'b0, port_enable, 3'd0, enable};
        8'h04: read_value = {18'd0, alloc_base};
        8'h08: read_value = {16'd0, capacity};
        8'h0C: read_value = {20'd0, overhead};
        8'h10: read_value = {16'd0, ready_wait};
        8'h14: read_value = {last_frame_q, 14'd0, pass_active_q, init_done};
        8'h18: read_value = {16'd0, pass_cycles_q};
        default: read_value = '0;
      endcase
      if ((addr[7:6] == 2'b01) & (32'(addr[5:4]) < LANES)) begin
        read_value = {16'd0, na_budget[LANE_BITS'(addr[5:4])][addr[3:2]]};
      end
    end else if (addr[15:8] == 8'h61) begin
      if (addr[7:0] <= 8'h20) begin
        read_value = counter[addr[5:2]];
      end else if (addr[7:4] == 4'h3) begin
        read_value = counter[FRAMER_DROPS + 32'(addr[3:2])];
      end
    end
  end

  // Response held while ack is high
  // The response has no reset. The fabric side samples it until its copy of ack falls, up to two hclk
  // cycles after a core reset has cleared ack, and a reset value there would end the read OKAY with 0.
  logic response_clk;
  logic respond_now;

  assign respond_now = ((state == EXECUTE) & ~(table_access & init_done)) | ((state == TABLE_WAIT) & table_done_q);

  clock_gate u_response_gate (
    .clk(clk),
    .enable(respond_now),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == TABLE_WAIT) begin
      ack_rdata <= write ? 32'd0 : table_rdata_q;
      ack_error <= 1'b0;
    end else begin
      ack_rdata <= (write | ~init_done) ? 32'd0 : read_value;
      ack_error <= ~init_done;
    end
  end

endmodule
