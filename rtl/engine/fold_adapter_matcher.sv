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
  logic [ROWS-1:0]    s0_match;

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
    s0_match   <= match;
  end

  // --------------------------------------------------------------------------
  // Column update
  // --------------------------------------------------------------------------

  logic [ROWS-1:0]    vertical_plus;
  logic [ROWS-1:0]    vertical_minus;
  logic [ROWS-1:0]    plus_in;
  logic [ROWS-1:0]    minus_in;
  logic [ROWS-1:0]    cross_vertical;
  logic [ROWS-1:0]    cross_horizontal;
  logic [ROWS-1:0]    horizontal_plus;
  logic [ROWS-1:0]    horizontal_minus;
  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic [PAYLOAD-1:0] s1_payload;

  assign plus_in          = s0_first ? '1 : vertical_plus;
  assign minus_in         = s0_first ? '0 : vertical_minus;
  assign cross_vertical   = s0_match | minus_in;
  assign cross_horizontal = (((s0_match & plus_in) + plus_in) ^ plus_in) | s0_match;
  assign horizontal_plus  = minus_in | ~(cross_horizontal | plus_in);
  assign horizontal_minus = plus_in & cross_horizontal;

  // row zero of a substring search has no horizontal delta, so zeros shift in
  logic column_clock;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge column_clock) begin
    vertical_plus  <= (horizontal_minus << 1) | ~(cross_vertical | (horizontal_plus << 1));
    vertical_minus <= (horizontal_plus << 1) & cross_vertical;
    s1_first       <= s0_first;
    s1_last        <= s0_last;
    s1_payload     <= s0_payload;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Score
  // --------------------------------------------------------------------------

  logic [5:0] score;
  logic [5:0] score_base;
  logic [5:0] distance;

  assign score_base = s1_first ? length : score;
  assign distance   = score_base + 6'(vertical_minus[length]) - 6'(vertical_plus[length]);

  logic score_clock;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (s1_valid),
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
    candidate_next = s1_first ? 1'b0 : candidate;
    age_next       = age + 1'b1;
    best_next      = best;
    offset_next    = offset + 1'b1;
    suppress_next  = s1_first ? 6'd0 : suppress;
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
      if (age_next == limit || s1_last) begin
        hit = 1'b1;
      end
    end else if (distance <= 6'(limit)) begin
      candidate_next = 1'b1;
      age_next       = 4'd0;
      best_next      = distance;
      offset_next    = 4'd0;
      if (limit == 4'd0 || s1_last) begin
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
    end else if (s1_valid) begin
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
      out_valid <= s1_valid;
    end
  end

  always_ff @(posedge score_clock) begin
    out_first   <= s1_first;
    out_last    <= s1_last;
    out_payload <= s1_payload;
    out_hit     <= hit;
    out_offset  <= offset_next;
  end

endmodule
