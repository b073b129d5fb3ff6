// -----------------------------------------------------------------------------
// courser_reset_distribution.sv   Core reset synchronizer and distribution
// -----------------------------------------------------------------------------

module courser_reset_distribution (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       aligner_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       top_rst_n,
  output logic       core_reset_flag
);

  logic       sync_rst_n;
  logic       top_stage_rst_n;
  logic [2:0] flag_hold;

  // ---------------------------------------------------------------------------
  // Synchronizer
  // ---------------------------------------------------------------------------

  courser_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Distribution
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    aligner_rst_n   <= sync_rst_n;
    slice_rst_n     <= {4{sync_rst_n}};
    top_stage_rst_n <= sync_rst_n;
  end

  // Each partition captures rst_n in its own input flip-flop, so the top's own
  // logic takes a second stage to leave reset on the same edge.
  always_ff @(posedge core_clk) begin
    top_rst_n <= top_stage_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Core reset state for the fabric domain
  // ---------------------------------------------------------------------------

  // The flag rises on the first edge after core_rst_n falls and drops four
  // cycles after the top leaves reset. Even for the shortest pulse it is then
  // high for eight cycles (5.7 ns), so the fabric synchronizer sees it while
  // fab_clk runs at a period under eight core_clk periods.
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      flag_hold <= 3'd4;
    end else if (flag_hold != 3'd0) begin
      flag_hold <= flag_hold - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    core_reset_flag <= !sync_rst_n || !top_rst_n || (flag_hold != 3'd0);
  end

endmodule
