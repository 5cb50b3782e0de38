// DBA engine package

package dba_pkg;

  // Sizes
  localparam int TCONTS = 1024;
  localparam int PORTS = 4;
  localparam int TCONT_BITS = 10;
  localparam int WORD_BITS = 16;

  // Pass timing
  localparam int FIRST_READ_DELAY = 8;

  // Lane latencies counted from the step_valid output of pass control
  localparam int STEP_READ_LATENCY = 3;
  localparam int GRANT_LATENCY = 9;

  // Hint record towards a lane
  typedef struct packed {
    logic [8:0] row;
    logic [15:0] frame;
    logic [15:0] words;
  } hint_t;

  // DBRu report towards a lane
  typedef struct packed {
    logic [8:0] row;
    logic [15:0] occupancy;
    logic [1:0] tag;
  } report_t;

  // Table access towards a lane
  typedef struct packed {
    logic write;
    logic ctx;
    logic [8:0] row;
    logic [1:0] word;
    logic [31:0] wdata;
  } table_req_t;

  // Grant of one lane in one step
  typedef struct packed {
    logic valid;
    logic last;
    logic live;
    logic [TCONT_BITS-1:0] tcont;
    logic [1:0] port;
    logic [15:0] size;
    logic dbru;
    logic ploam;
    logic [1:0] profile;
  } grant_t;

  // Grant slot as a builder sees it
  typedef struct packed {
    logic live;
    logic [TCONT_BITS-1:0] tcont;
    logic [15:0] size;
    logic dbru;
    logic ploam;
    logic [1:0] profile;
  } slot_t;

endpackage
