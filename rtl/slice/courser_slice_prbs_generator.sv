// -----------------------------------------------------------------------------
// courser_slice_prbs_generator.sv   PRBS31 pattern block generator
// -----------------------------------------------------------------------------

module courser_slice_prbs_generator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         advance,
  output logic [255:0] pattern
);

  // b(-31) to b(-1), the 31 bits that lead to a seed of 31 ones
  localparam logic [30:0] SEED = 31'h0E38E38E;

  logic [30:0] state;

  courser_slice_prbs_jump u_jump (
    .state   (state),
    .pattern (pattern)
  );

  // The state takes a gated clock, so that the advance, which on receive
  // follows the shim's ready within the cycle, drives one gate rather than the
  // enable of each state bit
  logic state_clk;

  courser_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (restart || advance),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (restart) begin
      state <= SEED;
    end else begin
      state <= pattern[255:225];
    end
  end

endmodule
