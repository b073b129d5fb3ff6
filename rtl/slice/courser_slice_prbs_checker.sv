// -----------------------------------------------------------------------------
// courser_slice_prbs_checker.sv   PRBS31 pattern checker with error count
// -----------------------------------------------------------------------------

module courser_slice_prbs_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         check,
  input  logic [255:0] payload,
  output logic         locked,
  output logic [8:0]   errors,
  output logic         loss
);

  localparam int GROUPS      = 37;
  localparam int PARTS       = 3;
  localparam int PART_GROUPS = 13;
  localparam int FAIL_ERRORS = 32;

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  logic [30:0]  reference;
  logic [255:0] expected;
  logic [255:0] difference;
  logic         tail_loadable;

  courser_slice_prbs_jump u_jump (
    .state   (reference),
    .pattern (expected)
  );

  assign difference    = payload ^ expected;
  assign tail_loadable = payload[255:225] != 31'd0;

  // Counters of seven bits, three full adders deep
  function automatic logic [1:0] add_three(input logic [2:0] bits);
    add_three = {(bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]), ^bits};
  endfunction

  function automatic logic [2:0] count_seven(input logic [6:0] bits);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] ones;
    logic [1:0] twos;

    first       = add_three(bits[2:0]);
    second      = add_three(bits[5:3]);
    ones        = add_three({bits[6], second[0], first[0]});
    twos        = add_three({ones[1], second[1], first[1]});
    count_seven = {twos, ones[0]};
  endfunction

  // The last counter takes the four bits left over
  logic [258:0] padded;
  logic [2:0]   group_count [GROUPS];

  assign padded = {3'd0, difference};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_count[g] = count_seven(padded[7*g+6:7*g]);
  end

  // ---------------------------------------------------------------------------
  // Count stage
  // ---------------------------------------------------------------------------

  logic [2:0] compared_count [GROUPS];
  logic       compared_exact;
  logic       compared_counted;
  logic       compared_lockable;
  logic [6:0] part_sum [PARTS];

  // A match is found beside the count, so that a lock acts early in the next
  // cycle
  always_ff @(posedge clk) begin
    compared_count <= group_count;
    compared_exact <= difference == 256'd0;
  end

  // Three partial sums of up to 91
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    localparam int FIRST = PART_GROUPS * p;
    localparam int LAST  = (FIRST + PART_GROUPS > GROUPS) ? GROUPS : FIRST + PART_GROUPS;

    always_comb begin
      part_sum[p] = 7'd0;
      for (int g = FIRST; g < LAST; g++) begin
        part_sum[p] = part_sum[p] + 7'(compared_count[g]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decide stage
  // ---------------------------------------------------------------------------

  logic [6:0] summed_part [PARTS];
  logic [8:0] summed_errors;
  logic       summed_counted;
  logic       failing;
  logic [1:0] failures;
  logic       loaded;
  logic       lock_now;
  logic       loss_now;
  logic       running;
  logic       counting;

  always_ff @(posedge clk) begin
    summed_part <= part_sum;
  end

  always_comb begin
    summed_errors = 9'd0;
    for (int p = 0; p < PARTS; p++) begin
      summed_errors = summed_errors + 9'(summed_part[p]);
    end
  end

  assign failing  = summed_errors >= 9'(FAIL_ERRORS);
  assign lock_now = compared_lockable && compared_exact;
  assign loss_now = summed_counted && failing && (failures == 2'd3);

  // A lock found in the count stage applies at once to the block being
  // compared, so that the block after the locking one already runs free. A
  // loss found in the decide stage only stops the count, and the reference
  // runs free over the two blocks behind it.
  assign running  = locked || lock_now;
  assign counting = running && !loss_now;

  // The reference runs free while locked and is otherwise loaded from every
  // block whose last 31 bits are not all zero
  always_ff @(posedge clk) begin
    if (check) begin
      if (running) begin
        reference <= expected[255:225];
      end else if (tail_loadable) begin
        reference <= payload[255:225];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      locked            <= 1'b0;
      loaded            <= 1'b0;
      failures          <= 2'd0;
      compared_counted  <= 1'b0;
      compared_lockable <= 1'b0;
      summed_counted    <= 1'b0;
    end else begin
      compared_counted  <= check && counting;
      compared_lockable <= check && !running && loaded;
      summed_counted    <= compared_counted && !loss_now;
      if (check) begin
        loaded <= !running && tail_loadable;
      end
      if (loss_now) begin
        locked <= 1'b0;
      end else if (lock_now) begin
        locked <= 1'b1;
      end
      if (loss_now) begin
        failures <= 2'd0;
      end else if (summed_counted) begin
        failures <= failing ? failures + 2'd1 : 2'd0;
      end
    end
  end

  // The counters take the result a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 9'd0;
      loss   <= 1'b0;
    end else begin
      errors <= summed_counted ? summed_errors : 9'd0;
      loss   <= loss_now;
    end
  end

endmodule
