// Reset X check bench

`timescale 1ns/1ps

module xreset_tb;

  parameter real CORE_HALF = 0.65;
  parameter real FABRIC_HALF = 1.0;
  parameter real CORE_RELEASE = 20.35;
  parameter real FABRIC_RELEASE = 23.7;
  parameter integer RUN_CYCLES = 2000;
  parameter integer FRAME_CYCLES = 160;
  parameter integer READ_CYCLE = 300;

  // Drive every input idle or unknown
  reg core_clk = 1'b0;
  reg ahb_hclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ahb_hreset_n = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  reg cti_valid = 1'b0;
  wire cti_ready;
  reg [127:0] cti_data = {128{1'bx}};

  reg [3:0] dbru_valid = 4'd0;
  wire [3:0] dbru_ready;
  reg [39:0] dbru_data [0:3];

  wire [3:0] alloc_valid;
  // Hold framers 2 and 3 not ready, so that the framer wait also runs
  reg [3:0] alloc_ready = 4'b0011;
  wire [63:0] alloc_data [0:3];
  wire [3:0] alloc_last;

  reg frame_start = 1'b0;
  reg [15:0] frame_index = {16{1'bx}};

  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = {16{1'bx}};
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'bx;
  reg [2:0] ahb_hsize = 3'bxxx;
  reg [2:0] ahb_hburst = 3'bxxx;
  reg [3:0] ahb_hprot = 4'bxxxx;
  reg [31:0] ahb_hwdata = {32{1'bx}};
  reg ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Leave the report data unknown
  initial begin
    dbru_data[0] = {40{1'bx}};
    dbru_data[1] = {40{1'bx}};
    dbru_data[2] = {40{1'bx}};
    dbru_data[3] = {40{1'bx}};
  end

  dba_engine dut (
    .core_clk(core_clk),
    .ahb_hclk(ahb_hclk),
    .core_rst_n(core_rst_n),
    .ahb_hreset_n(ahb_hreset_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cti_valid(cti_valid),
    .cti_ready(cti_ready),
    .cti_data(cti_data),
    .dbru0_valid(dbru_valid[0]),
    .dbru0_ready(dbru_ready[0]),
    .dbru0_data(dbru_data[0]),
    .dbru1_valid(dbru_valid[1]),
    .dbru1_ready(dbru_ready[1]),
    .dbru1_data(dbru_data[1]),
    .dbru2_valid(dbru_valid[2]),
    .dbru2_ready(dbru_ready[2]),
    .dbru2_data(dbru_data[2]),
    .dbru3_valid(dbru_valid[3]),
    .dbru3_ready(dbru_ready[3]),
    .dbru3_data(dbru_data[3]),
    .alloc0_valid(alloc_valid[0]),
    .alloc0_ready(alloc_ready[0]),
    .alloc0_data(alloc_data[0]),
    .alloc0_last(alloc_last[0]),
    .alloc1_valid(alloc_valid[1]),
    .alloc1_ready(alloc_ready[1]),
    .alloc1_data(alloc_data[1]),
    .alloc1_last(alloc_last[1]),
    .alloc2_valid(alloc_valid[2]),
    .alloc2_ready(alloc_ready[2]),
    .alloc2_data(alloc_data[2]),
    .alloc2_last(alloc_last[2]),
    .alloc3_valid(alloc_valid[3]),
    .alloc3_ready(alloc_ready[3]),
    .alloc3_data(alloc_data[3]),
    .alloc3_last(alloc_last[3]),
    .frame_start(frame_start),
    .frame_index(frame_index),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // Run both clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) ahb_hclk = ~ahb_hclk;

  // Release the resets away from either clock edge
  initial begin
    #(CORE_RELEASE) core_rst_n = 1'b1;
  end

  initial begin
    #(FABRIC_RELEASE) ahb_hreset_n = 1'b1;
  end

  // Count edges from time zero and from each release
  integer core_edge = 0;
  integer fabric_edge = 0;
  integer core_cycle = 0;
  integer fabric_cycle = 0;

  // Pulse frame_start as the framers do, reset included
  integer frame_count = 0;
  integer frame_wait = 5;

  always @(posedge core_clk) begin
    frame_start <= 1'b0;
    frame_index <= {16{1'bx}};
    frame_wait = frame_wait - 1;
    if (frame_wait == 0) begin
      frame_wait = FRAME_CYCLES;
      frame_start <= 1'b1;
      frame_index <= frame_count[15:0];
      frame_count = frame_count + 1;
    end
  end

  // Start up as firmware does: read STATUS, enable the engine and all ports, read CTRL back
  reg read_phase = 1'b0;
  integer accesses_done = 0;

  task ahb_access(input write, input [15:0] address, input [31:0] data);
    begin
      ahb_hsel <= 1'b1;
      ahb_haddr <= address;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= write;
      ahb_hsize <= 3'd2;
      ahb_hburst <= 3'd0;
      ahb_hprot <= 4'b0011;
      @(posedge ahb_hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge ahb_hclk);

      // Wait out the data phase
      ahb_hsel <= 1'b0;
      ahb_haddr <= {16{1'bx}};
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'bx;
      ahb_hsize <= 3'bxxx;
      ahb_hburst <= 3'bxxx;
      ahb_hprot <= 4'bxxxx;
      ahb_hwdata <= write ? data : {32{1'bx}};
      read_phase <= !write;
      @(posedge ahb_hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge ahb_hclk);
      $display("AHB %s %h ended at fabric cycle %0d: hresp %b, hrdata %h", write ? "write" : "read ", address,
               fabric_cycle, ahb_hresp, ahb_hrdata);
      ahb_hwdata <= {32{1'bx}};
      read_phase <= 1'b0;
      accesses_done = accesses_done + 1;
    end
  endtask

  initial begin
    wait (fabric_cycle >= READ_CYCLE);
    @(posedge ahb_hclk);
    ahb_access(1'b0, 16'h6014, 32'd0);
    ahb_access(1'b1, 16'h6000, 32'h0000_00F1);
    ahb_access(1'b0, 16'h6000, 32'd0);
  end

  // Gather the control outputs
  localparam integer CORE_OUTPUTS = 17;
  localparam integer FABRIC_OUTPUTS = 3;

  wire [CORE_OUTPUTS-1:0] core_value;
  wire [CORE_OUTPUTS-1:0] core_known;
  wire [FABRIC_OUTPUTS-1:0] fabric_value;
  wire [FABRIC_OUTPUTS-1:0] fabric_known;

  assign core_value[0] = cti_ready;
  assign core_value[4:1] = dbru_ready;
  assign core_value[8:5] = alloc_valid;
  assign core_value[12:9] = alloc_last;
  assign core_value[16:13] = 4'd0;
  assign fabric_value = {1'b0, ahb_hresp, ahb_hreadyout};

  genvar i;
  generate
    for (i = 0; i < 13; i = i + 1) begin : gen_core_known
      assign core_known[i] = (core_value[i] === 1'b0) || (core_value[i] === 1'b1);
    end
    for (i = 0; i < 4; i = i + 1) begin : gen_data_known
      assign core_known[13 + i] = (alloc_valid[i] !== 1'b1) || (^alloc_data[i] !== 1'bx);
    end
  endgenerate

  assign fabric_known[0] = (ahb_hreadyout === 1'b0) || (ahb_hreadyout === 1'b1);
  assign fabric_known[1] = (ahb_hresp === 1'b0) || (ahb_hresp === 1'b1);
  assign fabric_known[2] = !(read_phase && ahb_hreadyout === 1'b1) || (^ahb_hrdata !== 1'bx);

  function [8*16-1:0] core_name(input integer index);
    case (index)
      0: core_name = "cti_ready";
      1: core_name = "dbru0_ready";
      2: core_name = "dbru1_ready";
      3: core_name = "dbru2_ready";
      4: core_name = "dbru3_ready";
      5: core_name = "alloc0_valid";
      6: core_name = "alloc1_valid";
      7: core_name = "alloc2_valid";
      8: core_name = "alloc3_valid";
      9: core_name = "alloc0_last";
      10: core_name = "alloc1_last";
      11: core_name = "alloc2_last";
      12: core_name = "alloc3_last";
      13: core_name = "alloc0_data";
      14: core_name = "alloc1_data";
      15: core_name = "alloc2_data";
      default: core_name = "alloc3_data";
    endcase
  endfunction

  function [8*16-1:0] fabric_name(input integer index);
    case (index)
      0: fabric_name = "ahb_hreadyout";
      1: fabric_name = "ahb_hresp";
      default: fabric_name = "ahb_hrdata";
    endcase
  endfunction

  // Check the ready and valid outputs and the AHB response during a reset, from the third edge
  // after the pin falls, as the interface defines them there
  localparam [CORE_OUTPUTS-1:0] CORE_IN_RESET = 17'h001FF;
  localparam [CORE_OUTPUTS-1:0] CORE_RESET_VALUE = 17'h00000;
  localparam [FABRIC_OUTPUTS-1:0] FABRIC_IN_RESET = 3'b011;
  localparam [FABRIC_OUTPUTS-1:0] FABRIC_RESET_VALUE = 3'b001;
  localparam integer RESET_EFFECT_EDGES = 3;

  integer core_samples [0:CORE_OUTPUTS-1];
  integer core_first [0:CORE_OUTPUTS-1];
  integer core_reset_samples [0:CORE_OUTPUTS-1];
  integer core_reset_first [0:CORE_OUTPUTS-1];
  integer fabric_samples [0:FABRIC_OUTPUTS-1];
  integer fabric_first [0:FABRIC_OUTPUTS-1];
  integer fabric_reset_samples [0:FABRIC_OUTPUTS-1];
  integer fabric_reset_first [0:FABRIC_OUTPUTS-1];
  integer k;

  initial begin
    for (k = 0; k < CORE_OUTPUTS; k = k + 1) begin
      core_samples[k] = 0;
      core_first[k] = -1;
      core_reset_samples[k] = 0;
      core_reset_first[k] = -1;
    end
    for (k = 0; k < FABRIC_OUTPUTS; k = k + 1) begin
      fabric_samples[k] = 0;
      fabric_first[k] = -1;
      fabric_reset_samples[k] = 0;
      fabric_reset_first[k] = -1;
    end
  end

  // Count and sample at each rising edge, before the edge updates the DUT
  integer j;
  integer n;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (core_rst_n) core_cycle = core_cycle + 1;
    for (j = 0; j < CORE_OUTPUTS; j = j + 1) begin
      if (!core_rst_n && CORE_IN_RESET[j] && core_edge > RESET_EFFECT_EDGES) begin
        core_reset_samples[j] = core_reset_samples[j] + 1;
        if (core_value[j] !== CORE_RESET_VALUE[j] && core_reset_first[j] < 0) core_reset_first[j] = core_edge;
      end
      if (core_rst_n && (j < 13 || alloc_valid[j - 13] === 1'b1)) begin
        core_samples[j] = core_samples[j] + 1;
        if (!core_known[j] && core_first[j] < 0) core_first[j] = core_cycle;
      end
    end
  end

  always @(posedge ahb_hclk) begin
    fabric_edge = fabric_edge + 1;
    if (ahb_hreset_n) fabric_cycle = fabric_cycle + 1;
    for (n = 0; n < FABRIC_OUTPUTS; n = n + 1) begin
      if (!ahb_hreset_n && FABRIC_IN_RESET[n] && fabric_edge > RESET_EFFECT_EDGES) begin
        fabric_reset_samples[n] = fabric_reset_samples[n] + 1;
        if (fabric_value[n] !== FABRIC_RESET_VALUE[n] && fabric_reset_first[n] < 0) fabric_reset_first[n] = fabric_edge;
      end
      if (ahb_hreset_n && (n < 2 || (read_phase && ahb_hreadyout === 1'b1))) begin
        fabric_samples[n] = fabric_samples[n] + 1;
        if (!fabric_known[n] && fabric_first[n] < 0) fabric_first[n] = fabric_cycle;
      end
    end
  end

  // Show each structure when it is first presented
  reg [3:0] presented = 4'd0;
  integer port;

  always @(posedge core_clk) begin
    for (port = 0; port < 4; port = port + 1) begin
      if (alloc_valid[port] === 1'b1 && !presented[port]) begin
        $display("alloc%0d presents %h, last %b, at core cycle %0d", port, alloc_data[port], alloc_last[port],
                 core_cycle);
      end
      presented[port] <= (alloc_valid[port] === 1'b1) && (alloc_ready[port] !== 1'b1);
    end
  end

  // Report every checked output
  integer failures = 0;

  task report(input [8*16-1:0] name, input [8*6-1:0] clock, input integer samples, input integer first,
              input integer reset_samples, input integer reset_first, input in_reset, input expected);
    begin
      if (in_reset && reset_first >= 0) begin
        $display("  %16s  %6s  FAIL  not %b at edge %0d of the reset", name, clock, expected, reset_first);
        failures = failures + 1;
      end else if (in_reset) begin
        $display("  %16s  %6s  ok    %b during the reset (%0d edges)", name, clock, expected, reset_samples);
      end
      if (samples == 0) begin
        $display("  %16s  %6s  FAIL  never checked, no valid structure or read data phase", name, clock);
        failures = failures + 1;
      end else if (first >= 0) begin
        $display("  %16s  %6s  FAIL  first unknown at cycle %0d after the release", name, clock, first);
        failures = failures + 1;
      end else begin
        $display("  %16s  %6s  ok    known at %0d sampled edges", name, clock, samples);
      end
    end
  endtask

  initial begin
    $display("Core reset released at %0.2f ns, fabric reset at %0.2f ns", CORE_RELEASE, FABRIC_RELEASE);
    wait (core_cycle == RUN_CYCLES);
    @(negedge core_clk);

    $display("Checked outputs after %0d core cycles:", RUN_CYCLES);
    for (k = 0; k < CORE_OUTPUTS; k = k + 1) begin
      report(core_name(k), "core", core_samples[k], core_first[k], core_reset_samples[k], core_reset_first[k],
             CORE_IN_RESET[k], CORE_RESET_VALUE[k]);
    end
    for (k = 0; k < FABRIC_OUTPUTS; k = k + 1) begin
      report(fabric_name(k), "fabric", fabric_samples[k], fabric_first[k], fabric_reset_samples[k],
             fabric_reset_first[k], FABRIC_IN_RESET[k], FABRIC_RESET_VALUE[k]);
    end

    // Fail a stalled start-up, which would leave hrdata unchecked
    if (accesses_done != 3) begin
      $display("  AHB start-up stalled after %0d of 3 accesses", accesses_done);
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL: %0d checks", failures);
    end
    $finish;
  end

endmodule
