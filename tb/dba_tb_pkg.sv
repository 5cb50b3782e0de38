// DBA engine testbench types

package dba_tb_pkg;

  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_BUSY = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;

  class ahb_xfer;
    logic [15:0] address;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size = 3'd2;
    logic [1:0] trans = HTRANS_NONSEQ;
    logic [2:0] burst = 3'd0;
    bit check = 1;

    // Results
    bit done;
    bit aborted;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit wait_error;
    bit early_error;
    longint issued;
    longint finished;
    longint hissued;
    longint hfinished;

    function new(logic [15:0] address, bit write = 0, logic [31:0] wdata = '0);
      this.address = address;
      this.write = write;
      this.wdata = wdata;
    endfunction

    function bit is_transfer();
      return trans == HTRANS_NONSEQ || trans == HTRANS_SEQ;
    endfunction

    function string describe();
      return $sformatf("%s %04h%s", write ? "write" : "read", address, write ? $sformatf(" data %08h", wdata) : "");
    endfunction
  endclass

endpackage
