// -----------------------------------------------------------------------------
// courser_slice_tx.sv   Transmit path of one instance
// -----------------------------------------------------------------------------

module courser_slice_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         shim_valid,
  output logic         shim_ready,
  input  logic [256:0] shim_data,
  input  logic         shim_am,
  input  logic [1:0]   request_count,
  output logic [131:0] head_blocks,
  output logic [1:0]   head_valid,
  input  logic [7:0]   start_fill,
  output logic [8:0]   fill,
  output logic         started,
  output logic         shim_block,
  output logic [1:0]   underflow_blocks,
  input  logic         generator_enable,
  input  logic         checker_enable,
  output logic         checker_locked,
  output logic [8:0]   checker_errors,
  output logic         checker_loss
);

  localparam int REVISION = courser_revision_pkg::REVISION;

  // ---------------------------------------------------------------------------
  // Shim capture
  // ---------------------------------------------------------------------------

  logic         offered;
  logic         ready_sampled;
  logic [256:0] input_block;
  logic         input_marker;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered       <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      offered       <= shim_valid;
      ready_sampled <= shim_ready;
    end
  end

  courser_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (shim_ready),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_block  <= shim_data;
    input_marker <= shim_am;
  end

  // Marker slots are dropped here
  assign shim_block = offered && ready_sampled && !input_marker;

  // Pattern checker
  if (REVISION != 0) begin : g_checker
    courser_slice_prbs_checker u_checker (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (checker_enable),
      .check   (shim_block),
      .payload (input_block[256:1]),
      .locked  (checker_locked),
      .errors  (checker_errors),
      .loss    (checker_loss)
    );
  end else begin : g_no_checker
    assign checker_locked = 1'b0;
    assign checker_errors = 9'd0;
    assign checker_loss   = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Transcode into the write register
  // ---------------------------------------------------------------------------

  logic         input_pending;
  logic         input_active;
  logic         word_valid;
  logic         sram_write;
  logic         word_free;
  logic         input_move;
  logic         input_pending_next;
  logic         word_valid_next;
  logic [255:0] transcoded_payload;
  logic [7:0]   transcoded_headers;
  logic [255:0] word_payload;
  logic [7:0]   word_headers;
  logic         word_clk;

  assign input_active       = shim_block || input_pending;
  assign word_free          = !word_valid || sram_write;
  assign input_move         = input_active && word_free;
  assign input_pending_next = input_active && !word_free;
  assign word_valid_next    = (word_valid && !sram_write) || input_move;

  courser_slice_tx_transcoder u_transcoder (
    .block   (input_block),
    .payload (transcoded_payload),
    .headers (transcoded_headers)
  );

  courser_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (input_move),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // The pattern takes the place of a data block as it enters the write
  // register, so the generator adds no cycle
  logic [255:0] moved_payload;
  logic [7:0]   moved_headers;

  if (REVISION != 0) begin : g_generator
    logic         input_replaced;
    logic [255:0] pattern;

    // A block is replaced when the generator is enabled as it is taken from
    // the shim, and one still waiting keeps the pattern after a disable
    always_ff @(posedge input_clk) begin
      input_replaced <= generator_enable;
    end

    courser_slice_prbs_generator u_generator (
      .clk     (clk),
      .scan_en (scan_en),
      .restart (!generator_enable && !(input_active && input_replaced)),
      .advance (input_move && input_replaced),
      .pattern (pattern)
    );

    // Four data blocks. An if, as on receive, so that an unknown flag before
    // the first capture passes the block in simulation.
    always_comb begin
      if (input_replaced) begin
        moved_payload = pattern;
        moved_headers = 8'b1010_1010;
      end else begin
        moved_payload = transcoded_payload;
        moved_headers = transcoded_headers;
      end
    end
  end else begin : g_no_generator
    assign moved_payload = transcoded_payload;
    assign moved_headers = transcoded_headers;
  end

  always_ff @(posedge word_clk) begin
    word_payload <= moved_payload;
    word_headers <= moved_headers;
  end

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------

  logic         room_for_word;
  logic         read_next;
  logic         write_next;
  logic         sram_enable;
  logic [5:0]   sram_address;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored_words;
  logic [255:0] sram_payload;
  logic [20:0]  sram_flags;

  // Reads take the port first, because the chain drains the heads at up to
  // two blocks per cycle while the shim can wait
  assign read_next  = room_for_word && ((stored_words != 7'd0) || sram_write);
  assign write_next = word_valid_next && !read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_pending <= 1'b0;
      word_valid    <= 1'b0;
      sram_enable   <= 1'b0;
      sram_write    <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored_words  <= 7'd0;
    end else begin
      input_pending <= input_pending_next;
      word_valid    <= word_valid_next;
      sram_enable   <= read_next || write_next;
      sram_write    <= write_next;
      write_pointer <= write_pointer + 6'(write_next);
      read_pointer  <= read_pointer + 6'(read_next);
      stored_words  <= stored_words + 7'(sram_write) - 7'(read_next);
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= write_next ? write_pointer : read_pointer;
  end

  courser_sram_64x256 u_payload_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (word_payload),
    .read_data  (sram_payload)
  );

  courser_sram_64x21 u_flag_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({13'd0, word_headers}),
    .read_data  (sram_flags)
  );

  // ---------------------------------------------------------------------------
  // Read-ahead and fill
  // ---------------------------------------------------------------------------

  logic [1:0] popped;

  courser_slice_tx_readahead u_readahead (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_now         (sram_enable && !sram_write),
    .sram_payload     (sram_payload),
    .sram_headers     (sram_flags[7:0]),
    .request_count    (request_count),
    .start_fill       (start_fill),
    .fill             (fill),
    .room_for_word    (room_for_word),
    .head_blocks      (head_blocks),
    .head_valid       (head_valid),
    .popped           (popped),
    .underflow_blocks (underflow_blocks),
    .started          (started)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 9'd0;
    end else begin
      fill <= fill + (sram_write ? 9'd4 : 9'd0) - 9'(popped);
    end
  end

  // ---------------------------------------------------------------------------
  // Shim ready
  // ---------------------------------------------------------------------------

  // A block taken in the next cycle must find the input register free at its
  // end, and the buffer must have room for it behind every word still on the way
  logic       input_busy_next;
  logic       word_free_next;
  logic [2:0] words_on_way;
  logic       room;

  assign input_busy_next = shim_ready || input_pending_next;
  assign word_free_next  = !word_valid_next || write_next;
  assign words_on_way    = 3'(sram_write) + 3'(word_valid_next) + 3'(input_busy_next);

  always_comb begin
    case (words_on_way)
      3'd0:    room = fill <= 9'd252;
      3'd1:    room = fill <= 9'd248;
      3'd2:    room = fill <= 9'd244;
      default: room = fill <= 9'd240;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shim_ready <= 1'b0;
    end else begin
      shim_ready <= (!input_busy_next || word_free_next) && room;
    end
  end

endmodule
