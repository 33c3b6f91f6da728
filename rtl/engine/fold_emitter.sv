// ============================================================================
// fold_emitter.sv: header, consensus and call records
// ============================================================================

module fold_emitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // finished wells and pieces
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [26:0]  done_tag,
  input  logic [11:0]  done_length,
  input  logic         done_cut,
  input  logic [7:0]   done_passes,
  input  logic [15:0]  done_distance,
  input  logic         done_drop,
  input  logic         piece_valid,
  output logic         piece_ready,
  input  logic [10:0]  piece_calls,
  input  logic [7:0]   piece_subread,
  input  logic         piece_last,

  // record reads
  output logic         emit_read_valid,
  output logic [9:0]   emit_read_word,
  input  logic         emit_read_grant,
  input  logic [124:0] emit_read_data,
  output logic         emit_finished,

  // record port
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         rec_last,

  output logic         evt_well,
  output logic         busy
);

  localparam logic [3:0] TYPE_CONSENSUS = 4'h1;
  localparam logic [3:0] TYPE_CALLS     = 4'h2;
  localparam logic [3:0] TYPE_HEADER    = 4'ha;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    BODY,
    NEXT
  } state_t;

  state_t state;

  // ==========================================================================
  // Well and packet
  // ==========================================================================

  logic [26:0] tag;
  logic [11:0] length;
  logic        cut;
  logic [7:0]  passes;
  logic [15:0] distance;
  logic [10:0] piece_number;
  logic [10:0] calls;
  logic [7:0]  subread;
  logic        last_packet;
  logic [11:0] records;
  logic [11:0] records_done;
  logic        staged_piece;
  logic [10:0] fetches_left;
  logic [9:0]  read_count;

  // ==========================================================================
  // Word fetch
  // ==========================================================================

  logic         data_pending;
  logic         word_valid;
  logic [124:0] word;
  logic         word_half;
  logic         next_valid;
  logic [124:0] next_word;
  logic         word_emptying;
  logic         fetch_start;
  logic [1:0]   words_held;

  // A word arriving for an empty or emptying word register goes straight in,
  // otherwise it waits in the next-word register, so that one word is read
  // every two cycles.
  assign words_held  = {1'b0, word_valid & !word_emptying} + {1'b0, next_valid} + {1'b0, data_pending}
                     + {1'b0, emit_read_valid};
  assign fetch_start = (state == BODY) & (fetches_left != 11'd0) & !emit_read_valid & (words_held < 2'd2);

  logic word_load;
  logic next_load;
  logic word_clock;
  logic next_clock;

  assign word_load = (!word_valid | word_emptying) & (next_valid | data_pending);
  assign next_load = data_pending & (next_valid | (word_valid & !word_emptying));

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= next_valid ? next_word : emit_read_data;
  end

  always_ff @(posedge next_clock) begin
    next_word <= emit_read_data;
  end

  // ==========================================================================
  // Consensus pipeline
  // ==========================================================================

  logic        advance;
  logic        output_free;
  logic        take_consensus;
  logic [60:0] record;
  logic [5:0]  total;

  assign output_free    = !rec_valid | rec_ready;
  assign advance        = output_free;
  assign take_consensus = advance & (state == BODY) & !cut & word_valid & (records_done != records);

  assign record = word_half ? word[124:64] : word[60:0];
  assign total  = record[5:0] + record[11:6] + record[17:12] + record[23:18];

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
    logic [60:0] record;
    logic [10:0] position;
    logic        last;
    logic [5:0]  total;
    logic [7:0]  triple;
    logic [1:0]  majority;
    logic [5:0]  quality;
    logic        insertion_flag;
    logic        deletion_flag;
    logic [5:0]  pulse_remainder;
    logic [6:0]  pulse_quotient;
    logic [5:0]  ipd_remainder;
    logic [7:0]  ipd_quotient;
  } consensus_t;

  consensus_t first;
  consensus_t second;
  consensus_t third;
  logic       first_valid;
  logic       second_valid;
  logic       third_valid;
  consensus_t entering;
  consensus_t after_first;
  consensus_t after_second;

  always_comb begin
    entering                 = '0;
    entering.record          = record;
    entering.position        = records_done[10:0];
    entering.last            = records_done == records - 12'd1;
    entering.total           = total;
    entering.triple          = {2'd0, total} + {1'b0, total, 1'b0};
    entering.pulse_remainder = record[46:41];
    entering.ipd_remainder   = record[60:55];
  end

  // majority base, the lowest code on a tie, as a tree of two pairs
  logic [5:0] count [4];
  logic       lower_pick;
  logic       upper_pick;
  logic       upper_wins;
  logic [5:0] lower_largest;
  logic [5:0] upper_largest;
  logic [5:0] largest;
  logic [6:0] twice_largest;

  assign count[0]      = first.record[5:0];
  assign count[1]      = first.record[11:6];
  assign count[2]      = first.record[17:12];
  assign count[3]      = first.record[23:18];
  assign lower_pick    = count[1] > count[0];
  assign upper_pick    = count[3] > count[2];
  assign lower_largest = lower_pick ? count[1] : count[0];
  assign upper_largest = upper_pick ? count[3] : count[2];
  assign upper_wins    = upper_largest > lower_largest;
  assign largest       = upper_wins ? upper_largest : lower_largest;
  assign twice_largest = {largest, 1'b0};

  // three quotient bits of each mean per stage
  logic [7:0] pulse_pair [2];
  logic [6:0] pulse_step [2];
  logic [7:0] ipd_pair [2];
  logic [6:0] ipd_step [3];

  always_comb begin
    pulse_pair[0] = divide_pair(first.pulse_remainder, first.record[40:39], first.total, first.triple);
    pulse_step[0] = divide_step(pulse_pair[0][5:0], first.record[38], first.total);
    ipd_pair[0]   = divide_pair(first.ipd_remainder, first.record[54:53], first.total, first.triple);
    ipd_step[0]   = divide_step(ipd_pair[0][5:0], first.record[52], first.total);
    after_first                 = first;
    after_first.majority        = upper_wins ? {1'b1, upper_pick} : {1'b0, lower_pick};
    after_first.quality         = (twice_largest > {1'b0, first.total}) ? 6'(twice_largest - {1'b0, first.total}) : 6'd0;
    after_first.insertion_flag  = {first.record[28:24], 1'b0} > first.total;
    after_first.deletion_flag   = {first.record[33:29], 1'b0} > first.total;
    after_first.pulse_remainder = pulse_step[0][5:0];
    after_first.pulse_quotient  = {pulse_pair[0][7:6], pulse_step[0][6], 4'd0};
    after_first.ipd_remainder   = ipd_step[0][5:0];
    after_first.ipd_quotient    = {ipd_pair[0][7:6], ipd_step[0][6], 5'd0};
  end

  always_comb begin
    pulse_pair[1] = divide_pair(second.pulse_remainder, second.record[37:36], second.total, second.triple);
    pulse_step[1] = divide_step(pulse_pair[1][5:0], second.record[35], second.total);
    ipd_pair[1]   = divide_pair(second.ipd_remainder, second.record[51:50], second.total, second.triple);
    ipd_step[1]   = divide_step(ipd_pair[1][5:0], second.record[49], second.total);
    after_second                 = second;
    after_second.pulse_remainder = pulse_step[1][5:0];
    after_second.pulse_quotient  = {second.pulse_quotient[6:4], pulse_pair[1][7:6], pulse_step[1][6], 1'b0};
    after_second.ipd_remainder   = ipd_step[1][5:0];
    after_second.ipd_quotient    = {second.ipd_quotient[7:5], ipd_pair[1][7:6], ipd_step[1][6], 2'd0};
  end

  // last quotient bits
  logic pulse_bit;
  logic ipd_bit;

  assign pulse_bit   = {third.pulse_remainder, third.record[34]} >= {1'b0, third.total};
  assign ipd_step[2] = divide_step(third.ipd_remainder, third.record[48], third.total);
  assign ipd_bit     = {ipd_step[2][5:0], third.record[47]} >= {1'b0, third.total};

  logic pipeline_clock;
  logic pipeline_valid;

  assign pipeline_valid = first_valid | second_valid | third_valid;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance & (pipeline_valid | take_consensus)),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    first  <= entering;
    second <= after_first;
    third  <= after_second;
  end

  logic [127:0] consensus_record;
  logic [6:0]   pulse_mean;
  logic [7:0]   ipd_mean;

  assign pulse_mean = (third.total == 6'd0) ? 7'd0 : {third.pulse_quotient[6:1], pulse_bit};
  assign ipd_mean   = (third.total == 6'd0) ? 8'd0 : {third.ipd_quotient[7:2], ipd_step[2][6], ipd_bit};

  assign consensus_record = {TYPE_CONSENSUS, 16'd0, 1'b0, third.position, 3'd0, third.record, 7'd0,
                             third.deletion_flag, third.insertion_flag, ipd_mean, pulse_mean,
                             third.quality, third.majority};

  // ==========================================================================
  // Direct records: headers and calls
  // ==========================================================================

  logic [127:0] header_record;
  logic [33:0]  held_calls;
  logic         held_valid;
  logic [16:0]  word_call [2];
  logic         direct_ready;
  logic [127:0] direct_record;
  logic         direct_last;
  logic         direct_load;
  logic         take_word_call;

  assign header_record = {TYPE_HEADER, 36'd0, cut ? 16'd0 : distance, cut ? subread : passes,
                          cut ? {1'b0, calls} : length, records, piece_number, last_packet, cut, tag};

  // a template call back from its initial record
  for (genvar half = 0; half < 2; half++) begin : g_call
    logic [1:0] base;
    assign base = (word[64*half + 18 +: 6] != 6'd0) ? 2'd3
                : (word[64*half + 12 +: 6] != 6'd0) ? 2'd2
                : (word[64*half + 6 +: 6] != 6'd0)  ? 2'd1 : 2'd0;
    assign word_call[half] = {word[64*half + 47 +: 8], word[64*half + 34 +: 7], base};
  end

  always_comb begin
    direct_ready  = 1'b0;
    direct_record = header_record;
    direct_last   = records == 12'd0;
    if (state == HEADER) begin
      direct_ready = !pipeline_valid;
    end else if ((state == BODY) & cut & word_valid) begin
      direct_last = records_done == records - 12'd1;
      if (staged_piece) begin
        direct_ready  = 1'b1;
        direct_record = {TYPE_CALLS, 53'd0, word[70:0]};
      end else begin
        direct_ready  = held_valid;
        direct_record = {TYPE_CALLS, 53'd0, 3'd4, word_call[1], word_call[0], held_calls};
      end
    end
  end

  assign take_word_call = (state == BODY) & cut & !staged_piece & word_valid & !held_valid;
  assign direct_load    = output_free & direct_ready & !third_valid;
  assign word_emptying  = (take_consensus & (word_half | (records_done == records - 12'd1)))
                        | take_word_call | (direct_load & (state == BODY));

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_well_end;

  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free & (third_valid | direct_load)),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rec_data <= third_valid ? consensus_record : direct_record;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic packet_done;
  logic body_record;

  assign done_ready  = state == IDLE;
  assign piece_ready = (state == NEXT) & piece_valid;
  assign body_record = take_consensus | (direct_load & (state == BODY));
  assign packet_done = (state == BODY) & (records_done == records) & !pipeline_valid & output_free;

  assign emit_read_word = read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      emit_finished   <= 1'b0;
      emit_read_valid <= 1'b0;
      data_pending    <= 1'b0;
      word_valid      <= 1'b0;
      next_valid      <= 1'b0;
      held_valid      <= 1'b0;
      first_valid     <= 1'b0;
      second_valid    <= 1'b0;
      third_valid     <= 1'b0;
      rec_valid       <= 1'b0;
      rec_last        <= 1'b0;
      evt_well        <= 1'b0;
    end else begin
      emit_finished <= 1'b0;
      evt_well      <= 1'b0;

      // fetch
      if (fetch_start) begin
        emit_read_valid <= 1'b1;
      end
      if (emit_read_valid & emit_read_grant) begin
        emit_read_valid <= 1'b0;
        data_pending    <= 1'b1;
        read_count      <= read_count + 10'd1;
        fetches_left    <= fetches_left - 11'd1;
      end
      // words
      if (data_pending) begin
        data_pending <= 1'b0;
      end
      if (take_consensus) begin
        word_half <= 1'b1;
      end
      if (take_word_call) begin
        held_calls <= {word_call[1], word_call[0]};
        held_valid <= 1'b1;
      end
      if (direct_load & (state == BODY)) begin
        held_valid <= 1'b0;
      end
      if (!word_valid | word_emptying) begin
        word_valid <= next_valid | data_pending;
        word_half  <= 1'b0;
      end
      next_valid <= (next_valid & !(!word_valid | word_emptying))
                  | (data_pending & (next_valid | (word_valid & !word_emptying)));
      if (body_record) begin
        records_done <= records_done + 12'd1;
      end

      // pipeline and output
      if (advance) begin
        first_valid  <= take_consensus;
        second_valid <= first_valid;
        third_valid  <= second_valid;
      end
      if (output_free) begin
        rec_valid       <= third_valid | direct_load;
        rec_last        <= third_valid ? third.last : (direct_load & direct_last);
        output_well_end <= (third_valid ? third.last : direct_last) & last_packet;
      end
      if (rec_valid & rec_ready & rec_last & output_well_end) begin
        evt_well <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (done_valid & !done_drop) begin
            state        <= HEADER;
            read_count   <= 10'd0;
            tag          <= done_tag;
            length       <= done_length;
            cut          <= done_cut;
            passes       <= done_passes;
            distance     <= done_distance;
            piece_number <= 11'd0;
            subread      <= 8'd0;
            staged_piece <= 1'b0;
            last_packet  <= !done_cut;
            calls        <= 11'd1024;
            records      <= done_cut ? 12'd256 : done_length;
            fetches_left <= done_cut ? 11'd512 : 11'((done_length + 12'd1) >> 1);
          end
        end

        HEADER: begin
          if (direct_load) begin
            state        <= BODY;
            records_done <= 12'd0;
          end
        end

        BODY: begin
          if (packet_done) begin
            if (last_packet) begin
              state         <= IDLE;
              emit_finished <= 1'b1;
            end else if (piece_number == 11'd0) begin
              state        <= HEADER;
              piece_number <= 11'd1;
              fetches_left <= 11'd512;
            end else begin
              state <= NEXT;
            end
          end
        end

        NEXT: begin
          if (piece_valid) begin
            state        <= HEADER;
            piece_number <= piece_number + 11'd1;
            staged_piece <= 1'b1;
            calls        <= piece_calls;
            subread      <= piece_subread;
            last_packet  <= piece_last;
            records      <= {3'd0, 9'((piece_calls + 11'd3) >> 2)};
            fetches_left <= {2'd0, 9'((piece_calls + 11'd3) >> 2)};
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | rec_valid | pipeline_valid;

endmodule
