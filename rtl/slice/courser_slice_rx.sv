// -----------------------------------------------------------------------------
// courser_slice_rx.sv   Receive path of one instance
// -----------------------------------------------------------------------------

module courser_slice_rx #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [131:0] slot_blocks,
  input  logic [1:0]   slot_valid,
  input  logic [19:0]  marker_period,
  output logic         shim_valid,
  input  logic         shim_ready,
  output logic [256:0] shim_data,
  output logic         shim_am,
  output logic [8:0]   fill,
  output logic [1:0]   overflow_blocks,
  output logic         shim_block,
  input  logic         generator_enable,
  input  logic         checker_enable,
  output logic         checker_locked,
  output logic [8:0]   checker_errors,
  output logic         checker_loss
);

  localparam int REVISION = courser_revision_pkg::REVISION;

  // Each scheduled block holds a queue credit for five cycles, from the read
  // decision to the shim register, so the depth sets the peak rate to depth/5
  // blocks per cycle (one per cycle at four lanes)
  localparam int QUEUE_DEPTH = LANES + 1;

  // ---------------------------------------------------------------------------
  // Gather
  // ---------------------------------------------------------------------------

  logic         room_first;
  logic         room_second;
  logic [1:0]   accepted;
  logic         word_done;
  logic [255:0] word_payload;
  logic [10:0]  word_flags;

  courser_slice_rx_gather u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_blocks  (slot_blocks),
    .slot_valid   (slot_valid),
    .room_first   (room_first),
    .room_second  (room_second),
    .accepted     (accepted),
    .dropped      (overflow_blocks),
    .word_done    (word_done),
    .word_payload (word_payload),
    .word_flags   (word_flags)
  );

  // Fill counts every block from the gather to the shim
  logic [8:0] fill_next;

  assign fill_next = fill + 9'(accepted) - (shim_block ? 9'd4 : 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill        <= 9'd0;
      room_first  <= 1'b1;
      room_second <= 1'b1;
    end else begin
      fill        <= fill_next;
      room_first  <= fill_next < 9'd256;
      room_second <= fill_next < 9'd255;
    end
  end

  // ---------------------------------------------------------------------------
  // Marker period sequence
  // ---------------------------------------------------------------------------

  logic        started;
  logic        period_start;
  logic [2:0]  markers_left;
  logic [19:0] positions_left;
  logic        next_marker;
  logic [2:0]  outstanding;
  logic [6:0]  stored_words;
  logic        sram_write;
  logic        schedule_allowed;
  logic        schedule_marker;
  logic        schedule_data;
  logic        schedule;
  logic        pop;

  assign next_marker      = period_start || (markers_left != 3'd0);
  assign schedule_allowed = started && (outstanding < 3'(QUEUE_DEPTH));
  assign schedule_marker  = schedule_allowed && next_marker;

  // Writes take the SRAM port first, because a received block cannot wait
  assign schedule_data = schedule_allowed && !next_marker && !word_done
                      && ((stored_words != 7'd0) || sram_write);
  assign schedule      = schedule_marker || schedule_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started        <= 1'b0;
      period_start   <= 1'b1;
      markers_left   <= 3'd0;
      positions_left <= 20'd0;
      outstanding    <= 3'd0;
    end else begin
      if (accepted != 2'd0) begin
        started <= 1'b1;
      end
      if (schedule && period_start) begin
        period_start   <= 1'b0;
        markers_left   <= 3'd4;
        positions_left <= marker_period - 20'd1;
      end else if (schedule) begin
        period_start   <= positions_left == 20'd1;
        positions_left <= positions_left - 20'd1;
        if (markers_left != 3'd0) begin
          markers_left <= markers_left - 3'd1;
        end
      end
      outstanding <= outstanding + 3'(schedule) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------

  logic         sram_enable;
  logic [5:0]   sram_address;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [255:0] sram_payload;
  logic [20:0]  sram_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable   <= 1'b0;
      sram_write    <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored_words  <= 7'd0;
    end else begin
      sram_enable   <= word_done || schedule_data;
      sram_write    <= word_done;
      write_pointer <= write_pointer + 6'(word_done);
      read_pointer  <= read_pointer + 6'(schedule_data);
      stored_words  <= stored_words + 7'(sram_write) - 7'(schedule_data);
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= word_done ? write_pointer : read_pointer;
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
    .write_data ({10'd0, word_flags}),
    .read_data  (sram_flags)
  );

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  logic         port_item;
  logic         port_marker;
  logic         return_item;
  logic         return_marker;
  logic         queue_item;
  logic         queue_marker;
  logic [255:0] read_payload;
  logic [10:0]  read_flags;
  logic         read_clk;
  logic [256:0] transcoded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_item   <= 1'b0;
      return_item <= 1'b0;
      queue_item  <= 1'b0;
    end else begin
      port_item   <= schedule;
      return_item <= port_item;
      queue_item  <= return_item;
    end
  end

  always_ff @(posedge clk) begin
    port_marker   <= schedule_marker;
    return_marker <= port_marker;
    queue_marker  <= return_marker;
  end

  // Read registers sit beside the macro pins
  courser_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (return_item && !return_marker),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_payload <= sram_payload;
    read_flags   <= sram_flags[10:0];
  end

  // The final revision decodes the transcoder's selects ahead of the read
  // register, where the SRAM path has time to spare, because the checker
  // behind the transcoder needs its payload early in the cycle
  logic [6:0] read_controls;

  if (REVISION != 0) begin : g_read_controls
    logic       all_data;
    logic [1:0] first_control;

    assign all_data      = sram_flags[8];
    assign first_control = sram_flags[10:9];

    always_ff @(posedge read_clk) begin
      for (int k = 0; k < 4; k++) begin
        read_controls[k] <= !all_data && (first_control == 2'(k));
      end
      for (int k = 0; k < 3; k++) begin
        read_controls[4+k] <= !all_data && (first_control > 2'(k));
      end
    end
  end else begin : g_no_read_controls
    assign read_controls = 7'd0;
  end

  courser_slice_rx_transcoder u_transcoder (
    .payload  (read_payload),
    .flags    (read_flags),
    .controls (read_controls),
    .block    (transcoded)
  );

  courser_slice_rx_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .generator_enable (generator_enable),
    .push             (queue_item),
    .push_marker      (queue_marker),
    .push_block       (transcoded),
    .pop              (pop),
    .shim_valid       (shim_valid),
    .shim_ready       (shim_ready),
    .shim_data        (shim_data),
    .shim_am          (shim_am),
    .data_taken       (shim_block)
  );

  // ---------------------------------------------------------------------------
  // Pattern checker
  // ---------------------------------------------------------------------------

  // Blocks are checked as they enter the queue, which the shim drains in order
  if (REVISION != 0) begin : g_checker
    courser_slice_prbs_checker u_checker (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (checker_enable),
      .check   (queue_item && !queue_marker),
      .payload (transcoded[256:1]),
      .locked  (checker_locked),
      .errors  (checker_errors),
      .loss    (checker_loss)
    );
  end else begin : g_no_checker
    assign checker_locked = 1'b0;
    assign checker_errors = 9'd0;
    assign checker_loss   = 1'b0;
  end

endmodule
