// DBA engine top level

module dba_engine
  import dba_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic core_clk,
  input  logic ahb_hclk,
  input  logic core_rst_n,
  input  logic ahb_hreset_n,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic cti_valid,
  output logic cti_ready,
  input  logic [127:0] cti_data,

  input  logic dbru0_valid,
  output logic dbru0_ready,
  input  logic [39:0] dbru0_data,
  input  logic dbru1_valid,
  output logic dbru1_ready,
  input  logic [39:0] dbru1_data,
  input  logic dbru2_valid,
  output logic dbru2_ready,
  input  logic [39:0] dbru2_data,
  input  logic dbru3_valid,
  output logic dbru3_ready,
  input  logic [39:0] dbru3_data,

  output logic alloc0_valid,
  input  logic alloc0_ready,
  output logic [63:0] alloc0_data,
  output logic alloc0_last,
  output logic alloc1_valid,
  input  logic alloc1_ready,
  output logic [63:0] alloc1_data,
  output logic alloc1_last,
  output logic alloc2_valid,
  input  logic alloc2_ready,
  output logic [63:0] alloc2_data,
  output logic alloc2_last,
  output logic alloc3_valid,
  input  logic alloc3_ready,
  output logic [63:0] alloc3_data,
  output logic alloc3_last,

  input  logic frame_start,
  input  logic [15:0] frame_index,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  localparam int LANE_BITS = (LANES == 2) ? 1 : 2;
  localparam int ROW_BITS = TCONT_BITS - LANE_BITS;
  localparam int CUT_BITS = $clog2(LANES + 1);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets, each pin into each domain
  logic core_rst;
  logic core_rst_fabric;
  logic ahb_rst;
  logic ahb_rst_core;

  reset_sync u_core_rst_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  reset_sync u_core_rst_ahb (
    .clk(ahb_hclk),
    .rst_n(core_rst_n),
    .rst(core_rst_fabric)
  );

  reset_sync u_ahb_rst_ahb (
    .clk(ahb_hclk),
    .rst_n(ahb_hreset_n),
    .rst(ahb_rst)
  );

  reset_sync u_ahb_rst_core (
    .clk(core_clk),
    .rst_n(ahb_hreset_n),
    .rst(ahb_rst_core)
  );

  // Register crossing
  logic req;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic ack;
  logic [31:0] ack_rdata;
  logic ack_error;
  logic core_ready;

  ahb_slave u_ahb (
    .hclk(ahb_hclk),
    .rst(ahb_rst),
    .core_rst(core_rst_fabric),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_ready(core_ready)
  );

  // Configuration and counters
  logic [LANES-1:0] lane_ready;
  logic init_done;
  logic enable;
  logic [PORTS-1:0] port_enable;
  logic [13:0] alloc_base;
  logic [15:0] capacity;
  logic [11:0] overhead;
  logic [15:0] ready_wait;
  logic [LANES-1:0][PORTS-1:0][WORD_BITS-1:0] na_budget;
  logic [LANES-1:0] table_valid;
  table_req_t table_req;
  logic [LANES-1:0] table_done;
  logic [LANES-1:0][31:0] table_rdata;
  logic [1:0] hint_id_drops;
  logic [1:0] hint_frame_drops;
  logic [LANES-1:0] hint_late;
  logic [LANES-1:0] hint_applied;
  logic [2:0] report_id_drops;
  logic [LANES-1:0] report_written;
  logic [PORTS-1:0][CUT_BITS-1:0] cut_count;
  logic [PORTS-1:0][7:0] drop_count;

  logic pass_hold;
  logic pass_start;
  logic [15:0] pass_frame;
  logic [2:0] pass_distance;
  logic step_valid;
  logic [ROW_BITS-1:0] step_index;
  logic step_last;
  logic [PORTS-1:0] pass_port_enable;
  logic [15:0] pass_capacity;
  logic [11:0] pass_overhead;
  logic [15:0] pass_ready_wait;
  logic [13:0] pass_base;
  logic [LANES-1:0][PORTS-1:0][WORD_BITS-1:0] pass_budget;
  logic pass_active;
  logic [15:0] last_frame;
  logic any_pass;
  logic [15:0] pass_cycles;
  logic pass_started;
  logic frame_ignored;
  logic [PORTS-1:0] nearly_full;
  logic [PORTS-1:0] pass_done;

  cfg_regs #(.LANES(LANES)) u_cfg (
    .clk(core_clk),
    .rst(core_rst),
    .fabric_rst(ahb_rst_core),
    .scan_en(scan_en),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_ready(core_ready),
    .lanes_ready(&lane_ready),
    .init_done(init_done),
    .enable(enable),
    .port_enable(port_enable),
    .alloc_base(alloc_base),
    .capacity(capacity),
    .overhead(overhead),
    .ready_wait(ready_wait),
    .na_budget(na_budget),
    .pass_active(pass_active),
    .last_frame(last_frame),
    .pass_cycles(pass_cycles),
    .pass_started(pass_started),
    .frame_ignored(frame_ignored),
    .table_valid(table_valid),
    .table_req(table_req),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .hint_id_drops(hint_id_drops),
    .hint_frame_drops(hint_frame_drops),
    .hint_late(hint_late),
    .hint_applied(hint_applied),
    .report_id_drops(report_id_drops),
    .report_written(report_written),
    .cut_count(cut_count),
    .drop_count(drop_count)
  );

  // Pass control
  pass_control #(.LANES(LANES)) u_pass (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_index(frame_index),
    .enable(enable),
    .init_done(init_done),
    .port_enable(port_enable),
    .alloc_base(alloc_base),
    .capacity(capacity),
    .overhead(overhead),
    .ready_wait(ready_wait),
    .na_budget(na_budget),
    .nearly_full(nearly_full),
    .pass_done(pass_done),
    .pass_hold(pass_hold),
    .pass_start(pass_start),
    .pass_frame(pass_frame),
    .pass_distance(pass_distance),
    .step_valid(step_valid),
    .step_index(step_index),
    .step_last(step_last),
    .pass_port_enable(pass_port_enable),
    .pass_capacity(pass_capacity),
    .pass_overhead(pass_overhead),
    .pass_ready_wait(pass_ready_wait),
    .pass_base(pass_base),
    .pass_budget(pass_budget),
    .pass_active(pass_active),
    .last_frame(last_frame),
    .any_pass(any_pass),
    .pass_cycles(pass_cycles),
    .pass_started(pass_started),
    .frame_ignored(frame_ignored)
  );

  // Hint and report intakes
  logic [LANES-1:0] hint_valid;
  hint_t [LANES-1:0] hint;
  logic [LANES-1:0] hint_credit;
  logic [LANES-1:0] report_valid;
  report_t [LANES-1:0] report;
  logic [LANES-1:0] report_credit;

  hint_intake #(.LANES(LANES)) u_hint (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cti_valid(cti_valid),
    .cti_ready(cti_ready),
    .cti_data(cti_data),
    .init_done(init_done),
    .alloc_base(alloc_base),
    .last_frame(last_frame),
    .any_pass(any_pass),
    .hint_valid(hint_valid),
    .hint(hint),
    .hint_credit(hint_credit),
    .id_drop_count(hint_id_drops),
    .frame_drop_count(hint_frame_drops)
  );

  report_intake #(.LANES(LANES)) u_report (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .dbru_valid({dbru3_valid, dbru2_valid, dbru1_valid, dbru0_valid}),
    .dbru_ready({dbru3_ready, dbru2_ready, dbru1_ready, dbru0_ready}),
    .dbru_data({dbru3_data, dbru2_data, dbru1_data, dbru0_data}),
    .init_done(init_done),
    .alloc_base(alloc_base),
    .report_valid(report_valid),
    .report(report),
    .report_credit(report_credit),
    .id_drop_count(report_id_drops)
  );

  // Lanes
  grant_t [LANES-1:0] grant;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    recon_lane #(.LANE(l), .LANES(LANES)) u_lane (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .pass_hold(pass_hold),
      .pass_start(pass_start),
      .pass_frame(pass_frame),
      .pass_distance(pass_distance),
      .step_valid(step_valid),
      .step_index(step_index),
      .step_last(step_last),
      .pass_port_enable(pass_port_enable),
      .pass_budget(pass_budget[l]),
      .grant(grant[l]),
      .hint_valid(hint_valid[l]),
      .hint(hint[l]),
      .hint_credit(hint_credit[l]),
      .hint_late(hint_late[l]),
      .hint_applied(hint_applied[l]),
      .report_valid(report_valid[l]),
      .report(report[l]),
      .report_credit(report_credit[l]),
      .report_written(report_written[l]),
      .table_valid(table_valid[l]),
      .table_req(table_req),
      .table_done(table_done[l]),
      .table_rdata(table_rdata[l]),
      .lane_ready(lane_ready[l])
    );
  end

  // Crossbar and builders
  logic [PORTS-1:0] group_valid;
  logic [PORTS-1:0] group_last;
  slot_t [PORTS-1:0][LANES-1:0] group_slot;
  logic [PORTS-1:0] alloc_valid;
  logic [PORTS-1:0] alloc_ready;
  logic [PORTS-1:0][63:0] alloc_data;
  logic [PORTS-1:0] alloc_last;

  grant_xbar #(.LANES(LANES)) u_xbar (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .grant(grant),
    .group_valid(group_valid),
    .group_last(group_last),
    .group_slot(group_slot)
  );

  assign alloc_ready = {alloc3_ready, alloc2_ready, alloc1_ready, alloc0_ready};

  for (genvar p = 0; p < PORTS; p++) begin : gen_builder
    bwmap_builder #(.PORT(p), .LANES(LANES)) u_builder (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .group_valid(group_valid[p]),
      .group_last(group_last[p]),
      .group_slot(group_slot[p]),
      .pass_start(pass_start),
      .pass_port_enable(pass_port_enable),
      .pass_capacity(pass_capacity),
      .pass_overhead(pass_overhead),
      .pass_ready_wait(pass_ready_wait),
      .pass_base(pass_base),
      .alloc_valid(alloc_valid[p]),
      .alloc_ready(alloc_ready[p]),
      .alloc_data(alloc_data[p]),
      .alloc_last(alloc_last[p]),
      .nearly_full(nearly_full[p]),
      .pass_done(pass_done[p]),
      .cut_count(cut_count[p]),
      .drop_count(drop_count[p])
    );
  end

  assign alloc0_valid = alloc_valid[0];
  assign alloc0_data = alloc_data[0];
  assign alloc0_last = alloc_last[0];
  assign alloc1_valid = alloc_valid[1];
  assign alloc1_data = alloc_data[1];
  assign alloc1_last = alloc_last[1];
  assign alloc2_valid = alloc_valid[2];
  assign alloc2_data = alloc_data[2];
  assign alloc2_last = alloc_last[2];
  assign alloc3_valid = alloc_valid[3];
  assign alloc3_data = alloc_data[3];
  assign alloc3_last = alloc_last[3];

endmodule
