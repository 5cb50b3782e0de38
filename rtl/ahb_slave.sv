// AHB-Lite slave, fabric side of the register crossing

module ahb_slave (
  input  logic hclk,
  input  logic rst,
  input  logic core_rst,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic req,
  output logic req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic ack,
  input  logic [31:0] ack_rdata,
  input  logic ack_error,
  input  logic core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    HOLD,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // Synchronized core status
  logic ack_sync;
  logic core_ready_sync;

  sync_2ff #(.WIDTH(2)) u_sync (
    .clk(hclk),
    .d({ack, core_ready}),
    .q({ack_sync, core_ready_sync})
  );

  // Address phase, sampled whenever this slave's data phase ends
  logic address_phase;
  logic [2:0] size;

  assign address_phase = ahb_hreadyout & ahb_hready & ahb_hsel & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      req_write <= ahb_hwrite;
      req_addr <= ahb_haddr;
      size <= ahb_hsize;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DECODE) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // Map, size, alignment and read-only checks
  logic mapped;
  logic read_only;
  logic decode_error;

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    if (req_addr[15:14] == 2'b00) begin
      mapped = 1'b1;
      read_only = req_addr[3];
    end else if (req_addr[15:13] == 3'b010) begin
      mapped = 1'b1;
      read_only = 1'b1;
    end else if (req_addr[15:8] == 8'h60) begin
      if (req_addr[7:0] <= 8'h18) begin
        mapped = 1'b1;
        read_only = (req_addr[7:0] == 8'h14) | (req_addr[7:0] == 8'h18);
      end else if (req_addr[7:6] == 2'b01) begin
        mapped = 1'b1;
      end
    end else if (req_addr[15:8] == 8'h61) begin
      mapped = (req_addr[7:0] <= 8'h20) | ((req_addr[7:0] >= 8'h30) & (req_addr[7:0] <= 8'h3C));
      read_only = 1'b1;
    end
  end

  assign decode_error = (size != 3'd2) | (req_addr[1:0] != 2'b00) | ~mapped | (req_write & read_only);

  // Transfer state
  always_ff @(posedge hclk) begin
    if (rst) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        DECODE: begin
          if (decode_error | ~core_ready_sync) begin
            state <= ERROR_FIRST;
          end else if (~ack_sync) begin
            state <= WAIT;
            req <= 1'b1;
          end else begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (core_rst | ~core_ready_sync) begin
            state <= ERROR_FIRST;
          end else if (~ack_sync) begin
            state <= WAIT;
            req <= 1'b1;
          end
        end
        WAIT: begin
          if (core_rst | ~core_ready_sync) begin
            state <= ERROR_FIRST;
            req <= 1'b0;
          end else if (ack_sync) begin
            state <= ack_error ? ERROR_FIRST : DONE;
            req <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= address_phase ? DECODE : IDLE;
        end
      endcase
    end
  end

  // Response registers
  always_ff @(posedge hclk) begin
    if (rst) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      case (state)
        DECODE: begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= decode_error | ~core_ready_sync;
        end
        HOLD: begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= core_rst | ~core_ready_sync;
        end
        WAIT: begin
          ahb_hreadyout <= ~(core_rst | ~core_ready_sync) & ack_sync & ~ack_error;
          ahb_hresp <= core_rst | ~core_ready_sync | (ack_sync & ack_error);
        end
        ERROR_FIRST: begin
          ahb_hresp <= 1'b1;
        end
        default: begin
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
          end
        end
      endcase
    end
  end

  // The response payload is held by the core while ack is high
  always_ff @(posedge hclk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else if ((state == WAIT) & ack_sync & ~ack_error & ~req_write & ~core_rst & core_ready_sync) begin
      ahb_hrdata <= ack_rdata;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
