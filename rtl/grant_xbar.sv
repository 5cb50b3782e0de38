// Grant crossbar

module grant_xbar
  import dba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  grant_t [LANES-1:0] grant,

  output logic [PORTS-1:0] group_valid,
  output logic [PORTS-1:0] group_last,
  output slot_t [PORTS-1:0][LANES-1:0] group_slot
);

  // Input register at the centre end of the lane buses
  logic input_clk;
  logic input_valid;
  logic input_last;
  logic [LANES-1:0] input_live;
  grant_t [LANES-1:0] input_grant;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(grant[0].valid | rst),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
      input_live <= '0;
    end else begin
      input_valid <= grant[0].valid;
      input_last <= grant[0].valid & grant[0].last;
      for (int l = 0; l < LANES; l++) begin
        input_live[l] <= grant[l].valid & grant[l].live;
      end
    end
  end

  always_ff @(posedge input_clk) begin
    input_grant <= grant;
  end

  // Route each grant to its port, lane order kept
  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(input_valid | rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
      group_last <= '0;
    end else begin
      group_valid <= {PORTS{input_valid}};
      group_last <= {PORTS{input_last}};
    end
  end

  always_ff @(posedge output_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        group_slot[p][l].live <= input_live[l] & (input_grant[l].port == 2'(p));
        group_slot[p][l].tcont <= input_grant[l].tcont;
        group_slot[p][l].size <= input_grant[l].size;
        group_slot[p][l].dbru <= input_grant[l].dbru;
        group_slot[p][l].ploam <= input_grant[l].ploam;
        group_slot[p][l].profile <= input_grant[l].profile;
      end
    end
  end

endmodule
