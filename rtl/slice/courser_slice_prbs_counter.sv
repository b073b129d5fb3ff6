// -----------------------------------------------------------------------------
// courser_slice_prbs_counter.sv   Saturating pattern event counter, cleared by write
// -----------------------------------------------------------------------------

module courser_slice_prbs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [8:0]  increment,
  output logic [31:0] count
);

  // The low nine bits take the increment and the upper bits step on their
  // carry, so that the long increment runs beside the short sum. An upper part
  // of all ones stays, and the low part then saturates.
  logic [9:0]  low_sum;
  logic [22:0] high_step;
  logic        high_full;
  logic        carry;

  assign low_sum   = {1'b0, count[8:0]} + {1'b0, increment};
  assign high_step = count[31:9] + 23'd1;
  assign high_full = &count[31:9];
  assign carry     = low_sum[9];

  // An event in the clearing cycle is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {23'd0, increment};
    end else begin
      count[8:0] <= (carry && high_full) ? 9'h1FF : low_sum[8:0];
      if (carry && !high_full) begin
        count[31:9] <= high_step;
      end
    end
  end

endmodule
