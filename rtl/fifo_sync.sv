// Synchronous FIFO

module fifo_sync #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 2,
  localparam int DEPTH = 1 << POINTER_BITS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  // Entries, each on its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable((push & (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i))) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entries[i] = data;
  end

  // Pointers with a wrap bit
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head = entries[read_pointer[POINTER_BITS-1:0]];
  assign empty = (write_pointer == read_pointer);

endmodule
