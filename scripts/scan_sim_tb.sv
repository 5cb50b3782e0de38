// Scan shift testbench
`timescale 1ns/1ps

module scan_sim_tb;
  localparam int CHAINS = `SCAN_CHAINS;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_hreset_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_sim_ports.svh"

  int edges;
  int seed;
  int trace;
  string trace_name;
  logic [31:0] state;

  initial begin
    if (!$value$plusargs("edges=%d", edges)) edges = 4096;
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h2545f491;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_trace.txt";
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("scan sim tb: cannot open %s", trace_name);
      $fatal(1);
    end
    state = seed;
    // Clock gates latch their enable (scan_en) while the clocks are low
    #2;
    for (int n = 1; n <= edges; n++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[CHAINS-1:0];
      #3;
      core_clk = 1'b1;
      ahb_hclk = 1'b1;
      #4;
      $fdisplay(trace, "%0d %b %b", n, scan_in, scan_out);
      #1;
      core_clk = 1'b0;
      ahb_hclk = 1'b0;
      #2;
    end
    $fclose(trace);
    $display("scan sim tb: %0d shift edges done", edges);
    $finish;
  end
endmodule
