// -----------------------------------------------------------------------------
// courser_slice_registers.sv   Slice register ring node and registers
// -----------------------------------------------------------------------------

module courser_slice_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [42:0] ring_req_in,
  output logic [42:0] ring_req_out,
  input  logic [33:0] ring_rsp_in,
  output logic [33:0] ring_rsp_out,
  input  logic [8:0]  rx_fill,
  input  logic [8:0]  tx_fill,
  input  logic        tx_started,
  input  logic [1:0]  rx_overflow_blocks,
  input  logic        rx_shim_block,
  input  logic        tx_shim_block,
  input  logic [1:0]  tx_underflow_blocks,
  output logic [19:0] marker_period,
  output logic [7:0]  tx_start_fill,
  output logic        rx_generator_enable,
  output logic        rx_checker_enable,
  output logic        tx_generator_enable,
  output logic        tx_checker_enable,
  input  logic        rx_checker_locked,
  input  logic [8:0]  rx_checker_errors,
  input  logic        rx_checker_loss,
  input  logic        tx_checker_locked,
  input  logic [8:0]  tx_checker_errors,
  input  logic        tx_checker_loss
);

  localparam int REVISION = courser_revision_pkg::REVISION;

  localparam logic [5:0] INDEX_STATUS         = 6'd0;
  localparam logic [5:0] INDEX_MARKER_PERIOD  = 6'd1;
  localparam logic [5:0] INDEX_TX_START_FILL  = 6'd2;
  localparam logic [5:0] INDEX_RX_OVERFLOW    = 6'd3;
  localparam logic [5:0] INDEX_RX_SHIM_BLOCKS = 6'd4;
  localparam logic [5:0] INDEX_TX_SHIM_BLOCKS = 6'd5;
  localparam logic [5:0] INDEX_TX_UNDERFLOW   = 6'd6;

  localparam logic [5:0] INDEX_PRBS_SELECT       = 6'd7;
  localparam logic [5:0] INDEX_PRBS_STATUS       = 6'd8;
  localparam logic [5:0] INDEX_RX_PRBS_ERRORS    = 6'd9;
  localparam logic [5:0] INDEX_RX_PRBS_LOCK_LOSS = 6'd10;
  localparam logic [5:0] INDEX_TX_PRBS_ERRORS    = 6'd11;
  localparam logic [5:0] INDEX_TX_PRBS_LOCK_LOSS = 6'd12;

  localparam logic [5:0] INDEX_LAST = (REVISION != 0) ? INDEX_TX_PRBS_LOCK_LOSS : INDEX_TX_UNDERFLOW;

  // ---------------------------------------------------------------------------
  // Ring inputs
  // ---------------------------------------------------------------------------

  logic        request_valid;
  logic        request_write;
  logic [2:0]  request_hop;
  logic [5:0]  request_index;
  logic [31:0] request_data;
  logic        passing_valid;
  logic [32:0] passing_fields;

  // No reset here, so that a request sampled together with the release of
  // rst_n is performed
  always_ff @(posedge clk) begin
    request_valid  <= ring_req_in[42];
    passing_valid  <= ring_rsp_in[33];
    request_write  <= ring_req_in[41];
    request_hop    <= ring_req_in[40:38];
    request_index  <= ring_req_in[37:32];
    request_data   <= ring_req_in[31:0];
    passing_fields <= ring_rsp_in[32:0];
  end

  // ---------------------------------------------------------------------------
  // Local access
  // ---------------------------------------------------------------------------

  logic local_access;
  logic local_write;
  logic known_index;

  assign local_access = request_valid && (request_hop == 3'd0);
  assign local_write  = local_access && request_write;
  assign known_index  = request_index <= INDEX_LAST;

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_period <= 20'd81920;
      tx_start_fill <= 8'd48;
    end else begin
      if (local_write && (request_index == INDEX_MARKER_PERIOD)) begin
        marker_period <= request_data[19:0];
      end
      if (local_write && (request_index == INDEX_TX_START_FILL)) begin
        tx_start_fill <= request_data[7:0];
      end
    end
  end

  // Event capture
  logic [1:0] rx_overflow_event;
  logic       rx_shim_event;
  logic       tx_shim_event;
  logic [1:0] tx_underflow_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_overflow_event  <= 2'd0;
      rx_shim_event      <= 1'b0;
      tx_shim_event      <= 1'b0;
      tx_underflow_event <= 2'd0;
    end else begin
      rx_overflow_event  <= rx_overflow_blocks;
      rx_shim_event      <= rx_shim_block;
      tx_shim_event      <= tx_shim_block;
      tx_underflow_event <= tx_underflow_blocks;
    end
  end

  // Counters
  logic [31:0] rx_overflow_count;
  logic [31:0] rx_shim_count;
  logic [31:0] tx_shim_count;
  logic [31:0] tx_underflow_count;

  courser_slice_counter u_rx_overflow (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (local_write && (request_index == INDEX_RX_OVERFLOW)),
    .increment (rx_overflow_event),
    .count     (rx_overflow_count)
  );

  courser_slice_counter u_rx_shim_blocks (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (local_write && (request_index == INDEX_RX_SHIM_BLOCKS)),
    .increment ({1'b0, rx_shim_event}),
    .count     (rx_shim_count)
  );

  courser_slice_counter u_tx_shim_blocks (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (local_write && (request_index == INDEX_TX_SHIM_BLOCKS)),
    .increment ({1'b0, tx_shim_event}),
    .count     (tx_shim_count)
  );

  courser_slice_counter u_tx_underflow (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (local_write && (request_index == INDEX_TX_UNDERFLOW)),
    .increment (tx_underflow_event),
    .count     (tx_underflow_count)
  );

  // Read selection
  logic [31:0] read_data;

  always_comb begin
    case (request_index)
      INDEX_STATUS:         read_data = {tx_started, 6'd0, tx_fill, 7'd0, rx_fill};
      INDEX_MARKER_PERIOD:  read_data = {12'd0, marker_period};
      INDEX_TX_START_FILL:  read_data = {24'd0, tx_start_fill};
      INDEX_RX_OVERFLOW:    read_data = rx_overflow_count;
      INDEX_RX_SHIM_BLOCKS: read_data = rx_shim_count;
      INDEX_TX_SHIM_BLOCKS: read_data = tx_shim_count;
      INDEX_TX_UNDERFLOW:   read_data = tx_underflow_count;
      default:              read_data = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Test pattern registers
  // ---------------------------------------------------------------------------

  logic [31:0] response_data;

  if (REVISION != 0) begin : g_prbs
    logic [31:0] prbs_read_data;
    logic [31:0] rx_errors_count;
    logic [31:0] rx_lock_loss_count;
    logic [31:0] tx_errors_count;
    logic [31:0] tx_lock_loss_count;

    // Select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_generator_enable <= 1'b0;
        rx_checker_enable   <= 1'b0;
        tx_generator_enable <= 1'b0;
        tx_checker_enable   <= 1'b0;
      end else if (local_write && (request_index == INDEX_PRBS_SELECT)) begin
        rx_generator_enable <= request_data[0];
        rx_checker_enable   <= request_data[1];
        tx_generator_enable <= request_data[4];
        tx_checker_enable   <= request_data[5];
      end
    end

    // Counters
    courser_slice_prbs_counter u_rx_prbs_errors (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (local_write && (request_index == INDEX_RX_PRBS_ERRORS)),
      .increment (rx_checker_errors),
      .count     (rx_errors_count)
    );

    courser_slice_prbs_counter u_rx_prbs_lock_loss (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (local_write && (request_index == INDEX_RX_PRBS_LOCK_LOSS)),
      .increment ({8'd0, rx_checker_loss}),
      .count     (rx_lock_loss_count)
    );

    courser_slice_prbs_counter u_tx_prbs_errors (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (local_write && (request_index == INDEX_TX_PRBS_ERRORS)),
      .increment (tx_checker_errors),
      .count     (tx_errors_count)
    );

    courser_slice_prbs_counter u_tx_prbs_lock_loss (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (local_write && (request_index == INDEX_TX_PRBS_LOCK_LOSS)),
      .increment ({8'd0, tx_checker_loss}),
      .count     (tx_lock_loss_count)
    );

    // Read selection
    always_comb begin
      case (request_index)
        INDEX_PRBS_SELECT:       prbs_read_data = {26'd0, tx_checker_enable, tx_generator_enable,
                                                   2'd0, rx_checker_enable, rx_generator_enable};
        INDEX_PRBS_STATUS:       prbs_read_data = {27'd0, tx_checker_locked, 3'd0, rx_checker_locked};
        INDEX_RX_PRBS_ERRORS:    prbs_read_data = rx_errors_count;
        INDEX_RX_PRBS_LOCK_LOSS: prbs_read_data = rx_lock_loss_count;
        INDEX_TX_PRBS_ERRORS:    prbs_read_data = tx_errors_count;
        INDEX_TX_PRBS_LOCK_LOSS: prbs_read_data = tx_lock_loss_count;
        default:                 prbs_read_data = read_data;
      endcase
    end

    assign response_data = prbs_read_data;
  end else begin : g_no_prbs
    assign rx_generator_enable = 1'b0;
    assign rx_checker_enable   = 1'b0;
    assign tx_generator_enable = 1'b0;
    assign tx_checker_enable   = 1'b0;
    assign response_data       = read_data;
  end

  // ---------------------------------------------------------------------------
  // Ring outputs
  // ---------------------------------------------------------------------------

  logic        request_out_valid;
  logic [41:0] request_out_fields;
  logic        response_out_valid;
  logic [32:0] response_out_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_out_valid  <= 1'b0;
      response_out_valid <= 1'b0;
    end else begin
      request_out_valid  <= request_valid && (request_hop != 3'd0);
      response_out_valid <= local_access || passing_valid;
    end
  end

  // Only one access is on the ring, so a local response never meets a passing one
  always_ff @(posedge clk) begin
    request_out_fields <= {request_write, request_hop - 3'd1, request_index, request_data};
    if (local_access) begin
      response_out_fields <= {!known_index, request_write ? 32'd0 : response_data};
    end else begin
      response_out_fields <= passing_fields;
    end
  end

  assign ring_req_out = {request_out_valid, request_out_fields};
  assign ring_rsp_out = {response_out_valid, response_out_fields};

endmodule
