// -----------------------------------------------------------------------------
// courser_slice.sv   Instance slice partition
// -----------------------------------------------------------------------------

module courser_slice #(
  parameter int LANES       = 4,
  parameter int SCAN_CHAINS = 12
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [535:0]           chain_rx_in,
  output logic [401:0]           chain_rx_out,
  input  logic [1:0]             chain_req_in,
  output logic [1:0]             chain_req_out,
  input  logic [401:0]           chain_tx_in,
  input  logic [1:0]             chain_tx_count_in,
  output logic [535:0]           chain_tx_out,
  output logic [1:0]             chain_tx_count_out,
  input  logic [42:0]            ring_req_in,
  output logic [42:0]            ring_req_out,
  input  logic [33:0]            ring_rsp_in,
  output logic [33:0]            ring_rsp_out,
  output logic                   shim_rx_valid,
  input  logic                   shim_rx_ready,
  output logic [256:0]           shim_rx_data,
  output logic                   shim_rx_am,
  input  logic                   shim_tx_valid,
  output logic                   shim_tx_ready,
  input  logic [256:0]           shim_tx_data,
  input  logic                   shim_tx_am,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Reset capture
  // ---------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Chain stages
  // ---------------------------------------------------------------------------

  logic [131:0] receive_blocks [4];
  logic [1:0]   receive_valid [4];
  logic [1:0]   request;
  logic [131:0] transmit_blocks [3];
  logic [1:0]   transmit_valid [3];
  logic [1:0]   transmit_count;
  logic [131:0] head_blocks;
  logic [1:0]   head_valid;

  // The valid bits and counts clear while rst_n is low, so that a short core
  // reset leaves nothing in the chain. They take rst_n ahead of its capture,
  // so the first edge that samples rst_n high also takes the other inputs.
  for (genvar s = 0; s < 4; s++) begin : g_receive
    always_ff @(posedge core_clk) begin
      receive_blocks[s] <= chain_rx_in[134*s+131:134*s];
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        receive_valid[s] <= 2'd0;
      end else begin
        receive_valid[s] <= chain_rx_in[134*s+133:134*s+132];
      end
    end

    if (s > 0) begin : g_pass
      assign chain_rx_out[134*s-1:134*(s-1)] = {receive_valid[s], receive_blocks[s]};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_transmit
    always_ff @(posedge core_clk) begin
      transmit_blocks[s] <= chain_tx_in[134*s+131:134*s];
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        transmit_valid[s] <= 2'd0;
      end else begin
        transmit_valid[s] <= chain_tx_in[134*s+133:134*s+132];
      end
    end

    assign chain_tx_out[134*s+267:134*s+134] = {transmit_valid[s], transmit_blocks[s]};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request        <= 2'd0;
      transmit_count <= 2'd0;
    end else begin
      request        <= chain_req_in;
      transmit_count <= chain_tx_count_in;
    end
  end

  assign chain_req_out       = request;
  assign chain_tx_count_out  = transmit_count;
  assign chain_tx_out[133:0] = {head_valid, head_blocks};

  // ---------------------------------------------------------------------------
  // Receive and transmit paths
  // ---------------------------------------------------------------------------

  logic [19:0] marker_period;
  logic [7:0]  tx_start_fill;
  logic [8:0]  rx_fill;
  logic [8:0]  tx_fill;
  logic        tx_started;
  logic [1:0]  rx_overflow_blocks;
  logic        rx_shim_block;
  logic        tx_shim_block;
  logic [1:0]  tx_underflow_blocks;
  logic        rx_generator_enable;
  logic        rx_checker_enable;
  logic        rx_checker_locked;
  logic [8:0]  rx_checker_errors;
  logic        rx_checker_loss;
  logic        tx_generator_enable;
  logic        tx_checker_enable;
  logic        tx_checker_locked;
  logic [8:0]  tx_checker_errors;
  logic        tx_checker_loss;

  courser_slice_rx #(
    .LANES (LANES)
  ) u_rx (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .slot_blocks      (receive_blocks[0]),
    .slot_valid       (receive_valid[0]),
    .marker_period    (marker_period),
    .shim_valid       (shim_rx_valid),
    .shim_ready       (shim_rx_ready),
    .shim_data        (shim_rx_data),
    .shim_am          (shim_rx_am),
    .fill             (rx_fill),
    .overflow_blocks  (rx_overflow_blocks),
    .shim_block       (rx_shim_block),
    .generator_enable (rx_generator_enable),
    .checker_enable   (rx_checker_enable),
    .checker_locked   (rx_checker_locked),
    .checker_errors   (rx_checker_errors),
    .checker_loss     (rx_checker_loss)
  );

  courser_slice_tx u_tx (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .shim_valid       (shim_tx_valid),
    .shim_ready       (shim_tx_ready),
    .shim_data        (shim_tx_data),
    .shim_am          (shim_tx_am),
    .request_count    (transmit_count),
    .head_blocks      (head_blocks),
    .head_valid       (head_valid),
    .start_fill       (tx_start_fill),
    .fill             (tx_fill),
    .started          (tx_started),
    .shim_block       (tx_shim_block),
    .underflow_blocks (tx_underflow_blocks),
    .generator_enable (tx_generator_enable),
    .checker_enable   (tx_checker_enable),
    .checker_locked   (tx_checker_locked),
    .checker_errors   (tx_checker_errors),
    .checker_loss     (tx_checker_loss)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  courser_slice_registers u_registers (
    .clk                 (core_clk),
    .rst_n               (reset_n),
    .ring_req_in         (ring_req_in),
    .ring_req_out        (ring_req_out),
    .ring_rsp_in         (ring_rsp_in),
    .ring_rsp_out        (ring_rsp_out),
    .rx_fill             (rx_fill),
    .tx_fill             (tx_fill),
    .tx_started          (tx_started),
    .rx_overflow_blocks  (rx_overflow_blocks),
    .rx_shim_block       (rx_shim_block),
    .tx_shim_block       (tx_shim_block),
    .tx_underflow_blocks (tx_underflow_blocks),
    .marker_period       (marker_period),
    .tx_start_fill       (tx_start_fill),
    .rx_generator_enable (rx_generator_enable),
    .rx_checker_enable   (rx_checker_enable),
    .tx_generator_enable (tx_generator_enable),
    .tx_checker_enable   (tx_checker_enable),
    .rx_checker_locked   (rx_checker_locked),
    .rx_checker_errors   (rx_checker_errors),
    .rx_checker_loss     (rx_checker_loss),
    .tx_checker_locked   (tx_checker_locked),
    .tx_checker_errors   (tx_checker_errors),
    .tx_checker_loss     (tx_checker_loss)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
