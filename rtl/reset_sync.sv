// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first;

  // Both edges of the pin pass through two flops, so the output is a plain synchronous reset
  always_ff @(posedge clk) begin
    first <= ~rst_n;
    rst <= first;
  end

endmodule
