// -----------------------------------------------------------------------------
// courser_slice_rx_queue.sv   Receive output queue and shim register
// -----------------------------------------------------------------------------

module courser_slice_rx_queue #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         generator_enable,
  input  logic         push,
  input  logic         push_marker,
  input  logic [256:0] push_block,
  output logic         pop,
  output logic         shim_valid,
  input  logic         shim_ready,
  output logic [256:0] shim_data,
  output logic         shim_am,
  output logic         data_taken
);

  localparam int REVISION = courser_revision_pkg::REVISION;

  logic [256:0]     entry_block [DEPTH];
  logic [DEPTH-1:0] entry_marker;
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [2:0]       count;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [256:0] held;

    courser_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && !push_marker && (tail == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= push_block;
    end

    assign entry_block[i] = held;

    always_ff @(posedge clk) begin
      if (push && (tail == 3'(i))) begin
        entry_marker[i] <= push_marker;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // shim_rx_ready is used here before any flip-flop, because a registered ready
  // cannot move a block every cycle without offering one twice
  assign pop = (count != 3'd0) && (!shim_valid || shim_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      if (push) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Shim register
  // ---------------------------------------------------------------------------

  logic         output_clk;
  logic [256:0] head_block;
  logic         head_marker;

  always_comb begin
    head_block  = '0;
    head_marker = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == 3'(i)) begin
        head_block  = entry_block[i];
        head_marker = entry_marker[i];
      end
    end
  end

  courser_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // The pattern takes the place of a data block as it enters the shim
  // register, so the generator adds no cycle
  logic [256:0] output_block;

  if (REVISION != 0) begin : g_generator
    logic [255:0] pattern;

    courser_slice_prbs_generator u_generator (
      .clk     (clk),
      .scan_en (scan_en),
      .restart (!generator_enable),
      .advance (pop && !head_marker),
      .pattern (pattern)
    );

    // An if rather than a choice operator, so that simulation passes the block
    // as the base revision does while the enable is still unknown before reset
    always_comb begin
      if (generator_enable) begin
        output_block = {pattern, 1'b1};
      end else begin
        output_block = head_block;
      end
    end
  end else begin : g_no_generator
    assign output_block = head_block;
  end

  always_ff @(posedge output_clk) begin
    shim_data <= head_marker ? 257'd0 : output_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shim_valid <= 1'b0;
      shim_am    <= 1'b0;
      data_taken <= 1'b0;
    end else begin
      shim_valid <= pop || (shim_valid && !shim_ready);
      if (pop) begin
        shim_am <= head_marker;
      end
      data_taken <= shim_valid && shim_ready && !shim_am;
    end
  end

endmodule
