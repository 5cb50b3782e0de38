// CTI hint intake

module hint_intake
  import dba_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = (LANES == 2) ? 1 : 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cti_valid,
  output logic cti_ready,
  input  logic [127:0] cti_data,

  input  logic init_done,
  input  logic [13:0] alloc_base,
  input  logic [15:0] last_frame,
  input  logic any_pass,

  output logic [LANES-1:0] hint_valid,
  output hint_t [LANES-1:0] hint,
  input  logic [LANES-1:0] hint_credit,

  output logic [1:0] id_drop_count,
  output logic [1:0] frame_drop_count
);

  // Each queue keeps room for three beats in flight to one lane and still
  // buffers six records, so that a short burst between passes is taken at
  // full rate
  localparam int QUEUE_DEPTH = 12;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int CREDITS = 4;

  function automatic logic [QUEUE_BITS-1:0] advance(input logic [QUEUE_BITS-1:0] pointer, input logic [1:0] count);
    logic [QUEUE_BITS:0] sum;
    sum = (QUEUE_BITS+1)'(pointer) + (QUEUE_BITS+1)'(count);
    if (sum >= (QUEUE_BITS+1)'(QUEUE_DEPTH)) begin
      sum = sum - (QUEUE_BITS+1)'(QUEUE_DEPTH);
    end
    return sum[QUEUE_BITS-1:0];
  endfunction

  // Live values from the far end of the strip
  logic init_done_q;
  logic [13:0] alloc_base_q;
  logic [15:0] last_frame_q;
  logic any_pass_q;
  logic [LANES-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q <= 1'b0;
      any_pass_q <= 1'b0;
      credit_return <= '0;
    end else begin
      init_done_q <= init_done;
      any_pass_q <= any_pass;
      credit_return <= hint_credit;
    end
  end

  always_ff @(posedge clk) begin
    alloc_base_q <= alloc_base;
    last_frame_q <= last_frame;
  end

  // Beat register at the port
  logic accept;
  logic beat_valid;
  logic [127:0] beat_data;

  assign accept = cti_valid & cti_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= cti_data;
    end
  end

  // Decode both records
  logic [1:0] record_candidate;
  logic [1:0] record_id_drop;
  logic [LANE_BITS-1:0] record_lane [2];
  hint_t record_hint [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [13:0] index;
      logic [23:0] bytes;
      logic empty;
      logic in_window;
      logic words_saturate;
      index = beat_data[64*r+50 +: 14] - alloc_base_q;
      bytes = beat_data[64*r +: 24];
      empty = bytes == '0;
      in_window = index[13:10] == 4'd0;
      words_saturate = (bytes[23:18] != '0) | ((bytes[17:2] == 16'hFFFF) & (bytes[1:0] != 2'd0));
      record_candidate[r] = beat_valid & ~empty & in_window;
      record_id_drop[r] = beat_valid & ~empty & ~in_window;
      record_lane[r] = index[LANE_BITS-1:0];
      record_hint[r].row = 9'(index[9:LANE_BITS]);
      record_hint[r].frame = beat_data[64*r+34 +: 16];
      record_hint[r].words = words_saturate ? 16'hFFFF : bytes[17:2] + 16'(bytes[1:0] != 2'd0);
    end
  end

  // Decode register
  logic decode_clk;
  logic decode_valid;
  logic [1:0] decode_candidate;
  logic [1:0] decode_id_drop;
  logic [LANE_BITS-1:0] decode_lane [2];
  hint_t decode_hint [2];

  clock_gate u_decode_gate (
    .clk(clk),
    .enable(beat_valid | rst),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      decode_candidate <= '0;
      decode_id_drop <= '0;
    end else begin
      decode_valid <= beat_valid;
      decode_candidate <= record_candidate;
      decode_id_drop <= record_id_drop;
    end
  end

  always_ff @(posedge decode_clk) begin
    decode_lane <= record_lane;
    decode_hint <= record_hint;
  end

  // Frame window against the last pass start. The check sits one stage after
  // the decode, because last_frame reaches this end of the strip through a
  // wire stage, so a beat accepted on the edge after the one that sampled
  // frame_start already sees the new frame.
  logic [1:0] in_frames;
  logic [1:0] frame_drop;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [15:0] distance;
      distance = decode_hint[r].frame - last_frame_q;
      in_frames[r] = any_pass_q & (distance >= 16'd2) & (distance <= 16'd5);
    end
  end

  assign frame_drop = decode_candidate & ~in_frames;

  logic check_clk;
  logic [1:0] check_keep;
  logic [LANE_BITS-1:0] check_lane [2];
  hint_t check_hint [2];

  clock_gate u_check_gate (
    .clk(clk),
    .enable(decode_valid | rst),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_keep <= '0;
      id_drop_count <= '0;
      frame_drop_count <= '0;
    end else begin
      check_keep <= decode_candidate & in_frames;
      id_drop_count <= 2'(decode_id_drop[0]) + 2'(decode_id_drop[1]);
      frame_drop_count <= 2'(frame_drop[0]) + 2'(frame_drop[1]);
    end
  end

  always_ff @(posedge check_clk) begin
    check_lane <= decode_lane;
    check_hint <= decode_hint;
  end

  // Queue per lane and credit-limited send
  logic [LANES-1:0] room;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic take_first;
    logic take_second;
    logic [1:0] write_count;
    hint_t first_hint;
    logic [QUEUE_BITS-1:0] write_pointer;
    logic [QUEUE_BITS-1:0] read_pointer;
    logic [QUEUE_BITS:0] count;
    logic [2:0] credit;
    logic send;
    logic output_clk;
    hint_t output_hint;
    hint_t rows [QUEUE_DEPTH];

    logic [1:0] decode_count;

    assign take_first = check_keep[0] & (check_lane[0] == LANE_BITS'(l));
    assign take_second = check_keep[1] & (check_lane[1] == LANE_BITS'(l));
    assign write_count = 2'(take_first) + 2'(take_second);
    assign first_hint = take_first ? check_hint[0] : check_hint[1];
    assign decode_count = 2'(decode_candidate[0] & (decode_lane[0] == LANE_BITS'(l))) + 2'(decode_candidate[1] & (decode_lane[1] == LANE_BITS'(l)));
    assign send = (count != '0) & (credit != 3'd0);

    // Room for the records in flight and one more beat
    assign room[l] = (count + (QUEUE_BITS+1)'(write_count) + (QUEUE_BITS+1)'(decode_count) + (QUEUE_BITS+1)'({beat_valid, 1'b0})
                      + (QUEUE_BITS+1)'({cti_ready, 1'b0})) <= (QUEUE_BITS+1)'(QUEUE_DEPTH - 2);

    for (genvar r = 0; r < QUEUE_DEPTH; r++) begin : gen_row
      logic row_first;
      logic row_second;
      logic row_clk;
      hint_t row_hint;

      assign row_first = (write_count != 2'd0) & (write_pointer == QUEUE_BITS'(r));
      assign row_second = (write_count == 2'd2) & (advance(write_pointer, 2'd1) == QUEUE_BITS'(r));

      clock_gate u_row_gate (
        .clk(clk),
        .enable(row_first | row_second | rst),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_hint <= row_first ? first_hint : check_hint[1];
      end

      assign rows[r] = row_hint;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        credit <= 3'(CREDITS);
        hint_valid[l] <= 1'b0;
      end else begin
        write_pointer <= advance(write_pointer, write_count);
        read_pointer <= advance(read_pointer, 2'(send));
        count <= count + (QUEUE_BITS+1)'(write_count) - (QUEUE_BITS+1)'(send);
        credit <= credit - 3'(send) + 3'(credit_return[l]);
        hint_valid[l] <= send;
      end
    end

    clock_gate u_output_gate (
      .clk(clk),
      .enable(send | rst),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_hint <= rows[read_pointer];
    end

    assign hint[l] = output_hint;
  end

  // Ready for the next beat
  always_ff @(posedge clk) begin
    if (rst) begin
      cti_ready <= 1'b0;
    end else begin
      cti_ready <= init_done_q & (&room);
    end
  end

endmodule
