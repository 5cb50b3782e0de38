// BWmap builder

module bwmap_builder
  import dba_pkg::*;
#(
  parameter int PORT = 0,
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic group_valid,
  input  logic group_last,
  input  slot_t [LANES-1:0] group_slot,

  input  logic pass_start,
  input  logic [PORTS-1:0] pass_port_enable,
  input  logic [15:0] pass_capacity,
  input  logic [11:0] pass_overhead,
  input  logic [15:0] pass_ready_wait,
  input  logic [13:0] pass_base,

  output logic alloc_valid,
  input  logic alloc_ready,
  output logic [63:0] alloc_data,
  output logic alloc_last,

  output logic nearly_full,
  output logic pass_done,
  output logic [$clog2(LANES+1)-1:0] cut_count,
  output logic [7:0] drop_count
);

  // FIFO sizing
  // A step issued at edge s reaches the crossbar input at s + GRANT_LATENCY,
  // the builder input register at s + GRANT_LATENCY + 3 (crossbar input and
  // output registers, then this one), and is counted in nearly_full from
  // s + GRANT_LATENCY + 4. Pass control registers nearly_full once before it
  // stops issuing, so the steps of a window of GRANT_LATENCY + 5 edges are
  // still unseen when the pause takes hold. One step every two cycles with up
  // to LANES grants each, plus one end marker, is the margin kept free above
  // NEARLY_FULL_LEVEL. Rows are never all in use, so the pointers need no
  // wrap bit. DEPTH stays a multiple of LANES for the row buses.
  localparam int PAUSE_REACTION = 1;
  localparam int UNSEEN_CYCLES = GRANT_LATENCY + 4 + PAUSE_REACTION;
  localparam int STEPS_IN_FLIGHT = (UNSEEN_CYCLES + 1) / 2;
  localparam int MARGIN = LANES * STEPS_IN_FLIGHT + 1;
  localparam int MIN_ROOM = 8;
  localparam int DEPTH = ((MARGIN + MIN_ROOM + LANES - 1) / LANES) * LANES;
  localparam int DEPTH_BITS = $clog2(DEPTH);
  localparam int NEARLY_FULL_LEVEL = DEPTH - MARGIN;
  localparam int RANK_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int PENDING_BITS = 6;

  // Row layout: last, Alloc-ID, DBRu, PLOAMu, profile, start, size
  localparam int ROW_BITS = 51;

  localparam logic [16:0] WORD_LIMIT = 17'h10000;

  function automatic logic [16:0] saturate(input logic [17:0] value);
    if (value[17:16] != 2'b00) begin
      return WORD_LIMIT;
    end
    return value[16:0];
  endfunction

  // HEC remainder by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, MSB first
  function automatic logic [11:0] hec_remainder(input logic [50:0] message);
    logic [11:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = 50; i >= 0; i--) begin
      feedback = message[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 12'h539;
      end
    end
    return remainder;
  endfunction

  function automatic logic [63:0] format_structure(input logic [49:0] fields);
    logic [50:0] message;
    logic [11:0] remainder;
    message = {fields[49:34], fields[31:0], 1'b0, fields[33:32]};
    remainder = hec_remainder(message);
    return {message, remainder, ^{message, remainder}};
  endfunction

  function automatic logic [DEPTH_BITS-1:0] advance(input logic [DEPTH_BITS-1:0] pointer, input logic [COUNT_BITS-1:0] count);
    logic [DEPTH_BITS:0] sum;
    sum = (DEPTH_BITS+1)'(pointer) + (DEPTH_BITS+1)'(count);
    if (sum >= (DEPTH_BITS+1)'(DEPTH)) begin
      sum = sum - (DEPTH_BITS+1)'(DEPTH);
    end
    return sum[DEPTH_BITS-1:0];
  endfunction

  function automatic logic [DEPTH_BITS-1:0] previous(input logic [DEPTH_BITS-1:0] pointer);
    if (pointer == '0) begin
      return DEPTH_BITS'(DEPTH - 1);
    end
    return pointer - 1'b1;
  endfunction

  // Input register
  logic port_on;
  slot_t [LANES-1:0] masked_slot;
  logic [COUNT_BITS-1:0] live_in_count;
  logic input_clk;
  logic input_valid;
  logic input_last;
  slot_t [LANES-1:0] input_slot;

  assign port_on = pass_port_enable[PORT];

  always_comb begin
    live_in_count = '0;
    for (int k = 0; k < LANES; k++) begin
      masked_slot[k] = group_slot[k];
      masked_slot[k].live = group_slot[k].live & port_on;
      live_in_count = live_in_count + COUNT_BITS'(masked_slot[k].live);
    end
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(group_valid | rst),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= group_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_last <= group_last;
    input_slot <= masked_slot;
  end

  // Stage 1: advance per grant
  logic stage1_clk;
  logic stage1_valid;
  logic stage1_last;
  logic [LANES-1:0] stage1_live;
  logic [16:0] stage1_advance [LANES];
  logic [15:0] stage1_grant [LANES];
  logic [TCONT_BITS-1:0] stage1_tcont [LANES];
  logic [3:0] stage1_flags [LANES];

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(input_valid | rst),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= input_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_last <= input_last;
    for (int k = 0; k < LANES; k++) begin
      stage1_live[k] <= input_slot[k].live;
      stage1_advance[k] <= input_slot[k].live ? saturate(18'(pass_overhead) + 18'(input_slot[k].size)) : '0;
      stage1_grant[k] <= input_slot[k].size;
      stage1_tcont[k] <= input_slot[k].tcont;
      stage1_flags[k] <= {input_slot[k].dbru, input_slot[k].ploam, input_slot[k].profile};
    end
  end

  // Stage 2: pair sums
  logic stage2_clk;
  logic stage2_valid;
  logic stage2_last;
  logic [LANES-1:0] stage2_live;
  logic [16:0] stage2_half [LANES];
  logic [16:0] stage2_pair [LANES/2];
  logic [15:0] stage2_grant [LANES];
  logic [TCONT_BITS-1:0] stage2_tcont [LANES];
  logic [3:0] stage2_flags [LANES];

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid | rst),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_last <= stage1_last;
    stage2_live <= stage1_live;
    stage2_grant <= stage1_grant;
    stage2_tcont <= stage1_tcont;
    stage2_flags <= stage1_flags;
    for (int k = 0; k < LANES; k++) begin
      if (k % 2 == 0) begin
        stage2_half[k] <= 17'(pass_overhead);
      end else begin
        stage2_half[k] <= saturate(18'(pass_overhead) + 18'(stage1_advance[k-1]));
      end
    end
    for (int j = 0; j < LANES / 2; j++) begin
      stage2_pair[j] <= saturate(18'(stage1_advance[2*j]) + 18'(stage1_advance[2*j+1]));
    end
  end

  // Stage 3: offsets within the group and group total
  logic stage3_clk;
  logic stage3_valid;
  logic stage3_last;
  logic [LANES-1:0] stage3_live;
  logic [16:0] stage3_offset [LANES];
  logic [16:0] stage3_total;
  logic [15:0] stage3_grant [LANES];
  logic [TCONT_BITS-1:0] stage3_tcont [LANES];
  logic [3:0] stage3_flags [LANES];
  logic [16:0] group_total;

  if (LANES == 4) begin : gen_total4
    assign group_total = saturate(18'(stage2_pair[0]) + 18'(stage2_pair[1]));
  end else begin : gen_total2
    assign group_total = stage2_pair[0];
  end

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid | rst),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_last <= stage2_last;
    stage3_live <= stage2_live;
    stage3_grant <= stage2_grant;
    stage3_tcont <= stage2_tcont;
    stage3_flags <= stage2_flags;
    stage3_total <= group_total;
    for (int k = 0; k < LANES; k++) begin
      if (k < 2) begin
        stage3_offset[k] <= stage2_half[k];
      end else begin
        stage3_offset[k] <= saturate(18'(stage2_half[k]) + 18'(stage2_pair[0]));
      end
    end
  end

  // Stage 4: running start time
  // min(st + a, C) folds into one add per group, because
  // min(min(x, C) + a, C) = min(x + a, C) for a >= 0.
  logic start_clk;
  logic [15:0] start_time;
  logic [17:0] start_sum;
  logic [15:0] start_next;
  logic stage4_clk;
  logic stage4_valid;
  logic stage4_last;
  logic [LANES-1:0] stage4_live;
  logic [17:0] stage4_position [LANES];
  logic [15:0] stage4_final;
  logic [15:0] stage4_grant [LANES];
  logic [TCONT_BITS-1:0] stage4_tcont [LANES];
  logic [3:0] stage4_flags [LANES];

  assign start_sum = 18'(start_time) + 18'(stage3_total);
  assign start_next = (start_sum >= 18'(pass_capacity)) ? pass_capacity : start_sum[15:0];

  clock_gate u_start_gate (
    .clk(clk),
    .enable(stage3_valid | rst),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (rst) begin
      start_time <= '0;
    end else if (stage3_last) begin
      start_time <= '0;
    end else begin
      start_time <= start_next;
    end
  end

  clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid | rst),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    stage4_last <= stage3_last;
    stage4_live <= stage3_live;
    stage4_grant <= stage3_grant;
    stage4_tcont <= stage3_tcont;
    stage4_flags <= stage3_flags;
    stage4_final <= start_next;
    for (int k = 0; k < LANES; k++) begin
      stage4_position[k] <= 18'(start_time) + 18'(stage3_offset[k]);
    end
  end

  // Stage 5: start and room left in the frame
  logic stage5_clk;
  logic stage5_valid;
  logic stage5_last;
  logic [LANES-1:0] stage5_live;
  logic [LANES-1:0] stage5_send;
  logic [15:0] stage5_start [LANES];
  logic [15:0] stage5_room [LANES];
  logic [15:0] stage5_final;
  logic [15:0] stage5_grant [LANES];
  logic [TCONT_BITS-1:0] stage5_tcont [LANES];
  logic [3:0] stage5_flags [LANES];
  logic [LANES-1:0] past_capacity;
  logic [18:0] room_wide [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      room_wide[k] = 19'(pass_capacity) - 19'(stage4_position[k]);
      past_capacity[k] = room_wide[k][18] | (room_wide[k] == '0);
    end
  end

  clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage4_valid | rst),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge stage5_clk) begin
    stage5_last <= stage4_last;
    stage5_live <= stage4_live;
    stage5_grant <= stage4_grant;
    stage5_tcont <= stage4_tcont;
    stage5_flags <= stage4_flags;
    stage5_final <= stage4_final;
    for (int k = 0; k < LANES; k++) begin
      stage5_send[k] <= stage4_live[k] & ~past_capacity[k];
      stage5_start[k] <= past_capacity[k] ? pass_capacity : stage4_position[k][15:0];
      stage5_room[k] <= past_capacity[k] ? 16'd0 : room_wide[k][15:0];
    end
  end

  // Stage 6: size, cut, Alloc-ID, rank among the structures sent
  logic stage6_clk;
  logic stage6_valid;
  logic stage6_last;
  logic [LANES-1:0] stage6_live;
  logic [LANES-1:0] stage6_send;
  logic [LANES-1:0] stage6_newest;
  logic [RANK_BITS-1:0] stage6_rank [LANES];
  logic [COUNT_BITS-1:0] stage6_count;
  logic [COUNT_BITS-1:0] stage6_cuts;
  logic [49:0] stage6_fields [LANES];
  logic [15:0] stage6_final;
  logic [RANK_BITS-1:0] send_rank [LANES];
  logic [COUNT_BITS-1:0] send_count;
  logic [COUNT_BITS-1:0] cut_total;
  logic [LANES-1:0] cut;
  logic [15:0] size [LANES];

  always_comb begin
    send_count = '0;
    cut_total = '0;
    for (int k = 0; k < LANES; k++) begin
      send_rank[k] = send_count[RANK_BITS-1:0];
      send_count = send_count + COUNT_BITS'(stage5_send[k]);
      cut[k] = stage5_live[k] & (stage5_grant[k] > stage5_room[k]);
      cut_total = cut_total + COUNT_BITS'(cut[k]);
      size[k] = cut[k] ? stage5_room[k] : stage5_grant[k];
    end
  end

  clock_gate u_stage6_gate (
    .clk(clk),
    .enable(stage5_valid | rst),
    .test_enable(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge stage6_clk) begin
    stage6_last <= stage5_last;
    stage6_live <= stage5_live;
    stage6_send <= stage5_send;
    stage6_count <= send_count;
    stage6_cuts <= cut_total;
    stage6_final <= stage5_final;
    for (int k = 0; k < LANES; k++) begin
      stage6_rank[k] <= send_rank[k];
      stage6_newest[k] <= stage5_send[k] & (COUNT_BITS'(send_rank[k]) + 1'b1 == send_count);
      stage6_fields[k] <= {14'(stage5_tcont[k]) + pass_base, stage5_flags[k], stage5_start[k], size[k]};
    end
  end

  // Output FIFO pointers and state
  logic [DEPTH_BITS-1:0] write_pointer;
  logic [DEPTH_BITS-1:0] commit_pointer;
  logic [DEPTH_BITS-1:0] read_pointer;
  logic [DEPTH_BITS-1:0] write_end;
  logic [DEPTH_BITS:0] used_rows;
  logic [PENDING_BITS-1:0] pending;
  logic [COUNT_BITS-1:0] stage6_live_count;
  logic uncommitted;
  logic committed_available;

  logic discard;
  logic flushed;
  logic expiry_done;
  logic marker_sent;
  logic marker_taken;
  logic pass_open;
  logic [15:0] end_start;

  assign used_rows = (write_pointer >= read_pointer) ? (DEPTH_BITS+1)'(write_pointer - read_pointer) : (DEPTH_BITS+1)'(DEPTH) + (DEPTH_BITS+1)'(write_pointer) - (DEPTH_BITS+1)'(read_pointer);
  assign uncommitted = commit_pointer != write_pointer;
  assign committed_available = commit_pointer != read_pointer;

  always_comb begin
    stage6_live_count = '0;
    for (int k = 0; k < LANES; k++) begin
      stage6_live_count = stage6_live_count + COUNT_BITS'(stage6_live[k]);
    end
  end

  // FIFO write
  logic pass_end;
  logic marker_write;
  logic mark_last;
  logic [COUNT_BITS-1:0] write_count;
  logic [DEPTH-1:0] write_onehot;
  logic [DEPTH-1:0] row_write;
  logic [ROW_BITS-1:0] write_bus [LANES];
  logic [ROW_BITS-1:0] marker_row;
  logic [RANK_BITS-1:0] bus_index [LANES];

  assign pass_end = stage6_valid & stage6_last;
  assign marker_write = pass_end & ~discard & (stage6_count == '0) & ~uncommitted & port_on;
  assign mark_last = pass_end & ~discard & (stage6_count == '0) & uncommitted;
  assign marker_row = {1'b1, 14'h3FFF, 4'b0000, stage6_final, 16'd0};

  always_comb begin
    write_count = '0;
    if (stage6_valid & ~discard) begin
      write_count = marker_write ? COUNT_BITS'(1) : stage6_count;
    end
  end

  assign write_end = advance(write_pointer, write_count);

  always_comb begin
    write_onehot = '0;
    write_onehot[write_pointer] = 1'b1;
    for (int r = 0; r < DEPTH; r++) begin
      row_write[r] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (write_count > COUNT_BITS'(j)) begin
          row_write[r] = row_write[r] | write_onehot[(r - j + DEPTH) % DEPTH];
        end
      end
    end
  end

  // Rotate the compacted structures onto the row buses
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      write_bus[m] = '0;
    end
    for (int k = 0; k < LANES; k++) begin
      bus_index[k] = write_pointer[RANK_BITS-1:0] + stage6_rank[k];
    end
    for (int m = 0; m < LANES; m++) begin
      for (int k = 0; k < LANES; k++) begin
        if (stage6_send[k] & (bus_index[k] == RANK_BITS'(m))) begin
          write_bus[m] = write_bus[m] | {stage6_last & stage6_newest[k], stage6_fields[k]};
        end
      end
      if (marker_write & (write_pointer[RANK_BITS-1:0] == RANK_BITS'(m))) begin
        write_bus[m] = write_bus[m] | marker_row;
      end
    end
  end

  // Rows
  logic [ROW_BITS-2:0] row_fields [DEPTH];
  logic [DEPTH-1:0] row_last;
  logic [DEPTH_BITS-1:0] newest_row;

  assign newest_row = previous(write_pointer);

  for (genvar r = 0; r < DEPTH; r++) begin : gen_row
    logic row_clk;
    logic [ROW_BITS-2:0] fields;

    clock_gate u_row_gate (
      .clk(clk),
      .enable(row_write[r] | rst),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      fields <= write_bus[r % LANES][ROW_BITS-2:0];
    end

    assign row_fields[r] = fields;

    always_ff @(posedge clk) begin
      if (row_write[r]) begin
        row_last[r] <= write_bus[r % LANES][ROW_BITS-1];
      end else if (mark_last & (newest_row == DEPTH_BITS'(r))) begin
        row_last[r] <= 1'b1;
      end
    end
  end

  // Head register and port register
  logic head_valid;
  logic head_last;
  logic [49:0] head_fields;
  logic head_clk;
  logic output_free;
  logic head_move;
  logic head_load;
  logic marker_load;
  logic [49:0] output_fields;
  logic [63:0] output_structure;

  assign output_free = ~alloc_valid | alloc_ready;
  assign head_move = head_valid & output_free & ~discard;
  assign head_load = (~head_valid | head_move) & committed_available & ~discard;
  assign marker_load = discard & expiry_done & ~marker_sent & output_free;
  assign output_fields = discard ? {14'h3FFF, 4'b0000, end_start, 16'd0} : head_fields;
  assign output_structure = format_structure(output_fields);

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_fields <= row_fields[read_pointer];
    head_last <= row_last[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (discard) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_move) begin
      head_valid <= 1'b0;
    end
  end

  // The port register takes alloc_ready straight into its load enable,
  // because a registered ready would present each structure twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
      alloc_last <= 1'b0;
    end else if (head_move | marker_load) begin
      alloc_valid <= 1'b1;
      alloc_last <= discard | head_last;
    end else if (alloc_ready) begin
      alloc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move | marker_load) begin
      alloc_data <= output_structure;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
    end else if (discard) begin
      read_pointer <= write_pointer;
      commit_pointer <= write_pointer;
    end else begin
      write_pointer <= write_end;
      if (stage6_valid & stage6_last) begin
        commit_pointer <= write_end;
      end else if (write_count != '0) begin
        commit_pointer <= previous(write_end);
      end
      if (head_load) begin
        read_pointer <= advance(read_pointer, COUNT_BITS'(1));
      end
    end
  end

  // Grants between the input register and the rows
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending + (group_valid ? PENDING_BITS'(live_in_count) : '0) - (stage6_valid ? PENDING_BITS'(stage6_live_count) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nearly_full <= 1'b0;
    end else begin
      nearly_full <= (used_rows + (DEPTH_BITS+1)'(pending)) >= (DEPTH_BITS+1)'(NEARLY_FULL_LEVEL);
    end
  end

  // Framer wait. The counter takes alloc_ready straight from the port, so it stays on the ungated
  // clock like the other port registers.
  logic [15:0] wait_count;
  logic wait_expired;

  assign wait_expired = alloc_valid & ~alloc_ready & ~discard & (pass_ready_wait != 16'd0) & (17'(wait_count) + 17'd1 >= 17'(pass_ready_wait));

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else if (~alloc_valid | alloc_ready | discard) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Pass tracking and the start time of the end marker
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_open <= 1'b0;
    end else if (pass_start) begin
      pass_open <= 1'b1;
    end else if (pass_end) begin
      pass_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_start <= '0;
    end else if (pass_end & ~(discard & expiry_done)) begin
      end_start <= stage6_final;
    end
  end

  // Discard
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
      flushed <= 1'b0;
      expiry_done <= 1'b0;
      marker_sent <= 1'b0;
      marker_taken <= 1'b0;
    end else if (~discard) begin
      discard <= wait_expired;
      flushed <= 1'b0;
      expiry_done <= ~pass_open | pass_end;
      marker_sent <= 1'b0;
      marker_taken <= 1'b0;
    end else begin
      flushed <= 1'b1;
      if (pass_end) begin
        expiry_done <= 1'b1;
      end
      if (marker_load) begin
        marker_sent <= 1'b1;
      end
      if (marker_sent & alloc_valid & alloc_ready) begin
        marker_taken <= 1'b1;
      end
      if (pass_start & marker_taken) begin
        discard <= 1'b0;
      end
    end
  end

  // Pass done and counts
  logic [7:0] dropped;

  always_comb begin
    dropped = '0;
    if (discard) begin
      if (stage6_valid) begin
        dropped = 8'(stage6_count);
      end
      if (~flushed) begin
        dropped = dropped + 8'(used_rows) + 8'(head_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
      cut_count <= '0;
      drop_count <= '0;
    end else begin
      pass_done <= pass_end;
      cut_count <= stage6_valid ? stage6_cuts : '0;
      drop_count <= dropped;
    end
  end

endmodule
