// ============================================================================
// fold_pass_buffer_reader.sv: prefetching call stream from the pass buffer
// ============================================================================

module fold_pass_buffer_reader #(
  parameter bit DESCENDING = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [9:0]  start_addr,
  input  logic [9:0]  limit,
  input  logic        limit_final,

  output logic        request,
  output logic [7:0]  request_word,
  input  logic        grant,
  input  logic        return_valid,
  input  logic [33:0] return_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [16:0] out_call,
  output logic [9:0]  out_addr
);

  logic [33:0] word_data [2];
  logic [1:0]  word_full;
  logic        head;
  logic [8:0]  next_word;
  logic [1:0]  flight;
  logic [1:0]  discard;
  logic        take;
  logic        leave;
  logic        accept;
  logic        head_full;
  logic        below;
  logic        tail;

  logic [1:0]  full_next;
  logic        head_next;
  logic [8:0]  word_next;
  logic [1:0]  flight_next;
  logic [1:0]  discard_next;
  logic [1:0]  stored_next;
  logic [9:0]  gap_next;
  logic [9:0]  gap_start;
  logic [9:0]  gap_step;
  logic [9:0]  gap_stay;
  logic [8:0]  word_step;

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // Ascending streams stop at the limit, which the release pointer or the
  // end of the subread sets. A word is fetched only when both of its calls
  // lie below the limit, except at the end of the subread, because the next
  // subread may still write the odd half. Descending streams are bounded by
  // their user.
  logic [9:0] gap;

  assign gap       = limit - out_addr;
  assign below     = DESCENDING | ((gap != '0) & ~gap[9]);
  assign head_full = word_full[head];
  assign out_valid = head_full & below;
  assign out_call  = out_addr[0] ? word_data[head][33:17] : word_data[head][16:0];
  assign take      = out_valid & out_ready;
  assign leave     = take & (out_addr[0] ^ DESCENDING);
  assign accept    = return_valid & (discard == '0);
  assign tail      = head ^ word_full[head];

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  always_comb begin
    full_next    = word_full;
    head_next    = head;
    word_next    = next_word;
    flight_next  = flight + 2'(grant) - 2'(return_valid);
    discard_next = discard - 2'(return_valid & (discard != '0));

    if (leave) begin
      full_next[head] = 1'b0;
      head_next       = ~head;
    end
    if (accept) begin
      full_next[tail] = 1'b1;
    end
    if (grant) begin
      word_next = word_step;
    end

    if (start) begin
      full_next    = '0;
      head_next    = 1'b0;
      word_next    = start_addr[9:1];
      discard_next = flight_next;
    end

    stored_next = 2'(full_next[0]) + 2'(full_next[1]) + flight_next - discard_next;

    if (start) begin
      gap_next = gap_start;
    end else if (grant) begin
      gap_next = gap_step;
    end else begin
      gap_next = gap_stay;
    end
  end

  // The gap to the limit is formed for each next word, so that a start or a
  // grant only selects among the results.
  assign word_step = DESCENDING ? next_word - 1'b1 : next_word + 1'b1;
  assign gap_start = limit - {start_addr[9:1], ~limit_final};
  assign gap_step  = limit - {word_step, ~limit_final};
  assign gap_stay  = limit - {next_word, ~limit_final};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_full <= '0;
      head      <= 1'b0;
      flight    <= '0;
      discard   <= '0;
      request   <= 1'b0;
    end else begin
      word_full <= full_next;
      head      <= head_next;
      flight    <= flight_next;
      discard   <= discard_next;
      request   <= (stored_next < 2'd2) & (DESCENDING | ((gap_next != '0) & ~gap_next[9]));
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_word
    logic word_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && tail == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    logic [33:0] value;

    always_ff @(posedge word_clock) begin
      value <= return_data;
    end

    assign word_data[i] = value;
  end

  // The word pointer is reset as well, because the request is formed from
  // it before the first start.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_word    <= '0;
      request_word <= '0;
    end else begin
      next_word    <= word_next;
      request_word <= word_next[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      out_addr <= start_addr;
    end else if (take) begin
      out_addr <= DESCENDING ? out_addr - 1'b1 : out_addr + 1'b1;
    end
  end

endmodule
