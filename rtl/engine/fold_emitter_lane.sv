// ============================================================================
// fold_emitter_lane.sv: consensus of one template position
// ============================================================================

module fold_emitter_lane (
  input  logic        first_clock,
  input  logic        second_clock,
  input  logic [60:0] record,
  output logic [24:0] consensus
);

  // Sums never exceed the field's largest value times N, so the means need
  // only 7 and 8 quotient bits, and the dividend's bits above them are
  // already a remainder below N.
  function automatic logic [6:0] divide_step(input logic [5:0] remainder, input logic dividend_bit,
                                             input logic [5:0] divisor);
    logic [6:0] shifted;
    shifted = {remainder, dividend_bit};
    if (shifted >= {1'b0, divisor}) begin
      divide_step = {1'b1, 6'(shifted - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, shifted[5:0]};
    end
  endfunction

  // Two quotient bits at once, from parallel comparisons with N, 2N and 3N.
  function automatic logic [7:0] divide_pair(input logic [5:0] remainder, input logic [1:0] dividend_bits,
                                             input logic [5:0] divisor, input logic [7:0] triple);
    logic [7:0] shifted;
    logic [7:0] double;
    shifted = {remainder, dividend_bits};
    double  = {1'b0, divisor, 1'b0};
    if (shifted >= triple) begin
      divide_pair = {2'd3, 6'(shifted - triple)};
    end else if (shifted >= double) begin
      divide_pair = {2'd2, 6'(shifted - double)};
    end else if (shifted >= {2'd0, divisor}) begin
      divide_pair = {2'd1, 6'(shifted - {2'd0, divisor})};
    end else begin
      divide_pair = {2'd0, shifted[5:0]};
    end
  endfunction

  // ==========================================================================
  // First stage: counts, flags and the first quotient bit of each mean
  // ==========================================================================

  logic [5:0] count [4];
  logic [5:0] total;
  logic       lower_pick;
  logic       upper_pick;
  logic       upper_wins;
  logic [5:0] lower_largest;
  logic [5:0] upper_largest;
  logic [5:0] largest;
  logic [6:0] twice_largest;
  logic [6:0] pulse_first;
  logic [6:0] ipd_first;

  assign count[0] = record[5:0];
  assign count[1] = record[11:6];
  assign count[2] = record[17:12];
  assign count[3] = record[23:18];
  assign total    = count[0] + count[1] + count[2] + count[3];

  // majority base, the lowest code on a tie, as a tree of two pairs
  assign lower_pick    = count[1] > count[0];
  assign upper_pick    = count[3] > count[2];
  assign lower_largest = lower_pick ? count[1] : count[0];
  assign upper_largest = upper_pick ? count[3] : count[2];
  assign upper_wins    = upper_largest > lower_largest;
  assign largest       = upper_wins ? upper_largest : lower_largest;
  assign twice_largest = {largest, 1'b0};

  assign pulse_first = divide_step(record[46:41], record[40], total);
  assign ipd_first   = divide_step(record[60:55], record[54], total);

  logic [5:0] first_total;
  logic [7:0] first_triple;
  logic [1:0] first_majority;
  logic [5:0] first_quality;
  logic       first_insertion;
  logic       first_deletion;
  logic       first_pulse_quotient;
  logic [5:0] first_pulse_remainder;
  logic [5:0] first_pulse_bits;
  logic       first_ipd_quotient;
  logic [5:0] first_ipd_remainder;
  logic [6:0] first_ipd_bits;

  always_ff @(posedge first_clock) begin
    first_total           <= total;
    first_triple          <= {2'd0, total} + {1'b0, total, 1'b0};
    first_majority        <= upper_wins ? {1'b1, upper_pick} : {1'b0, lower_pick};
    first_quality         <= (twice_largest > {1'b0, total}) ? 6'(twice_largest - {1'b0, total}) : 6'd0;
    first_insertion       <= {record[28:24], 1'b0} > total;
    first_deletion        <= {record[33:29], 1'b0} > total;
    first_pulse_quotient  <= pulse_first[6];
    first_pulse_remainder <= pulse_first[5:0];
    first_pulse_bits      <= record[39:34];
    first_ipd_quotient    <= ipd_first[6];
    first_ipd_remainder   <= ipd_first[5:0];
    first_ipd_bits        <= record[53:47];
  end

  // ==========================================================================
  // Second stage: four quotient bits of each mean
  // ==========================================================================

  logic [7:0] pulse_upper;
  logic [7:0] pulse_lower;
  logic [7:0] ipd_upper;
  logic [7:0] ipd_lower;

  assign pulse_upper = divide_pair(first_pulse_remainder, first_pulse_bits[5:4], first_total, first_triple);
  assign pulse_lower = divide_pair(pulse_upper[5:0], first_pulse_bits[3:2], first_total, first_triple);
  assign ipd_upper   = divide_pair(first_ipd_remainder, first_ipd_bits[6:5], first_total, first_triple);
  assign ipd_lower   = divide_pair(ipd_upper[5:0], first_ipd_bits[4:3], first_total, first_triple);

  logic [5:0] second_total;
  logic [1:0] second_majority;
  logic [5:0] second_quality;
  logic       second_insertion;
  logic       second_deletion;
  logic [4:0] second_pulse_quotient;
  logic [5:0] second_pulse_remainder;
  logic [1:0] second_pulse_bits;
  logic [4:0] second_ipd_quotient;
  logic [5:0] second_ipd_remainder;
  logic [2:0] second_ipd_bits;

  always_ff @(posedge second_clock) begin
    second_total           <= first_total;
    second_majority        <= first_majority;
    second_quality         <= first_quality;
    second_insertion       <= first_insertion;
    second_deletion        <= first_deletion;
    second_pulse_quotient  <= {first_pulse_quotient, pulse_upper[7:6], pulse_lower[7:6]};
    second_pulse_remainder <= pulse_lower[5:0];
    second_pulse_bits      <= first_pulse_bits[1:0];
    second_ipd_quotient    <= {first_ipd_quotient, ipd_upper[7:6], ipd_lower[7:6]};
    second_ipd_remainder   <= ipd_lower[5:0];
    second_ipd_bits        <= first_ipd_bits[2:0];
  end

  // ==========================================================================
  // Last quotient bits
  // ==========================================================================

  // 3N is formed again here, beside the first single step, rather than
  // carried in eight more flops per lane.
  logic [7:0] second_triple;
  logic [6:0] pulse_next;
  logic [6:0] pulse_last;
  logic [6:0] ipd_next;
  logic [7:0] ipd_last;
  logic [6:0] pulse_mean;
  logic [7:0] ipd_mean;

  assign second_triple = {2'd0, second_total} + {1'b0, second_total, 1'b0};
  assign pulse_next    = divide_step(second_pulse_remainder, second_pulse_bits[1], second_total);
  assign pulse_last    = divide_step(pulse_next[5:0], second_pulse_bits[0], second_total);
  assign ipd_next      = divide_step(second_ipd_remainder, second_ipd_bits[2], second_total);
  assign ipd_last      = divide_pair(ipd_next[5:0], second_ipd_bits[1:0], second_total, second_triple);

  // the means are zero when N is zero
  assign pulse_mean = (second_total != 6'd0) ? {second_pulse_quotient, pulse_next[6], pulse_last[6]} : 7'd0;
  assign ipd_mean   = (second_total != 6'd0) ? {second_ipd_quotient, ipd_next[6], ipd_last[7:6]} : 8'd0;

  assign consensus = {second_deletion, second_insertion, ipd_mean, pulse_mean, second_quality, second_majority};

endmodule
