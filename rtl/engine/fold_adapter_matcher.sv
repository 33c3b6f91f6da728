// ============================================================================
// fold_adapter_matcher.sv: bit-parallel edit-distance search for the adapter
// ============================================================================

module fold_adapter_matcher #(
  parameter int PAYLOAD = 19
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [1:0]         in_base,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [PAYLOAD-1:0] in_payload,

  input  logic [95:0]        pattern,
  input  logic [5:0]         length,
  input  logic [3:0]         limit,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [PAYLOAD-1:0] out_payload,
  output logic               out_hit,
  output logic [3:0]         out_offset
);

  // Row b of the column is pattern base b. Row `length` is forced to match
  // every base, so that the registered column holds the last pattern row's
  // horizontal deltas there (Mv = Ph, Pv = Mh) and the score can be updated
  // one stage later without widening the column loop.
  localparam int ROWS = 49;

  // --------------------------------------------------------------------------
  // Match vector
  // --------------------------------------------------------------------------

  logic [ROWS-1:0]    match;
  logic               s0_valid;
  logic               s0_first;
  logic               s0_last;
  logic [PAYLOAD-1:0] s0_payload;
  // The last row matches every base, so it is not stored: a register with
  // a constant input would start undefined in the RTL and be removed by
  // synthesis.
  logic [ROWS-2:0]    s0_match;

  always_comb begin
    for (int b = 0; b < ROWS - 1; b++) begin
      match[b] = (6'(b) >= length) | (pattern[2*b +: 2] == in_base);
    end
    match[ROWS-1] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  logic match_clock;

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  always_ff @(posedge match_clock) begin
    s0_first   <= in_first;
    s0_last    <= in_last;
    s0_payload <= in_payload;
    s0_match   <= match[ROWS-2:0];
  end

  // --------------------------------------------------------------------------
  // Column update
  // --------------------------------------------------------------------------

  // The column is split after row 24 and the upper half runs one cycle
  // behind the lower half, taking its carry and edge deltas from registers.
  // This halves the adder in the column loop.
  localparam int LOW  = 25;
  localparam int HIGH = ROWS - LOW;

  logic [LOW-1:0]     low_plus;
  logic [LOW-1:0]     low_minus;
  logic [LOW-1:0]     low_plus_in;
  logic [LOW-1:0]     low_minus_in;
  logic [LOW-1:0]     low_cross_vertical;
  logic [LOW-1:0]     low_cross_horizontal;
  logic [LOW-1:0]     low_horizontal_plus;
  logic [LOW-1:0]     low_horizontal_minus;
  logic [LOW:0]       low_sum;
  logic               low_valid;
  logic               low_first;
  logic               low_last;
  logic [PAYLOAD-1:0] low_payload;
  logic [HIGH-2:0]    low_match_high;
  logic [HIGH-1:0]    high_match;
  logic               low_carry;
  logic               low_edge_plus;
  logic               low_edge_minus;

  assign low_plus_in          = s0_first ? '1 : low_plus;
  assign low_minus_in         = s0_first ? '0 : low_minus;
  assign low_sum              = (LOW + 1)'(s0_match[LOW-1:0] & low_plus_in) + (LOW + 1)'(low_plus_in);
  assign low_cross_vertical   = s0_match[LOW-1:0] | low_minus_in;
  assign low_cross_horizontal = (low_sum[LOW-1:0] ^ low_plus_in) | s0_match[LOW-1:0];
  assign low_horizontal_plus  = low_minus_in | ~(low_cross_horizontal | low_plus_in);
  assign low_horizontal_minus = low_plus_in & low_cross_horizontal;

  logic low_clock;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  // row zero of a substring search has no horizontal delta, so zeros shift in
  always_ff @(posedge low_clock) begin
    low_plus       <= {low_horizontal_minus[LOW-2:0], 1'b0}
                    | ~(low_cross_vertical | {low_horizontal_plus[LOW-2:0], 1'b0});
    low_minus      <= {low_horizontal_plus[LOW-2:0], 1'b0} & low_cross_vertical;
    low_first      <= s0_first;
    low_last       <= s0_last;
    low_payload    <= s0_payload;
    low_match_high <= s0_match[ROWS-2:LOW];
    low_carry      <= low_sum[LOW];
    low_edge_plus  <= low_horizontal_plus[LOW-1];
    low_edge_minus <= low_horizontal_minus[LOW-1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= s0_valid;
    end
  end

  logic [HIGH-1:0]    high_plus;
  logic [HIGH-1:0]    high_minus;
  logic [HIGH-1:0]    high_plus_in;
  logic [HIGH-1:0]    high_minus_in;
  logic [HIGH-1:0]    high_cross_vertical;
  logic [HIGH-1:0]    high_cross_horizontal;
  // the top row's horizontal deltas shift out of the column
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HIGH-1:0]    high_horizontal_plus;
  logic [HIGH-1:0]    high_horizontal_minus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HIGH-1:0]    high_sum;
  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic [PAYLOAD-1:0] s1_payload;
  logic               pick_plus;
  logic               pick_minus;

  assign high_plus_in          = low_first ? '1 : high_plus;
  assign high_minus_in         = low_first ? '0 : high_minus;
  assign high_match            = {1'b1, low_match_high};
  assign high_sum              = (high_match & high_plus_in) + high_plus_in + HIGH'(low_carry);
  assign high_cross_vertical   = high_match | high_minus_in;
  assign high_cross_horizontal = (high_sum ^ high_plus_in) | high_match;
  assign high_horizontal_plus  = high_minus_in | ~(high_cross_horizontal | high_plus_in);
  assign high_horizontal_minus = high_plus_in & high_cross_horizontal;

  logic high_clock;

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (low_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  // the lower half's registers still hold this column, so its score bit is taken now
  always_ff @(posedge high_clock) begin
    high_plus  <= {high_horizontal_minus[HIGH-2:0], low_edge_minus}
                | ~(high_cross_vertical | {high_horizontal_plus[HIGH-2:0], low_edge_plus});
    high_minus <= {high_horizontal_plus[HIGH-2:0], low_edge_plus} & high_cross_vertical;
    s1_first   <= low_first;
    s1_last    <= low_last;
    s1_payload <= low_payload;
    pick_plus  <= low_plus[5'(length)];
    pick_minus <= low_minus[5'(length)];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= low_valid;
    end
  end

  // the last pattern row's deltas are selected in a stage of their own
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic [PAYLOAD-1:0] s2_payload;
  logic               score_plus;
  logic               score_minus;
  logic               select_clock;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    s2_first    <= s1_first;
    s2_last     <= s1_last;
    s2_payload  <= s1_payload;
    score_plus  <= (length < 6'(LOW)) ? pick_plus : high_plus[5'(length - 6'(LOW))];
    score_minus <= (length < 6'(LOW)) ? pick_minus : high_minus[5'(length - 6'(LOW))];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Score
  // --------------------------------------------------------------------------

  logic [5:0] score;
  logic [5:0] score_base;
  logic [5:0] distance;

  assign score_base = s2_first ? length : score;
  assign distance   = score_base + 6'(score_minus) - 6'(score_plus);

  logic score_clock;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (score_clock)
  );

  always_ff @(posedge score_clock) begin
    score <= distance;
  end

  // --------------------------------------------------------------------------
  // Hit rule
  // --------------------------------------------------------------------------

  logic       candidate;
  logic [3:0] age;
  logic [5:0] best;
  logic [3:0] offset;
  logic [5:0] suppress;

  logic       candidate_next;
  logic [3:0] age_next;
  logic [5:0] best_next;
  logic [3:0] offset_next;
  logic [5:0] suppress_next;
  logic       hit;
  logic       better;

  always_comb begin
    candidate_next = s2_first ? 1'b0 : candidate;
    age_next       = age + 1'b1;
    best_next      = best;
    offset_next    = offset + 1'b1;
    suppress_next  = s2_first ? 6'd0 : suppress;
    hit            = 1'b0;
    better         = distance < best;

    if (length == 6'd0) begin
      candidate_next = 1'b0;
    end else if (suppress_next != 6'd0) begin
      suppress_next = suppress_next - 1'b1;
    end else if (candidate_next) begin
      if (better) begin
        best_next   = distance;
        offset_next = 4'd0;
      end
      if (age_next == limit || s2_last) begin
        hit = 1'b1;
      end
    end else if (distance <= 6'(limit)) begin
      candidate_next = 1'b1;
      age_next       = 4'd0;
      best_next      = distance;
      offset_next    = 4'd0;
      if (limit == 4'd0 || s2_last) begin
        hit = 1'b1;
      end
    end

    // suppress through the hit plus the adapter length
    if (hit) begin
      candidate_next = 1'b0;
      suppress_next  = (length > 6'(offset_next)) ? length - 6'(offset_next) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate <= 1'b0;
      suppress  <= 6'd0;
    end else if (s2_valid) begin
      candidate <= candidate_next;
      suppress  <= suppress_next;
    end
  end

  always_ff @(posedge score_clock) begin
    age    <= age_next;
    best   <= best_next;
    offset <= offset_next;
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge score_clock) begin
    out_first   <= s2_first;
    out_last    <= s2_last;
    out_payload <= s2_payload;
    out_hit     <= hit;
    out_offset  <= offset_next;
  end

endmodule
