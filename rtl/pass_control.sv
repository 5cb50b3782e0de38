// Pass control

module pass_control
  import dba_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = (LANES == 2) ? 1 : 2,
  localparam int ROW_BITS = TCONT_BITS - LANE_BITS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Frame timing
  input  logic frame_start,
  input  logic [15:0] frame_index,

  // Live configuration
  input  logic enable,
  input  logic init_done,
  input  logic [PORTS-1:0] port_enable,
  input  logic [13:0] alloc_base,
  input  logic [15:0] capacity,
  input  logic [11:0] overhead,
  input  logic [15:0] ready_wait,
  input  logic [LANES-1:0][PORTS-1:0][WORD_BITS-1:0] na_budget,

  // Builders
  input  logic [PORTS-1:0] nearly_full,
  input  logic [PORTS-1:0] pass_done,

  // Pass and steps
  output logic pass_hold,
  output logic pass_start,
  output logic [15:0] pass_frame,
  output logic [2:0] pass_distance,
  output logic step_valid,
  output logic [ROW_BITS-1:0] step_index,
  output logic step_last,

  // Snapshot taken at the pass start
  output logic [PORTS-1:0] pass_port_enable,
  output logic [15:0] pass_capacity,
  output logic [11:0] pass_overhead,
  output logic [15:0] pass_ready_wait,
  output logic [13:0] pass_base,
  output logic [LANES-1:0][PORTS-1:0][WORD_BITS-1:0] pass_budget,

  // Status
  output logic pass_active,
  output logic [15:0] last_frame,
  output logic any_pass,
  output logic [15:0] pass_cycles,
  output logic pass_started,
  output logic frame_ignored
);

  localparam int ROWS = TCONTS / LANES;
  localparam logic [2:0] FIRST_SLOT_WAIT = 3'(FIRST_READ_DELAY - STEP_READ_LATENCY - 2);

  // Port registers
  logic frame_start_q;
  logic [15:0] frame_index_q;
  logic enable_q;
  logic init_done_q;
  logic [PORTS-1:0] port_enable_q;
  logic [13:0] alloc_base_q;
  logic [15:0] capacity_q;
  logic [11:0] overhead_q;
  logic [15:0] ready_wait_q;
  logic [LANES-1:0][PORTS-1:0][WORD_BITS-1:0] na_budget_q;
  logic [PORTS-1:0] nearly_full_q;
  logic [PORTS-1:0] pass_done_q;

  // Pass state
  logic active;
  logic start_now;
  logic [15:0] frame_difference;
  logic stepping;
  logic [2:0] slot_wait;
  logic slot;
  logic issue;
  logic [PORTS-1:0] done_seen;
  logic all_done;
  logic counting;
  logic [15:0] cycles;
  logic cycles_clk;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_q <= 1'b0;
      enable_q <= 1'b0;
      init_done_q <= 1'b0;
      nearly_full_q <= '0;
      pass_done_q <= '0;
    end else begin
      frame_start_q <= frame_start;
      enable_q <= enable;
      init_done_q <= init_done;
      nearly_full_q <= nearly_full;
      pass_done_q <= pass_done;
    end
  end

  always_ff @(posedge clk) begin
    frame_index_q <= frame_index;
    port_enable_q <= port_enable;
    alloc_base_q <= alloc_base;
    capacity_q <= capacity;
    overhead_q <= overhead;
    ready_wait_q <= ready_wait;
    na_budget_q <= na_budget;
  end

  // Accept or ignore the frame start
  assign start_now = frame_start_q & enable_q & init_done_q & ~active;
  assign frame_difference = frame_index_q - last_frame;
  assign all_done = &(done_seen | pass_done_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pass_start <= 1'b0;
      frame_ignored <= 1'b0;
      last_frame <= '0;
      any_pass <= 1'b0;
      done_seen <= '0;
    end else begin
      pass_start <= start_now;
      // Count a frame start during the memory clear although CTRL.enable is clear, because
      // CTRL cannot be written until the clear ends
      frame_ignored <= frame_start_q & (active | ~init_done_q);
      if (start_now) begin
        active <= 1'b1;
        last_frame <= frame_index_q;
        any_pass <= 1'b1;
        done_seen <= '0;
      end else if (active) begin
        done_seen <= done_seen | pass_done_q;
        if (all_done) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Measure the distance to the previous pass, counting five or more as five
  always_ff @(posedge clk) begin
    if (start_now) begin
      if (~any_pass | (frame_difference > 16'd4)) begin
        pass_distance <= 3'd5;
      end else begin
        pass_distance <= frame_difference[2:0];
      end
    end
  end

  // Copy the live registers at the pass start
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_port_enable <= '0;
      pass_capacity <= '0;
      pass_overhead <= '0;
      pass_ready_wait <= '0;
      pass_base <= '0;
    end else if (start_now) begin
      pass_port_enable <= port_enable_q;
      pass_capacity <= capacity_q;
      pass_overhead <= overhead_q;
      pass_ready_wait <= ready_wait_q;
      pass_base <= alloc_base_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      pass_budget <= na_budget_q;
    end
  end

  // Issue one step every two cycles, skipping whole steps while a builder is nearly full
  assign slot = stepping & (slot_wait == 3'd0);
  assign issue = slot & ~|nearly_full_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stepping <= 1'b0;
      slot_wait <= '0;
      step_valid <= 1'b0;
      step_last <= 1'b0;
      step_index <= '0;
    end else begin
      step_valid <= issue;
      step_last <= issue & (step_index == ROW_BITS'(ROWS - 1));
      if (step_valid) begin
        step_index <= step_index + 1'b1;
      end
      if (start_now) begin
        stepping <= 1'b1;
        slot_wait <= FIRST_SLOT_WAIT;
        step_index <= '0;
      end else if (slot) begin
        slot_wait <= 3'd1;
        if (issue & (step_index == ROW_BITS'(ROWS - 1))) begin
          stepping <= 1'b0;
        end
      end else if (slot_wait != 3'd0) begin
        slot_wait <= slot_wait - 1'b1;
      end
    end
  end

  // Count from the first read to the last, plus two
  assign counting = stepping & (step_valid | (step_index != '0));

  clock_gate u_cycles_gate (
    .clk(clk),
    .enable(stepping | rst),
    .test_enable(scan_en),
    .gated_clk(cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (rst) begin
      cycles <= '0;
    end else if (issue & (step_index == '0) & ~step_valid) begin
      cycles <= 16'd2;
    end else if (counting & (cycles != 16'hFFFF)) begin
      cycles <= cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_cycles <= '0;
    end else if (active & all_done) begin
      pass_cycles <= cycles;
    end
  end

  assign pass_hold = active;
  assign pass_active = active;
  assign pass_frame = last_frame;
  assign pass_started = pass_start;

endmodule
