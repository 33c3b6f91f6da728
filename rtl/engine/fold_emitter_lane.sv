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

  typedef struct packed {
    logic [5:0] total;
    logic [7:0] triple;
    logic       nonzero;
    logic [1:0] majority;
    logic [5:0] quality;
    logic       insertion_flag;
    logic       deletion_flag;
  } common_t;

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
  common_t    common_in;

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

  always_comb begin
    common_in.total          = total;
    common_in.triple         = {2'd0, total} + {1'b0, total, 1'b0};
    common_in.nonzero        = total != 6'd0;
    common_in.majority       = upper_wins ? {1'b1, upper_pick} : {1'b0, lower_pick};
    common_in.quality        = (twice_largest > {1'b0, total}) ? 6'(twice_largest - {1'b0, total}) : 6'd0;
    common_in.insertion_flag = {record[28:24], 1'b0} > total;
    common_in.deletion_flag  = {record[33:29], 1'b0} > total;
  end

  common_t    first;
  logic       first_pulse_quotient;
  logic [5:0] first_pulse_remainder;
  logic [5:0] first_pulse_bits;
  logic       first_ipd_quotient;
  logic [5:0] first_ipd_remainder;
  logic [6:0] first_ipd_bits;

  always_ff @(posedge first_clock) begin
    first                 <= common_in;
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

  assign pulse_upper = divide_pair(first_pulse_remainder, first_pulse_bits[5:4], first.total, first.triple);
  assign pulse_lower = divide_pair(pulse_upper[5:0], first_pulse_bits[3:2], first.total, first.triple);
  assign ipd_upper   = divide_pair(first_ipd_remainder, first_ipd_bits[6:5], first.total, first.triple);
  assign ipd_lower   = divide_pair(ipd_upper[5:0], first_ipd_bits[4:3], first.total, first.triple);

  common_t    second;
  logic [4:0] second_pulse_quotient;
  logic [5:0] second_pulse_remainder;
  logic [1:0] second_pulse_bits;
  logic [4:0] second_ipd_quotient;
  logic [5:0] second_ipd_remainder;
  logic [2:0] second_ipd_bits;

  always_ff @(posedge second_clock) begin
    second                 <= first;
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

  logic [7:0] pulse_last;
  logic [7:0] ipd_last;
  logic [6:0] ipd_final;
  logic [6:0] pulse_mean;
  logic [7:0] ipd_mean;

  assign pulse_last = divide_pair(second_pulse_remainder, second_pulse_bits, second.total, second.triple);
  assign ipd_last   = divide_pair(second_ipd_remainder, second_ipd_bits[2:1], second.total, second.triple);
  assign ipd_final  = divide_step(ipd_last[5:0], second_ipd_bits[0], second.total);

  // the means are zero when N is zero
  assign pulse_mean = second.nonzero ? {second_pulse_quotient, pulse_last[7:6]} : 7'd0;
  assign ipd_mean   = second.nonzero ? {second_ipd_quotient, ipd_last[7:6], ipd_final[6]} : 8'd0;

  assign consensus = {second.deletion_flag, second.insertion_flag, ipd_mean, pulse_mean, second.quality,
                      second.majority};

endmodule
