// -----------------------------------------------------------------------------
// courser_slice_rx_transcoder.sv   Four 66b blocks to one 257b block
// -----------------------------------------------------------------------------

module courser_slice_rx_transcoder (
  input  logic [255:0] payload,
  input  logic [10:0]  flags,
  input  logic [6:0]   controls,
  output logic [256:0] block
);

  localparam int REVISION = courser_revision_pkg::REVISION;

  logic       all_data;
  logic [1:0] first_control;
  logic [3:0] data_flags;
  logic [3:0] before_control;
  logic [3:0] at_control;

  assign all_data      = flags[8];
  assign first_control = flags[10:9];

  for (genvar k = 0; k < 4; k++) begin : g_flags
    assign data_flags[k]     = !flags[2 * k];
    if (k < 3) begin : g_before
      if (REVISION != 0) begin : g_decoded
        assign before_control[k] = controls[4+k];
      end else begin : g_undecoded
        assign before_control[k] = !all_data && (first_control > 2'(k));
      end
    end else begin : g_last_before
      assign before_control[k] = 1'b0;
    end
    if (REVISION != 0) begin : g_decoded
      assign at_control[k] = controls[k];
    end else begin : g_undecoded
      assign at_control[k] = !all_data && (first_control == 2'(k));
    end
  end

  // Header bits
  assign block[0]   = all_data;
  assign block[4:1] = all_data ? payload[3:0] : data_flags;

  // Payloads ahead of the first control block move up by one nibble, and that
  // block loses its payload bits 7:4
  for (genvar k = 0; k < 4; k++) begin : g_block
    localparam int BASE = 64 * k;

    assign block[BASE+8:BASE+5]  = (before_control[k] || at_control[k]) ? payload[BASE+3:BASE]
                                                                        : payload[BASE+7:BASE+4];
    assign block[BASE+64:BASE+9] = before_control[k] ? payload[BASE+59:BASE+4]
                                                     : payload[BASE+63:BASE+8];

    if (k < 3) begin : g_boundary
      assign block[BASE+68:BASE+65] = before_control[k] ? payload[BASE+63:BASE+60]
                                                        : payload[BASE+67:BASE+64];
    end
  end

endmodule
