// DBRu report intake

module report_intake
  import dba_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = (LANES == 2) ? 1 : 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [PORTS-1:0] dbru_valid,
  output logic [PORTS-1:0] dbru_ready,
  input  logic [PORTS-1:0][39:0] dbru_data,

  input  logic init_done,
  input  logic [13:0] alloc_base,

  output logic [LANES-1:0] report_valid,
  output report_t [LANES-1:0] report,
  input  logic [LANES-1:0] report_credit,

  output logic [2:0] id_drop_count
);

  localparam int CREDITS = 4;

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    report_t report;
  } entry_t;

  // Live values
  logic init_done_q;
  logic [13:0] alloc_base_q;
  logic [LANES-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q <= 1'b0;
      credit_return <= '0;
    end else begin
      init_done_q <= init_done;
      credit_return <= report_credit;
    end
  end

  always_ff @(posedge clk) begin
    alloc_base_q <= alloc_base;
  end

  // Port registers, decode and a two-entry queue per port
  logic [PORTS-1:0] head_valid;
  entry_t [PORTS-1:0] head;
  logic [PORTS-1:0] pop;
  logic [PORTS-1:0] id_drop;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic accept;
    logic port_valid;
    logic [39:0] port_data;
    logic [13:0] index;
    logic [23:0] occupancy;
    logic in_window;
    logic saturate;
    entry_t decoded;
    logic leave;
    logic push;
    logic [1:0] count;
    logic [1:0] count_next;
    logic port_next;
    logic first_load;
    logic second_load;
    logic first_clk;
    logic second_clk;
    entry_t first;
    entry_t second;

    assign accept = dbru_valid[p] & dbru_ready[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= accept | (port_valid & ~leave);
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        port_data <= dbru_data[p];
      end
    end

    // Window, lane and occupancy in 4-word units
    assign index = port_data[39:26] - alloc_base_q;
    assign occupancy = port_data[25:2];
    assign in_window = index[13:10] == 4'd0;
    assign saturate = (occupancy[23:18] != '0) | ((occupancy[17:2] == 16'hFFFF) & (occupancy[1:0] != 2'd0));
    assign decoded.lane = index[LANE_BITS-1:0];
    assign decoded.report.row = 9'(index[9:LANE_BITS]);
    assign decoded.report.occupancy = saturate ? 16'hFFFF : occupancy[17:2] + 16'(occupancy[1:0] != 2'd0);
    assign decoded.report.tag = port_data[1:0];

    assign leave = port_valid & (~in_window | (count != 2'd2) | pop[p]);
    assign push = leave & in_window;
    assign id_drop[p] = leave & ~in_window;

    // Queue of two, head first
    assign count_next = count + 2'(push) - 2'(pop[p]);
    assign first_load = (push & ((count == 2'd0) | ((count == 2'd1) & pop[p]))) | (pop[p] & (count == 2'd2));
    assign second_load = push & (((count == 2'd1) & ~pop[p]) | ((count == 2'd2) & pop[p]));

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    clock_gate u_first_gate (
      .clk(clk),
      .enable(first_load | rst),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    clock_gate u_second_gate (
      .clk(clk),
      .enable(second_load | rst),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= (pop[p] & (count == 2'd2)) ? second : decoded;
    end

    always_ff @(posedge second_clk) begin
      second <= decoded;
    end

    assign head_valid[p] = count != 2'd0;
    assign head[p] = first;

    // Room for one more report even if nothing leaves
    assign port_next = dbru_ready[p] | (port_valid & ~leave);

    always_ff @(posedge clk) begin
      if (rst) begin
        dbru_ready[p] <= 1'b0;
      end else begin
        dbru_ready[p] <= init_done_q & (3'(count_next) + 3'(port_next) <= 3'd2);
      end
    end
  end

  // Round-robin switch per lane, one report a cycle, credit permitting
  logic [PORTS-1:0] granted [LANES];

  always_comb begin
    pop = '0;
    for (int l = 0; l < LANES; l++) begin
      pop = pop | granted[l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [PORTS-1:0] request;
    logic [1:0] pointer;
    logic [2:0] credit;
    logic send;
    logic [1:0] winner;
    logic output_clk;
    report_t output_report;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[p] = head_valid[p] & (head[p].lane == LANE_BITS'(l));
      end
    end

    always_comb begin
      winner = pointer;
      for (int i = PORTS - 1; i >= 0; i--) begin
        if (request[2'(pointer + 2'(i))]) begin
          winner = 2'(pointer + 2'(i));
        end
      end
    end

    assign send = (request != '0) & (credit != 3'd0);

    always_comb begin
      granted[l] = '0;
      granted[l][winner] = send;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer <= '0;
        credit <= 3'(CREDITS);
        report_valid[l] <= 1'b0;
      end else begin
        if (send) begin
          pointer <= winner + 1'b1;
        end
        credit <= credit - 3'(send) + 3'(credit_return[l]);
        report_valid[l] <= send;
      end
    end

    clock_gate u_output_gate (
      .clk(clk),
      .enable(send | rst),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_report <= head[winner].report;
    end

    assign report[l] = output_report;
  end

  // Window drops
  always_ff @(posedge clk) begin
    if (rst) begin
      id_drop_count <= '0;
    end else begin
      id_drop_count <= 3'(id_drop[0]) + 3'(id_drop[1]) + 3'(id_drop[2]) + 3'(id_drop[3]);
    end
  end

endmodule
