// -----------------------------------------------------------------------------
// courser_slice_prbs_jump.sv   Next 256 PRBS31 bits from 31
// -----------------------------------------------------------------------------

module courser_slice_prbs_jump (
  input  logic [30:0]  state,
  output logic [255:0] pattern
);

  // Bit i of the window is b(n - 31 + i), so the state is the 31 bits before
  // the pattern and the last 31 pattern bits are the next state
  logic [286:0] window;

  assign window[30:0] = state;

  // Squaring x^31 + x^28 + 1 gives b(n) = b(n - 31s) xor b(n - 28s) for s a
  // power of two. Taking the longest stride that stays in the window keeps
  // every bit within four XOR gates of the state, at one gate a bit.
  for (genvar i = 31; i < 287; i++) begin : g_bit
    localparam int STRIDE = (i >= 248) ? 8 : (i >= 124) ? 4 : (i >= 62) ? 2 : 1;

    assign window[i] = window[i-31*STRIDE] ^ window[i-28*STRIDE];
  end

  assign pattern = window[286:31];

endmodule
