// -----------------------------------------------------------------------------
// courser_ahb_slave.sv   AHB-Lite register slave on fab_clk
// -----------------------------------------------------------------------------

module courser_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Crossing
  input  logic        core_in_reset,
  input  logic        request_free,
  output logic        request_start,
  output logic        held_write,
  output logic [2:0]  held_node,
  output logic [5:0]  held_index,
  output logic [31:0] held_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // Bit 0 is ahb_hreadyout and bit 1 is ahb_hresp.
  typedef enum logic [3:0] {
    READY        = 4'b0001,
    ERROR_FIRST  = 4'b0010,
    ERROR_LAST   = 4'b0011,
    HOLD_ADDRESS = 4'b0100,
    HOLD_DATA    = 4'b1000,
    HOLD_REQUEST = 4'b0000,
    WAIT_CORE    = 4'b1100
  } state_t;

  state_t state;
  logic   fab_rst_sync_n;
  logic   fab_reset;
  logic   take;
  logic   access_fault;
  logic   address_clk;
  logic   wdata_enable;
  logic   wdata_clk;
  logic   rdata_enable;
  logic   rdata_clk;

  // ---------------------------------------------------------------------------
  // Fabric reset
  // ---------------------------------------------------------------------------

  courser_sync u_reset_sync (
    .clk      (fab_clk),
    .data_in  (fab_rst_n),
    .data_out (fab_rst_sync_n)
  );

  // Assertion acts only once it has passed both synchronizer stages, so a
  // fall close to an edge cannot corrupt the state. Release is synchronous to
  // fab_clk and acts on the first edge that samples fab_rst_n high.
  assign fab_reset = !fab_rst_sync_n && !fab_rst_n;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  assign take = state[0] && ahb_hsel && ahb_hready && ahb_htrans[1];

  assign access_fault = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || (ahb_haddr[11:8] > 4'd5);

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  // The write data is captured on the edge after the address phase, and the
  // request waits two more cycles, so that a fabric reset asserted before the
  // data was captured reaches the state through the synchronizer and cancels
  // the access.
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      state <= READY;
    end else begin
      case (state)
        READY, ERROR_LAST: begin
          if (!take) begin
            state <= READY;
          end else if (access_fault || core_in_reset) begin
            state <= ERROR_FIRST;
          end else begin
            state <= HOLD_ADDRESS;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        HOLD_ADDRESS: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else begin
            state <= HOLD_DATA;
          end
        end
        HOLD_DATA: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else begin
            state <= HOLD_REQUEST;
          end
        end
        HOLD_REQUEST: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (request_free) begin
            state <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (response_valid && response_error) begin
            state <= ERROR_FIRST;
          end else if (response_valid) begin
            state <= READY;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  assign request_start = (state == HOLD_REQUEST) && request_free && !fab_reset;

  assign ahb_hreadyout = state[0];
  assign ahb_hresp     = state[1];

  // ---------------------------------------------------------------------------
  // Held address and write data
  // ---------------------------------------------------------------------------

  courser_clock_gate u_address_gate (
    .clk       (fab_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    held_write <= ahb_hwrite;
    held_node  <= ahb_haddr[10:8];
    held_index <= ahb_haddr[7:2];
  end

  assign wdata_enable = (state == HOLD_ADDRESS) && held_write;

  courser_clock_gate u_wdata_gate (
    .clk       (fab_clk),
    .enable    (wdata_enable),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    held_wdata <= ahb_hwdata;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign rdata_enable = (state == WAIT_CORE) && response_valid;

  courser_clock_gate u_rdata_gate (
    .clk       (fab_clk),
    .enable    (rdata_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ahb_hrdata <= response_rdata;
  end

endmodule
