// ============================================================================
// fold_emitter.sv: header, consensus and call records
// ============================================================================

module fold_emitter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // finished wells and pieces, taken when their header leaves
  input  logic              done_valid,
  output logic              done_ready,
  input  logic [26:0]       done_tag,
  input  logic [11:0]       done_length,
  input  logic              done_cut,
  input  logic [7:0]        done_passes,
  input  logic [15:0]       done_distance,
  input  logic [9:0]        done_base,
  input  logic              done_drop,
  input  logic              piece_valid,
  output logic              piece_ready,
  input  logic [10:0]       piece_calls,
  input  logic [7:0]        piece_subread,
  input  logic              piece_last,

  // record reads, port 0 on even ring addresses and port 1 on odd ones
  output logic [1:0]        emit_read_valid,
  output logic [1:0][9:0]   emit_read_address,
  input  logic [1:0]        emit_read_grant,
  input  logic [1:0][124:0] emit_read_data,
  output logic [1:0]        emit_read_done,
  output logic              emit_finished,

  // record port
  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [127:0]      rec_data,
  output logic              rec_last,

  output logic              evt_well,
  output logic              busy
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

  // size holds the template length m of a folded well, or the calls of the
  // current piece of a cut-subread well.
  logic [26:0] tag;
  logic [11:0] size;
  logic        cut;
  logic [10:0] piece_number;
  logic        last_packet;
  logic        staged_piece;
  logic [11:0] records;
  logic [9:0]  records_done;
  logic        records_open;
  logic        upper_needed;
  logic        lower;

  assign records = (cut & !staged_piece) ? 12'd256 : 12'((size + 12'd3) >> 2);

  logic        advance;
  logic        take_consensus;
  logic        take_calls;
  logic        two_words;
  logic        first_valid;
  logic        second_valid;
  logic        pipeline_valid;

  assign advance        = !rec_valid | rec_ready;
  assign pipeline_valid = first_valid | second_valid;

  // ==========================================================================
  // Word fetch
  // ==========================================================================

  // lower names the port that holds the next word in ring order. A record
  // takes its word from that port, and its second word from the other one.
  logic         fetching;
  logic         well_start;
  logic         second_half;
  logic         piece_start;
  logic [1:0]   take_word;
  logic         head_valid [2];
  logic [124:0] head_word [2];
  logic [10:0]  start_words;

  assign fetching    = (state == HEADER) | (state == BODY);
  assign well_start  = (state == IDLE) & done_valid & !done_drop;
  assign piece_start = (state == NEXT) & piece_valid;
  assign start_words = piece_start ? {1'b0, 10'((piece_calls + 11'd3) >> 2)} : 11'((done_length + 12'd1) >> 1);

  assign take_word[0] = (take_consensus | take_calls) & (!lower | two_words);
  assign take_word[1] = (take_consensus | take_calls) & (lower | two_words);

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic         pending;
    logic         discard;
    logic         given;
    logic         valid;
    logic         held;
    logic [124:0] word;
    logic [8:0]   address;
    logic [9:0]   left;
    logic [9:0]   start_left;
    logic         lower_here;
    logic         arriving;
    logic         keep;
    logic         drop;
    logic         word_clock;

    assign head_valid[port] = valid;
    assign head_word[port]  = word;

    // Each port holds one word. A word that arrives while the word before
    // it is still held is dropped and read again, and so is the word read
    // in the same cycle. A port whose word was held in the last cycle makes
    // no request, so that a stall costs few reads. A word goes back to the
    // ring in the cycle after it is taken, which is in ring order. The take
    // depends on rec_ready, so it is registered before it reaches the ring
    // count.
    assign arriving = pending & !discard;
    assign keep     = arriving & (!valid | take_word[port]);
    assign drop     = arriving & valid & !take_word[port];

    assign emit_read_valid[port]   = fetching & (left != 10'd0) & !(valid & held);
    assign emit_read_address[port] = {address, 1'(port)};
    assign emit_read_done[port]    = given;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (keep),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= emit_read_data[port];
    end

    // fetch counts of a packet, split between the ports by ring order
    assign lower_here = well_start ? (done_base[0] == 1'(port)) : (lower == 1'(port));
    assign start_left = lower_here ? 10'((start_words + 11'd1) >> 1) : 10'(start_words >> 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
        discard <= 1'b0;
        given   <= 1'b0;
        valid   <= 1'b0;
        held    <= 1'b0;
        left    <= 10'd0;
      end else begin
        pending <= emit_read_grant[port];
        discard <= drop & emit_read_grant[port];
        given   <= take_word[port];
        valid   <= (valid & !take_word[port]) | keep;
        held    <= valid & !take_word[port];
        if (drop) begin
          address <= address - 9'd1;
          left    <= left + 10'd1;
        end else if (emit_read_grant[port]) begin
          address <= address + 9'd1;
          left    <= left - 10'd1;
        end
        if (well_start) begin
          address <= done_base[9:1] + 9'(done_base[0] & (port == 0));
          left    <= done_cut ? 10'd256 : start_left;
        end
        if (second_half) begin
          left <= 10'd256;
        end
        if (piece_start) begin
          left <= start_left;
        end
      end
    end
  end

  // ==========================================================================
  // Consensus lanes
  // ==========================================================================

  // Lanes 0 and 1 take the two positions of the port 0 word, lanes 2 and 3
  // those of the port 1 word. The slots are put in order at the end, where
  // the record's first position is found from the records taken so far.
  logic [24:0] lane_consensus [4];
  logic        first_clock;
  logic        second_clock;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take_consensus),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (advance & first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fold_emitter_lane u_lane (
      .first_clock  (first_clock),
      .second_clock (second_clock),
      .record       (head_word[lane / 2][64 * (lane % 2) +: 61]),
      .consensus    (lane_consensus[lane])
    );
  end

  // Only the last record of a packet, the one in the second stage once
  // every record is taken and the first stage is empty, holds fewer than
  // four positions.
  logic [9:0]   group;
  logic [2:0]   group_count;
  logic         group_last;
  logic [99:0]  slots;
  logic [127:0] consensus_record;

  assign group       = records_done - 10'(first_valid) - 10'd1;
  assign group_last  = !records_open & !first_valid;
  assign group_count = (group_last & (size[1:0] != 2'd0)) ? {1'b0, size[1:0]} : 3'd4;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(slot) >= group_count) begin
        slots[25*slot +: 25] = 25'd0;
      end else if (lower) begin
        slots[25*slot +: 25] = lane_consensus[slot ^ 2];
      end else begin
        slots[25*slot +: 25] = lane_consensus[slot];
      end
    end
  end

  assign consensus_record = {TYPE_CONSENSUS, 9'd0, group_count, group, 2'd0, slots};

  // ==========================================================================
  // Direct records: headers and calls
  // ==========================================================================

  logic [124:0] lower_word;
  logic [124:0] upper_word;
  logic [16:0]  lower_call [2];
  logic [16:0]  upper_call [2];
  logic [7:0]   header_count;
  logic [15:0]  header_distance;
  logic [127:0] header_record;
  logic [127:0] direct_record;
  logic         direct_last;
  logic         push_header;

  assign lower_word = lower ? head_word[1] : head_word[0];
  assign upper_word = lower ? head_word[0] : head_word[1];

  // The header's counts come straight from the accumulator, whose done and
  // piece items are held until the header leaves.
  always_comb begin
    header_count    = done_passes;
    header_distance = done_distance;
    if (staged_piece) begin
      header_count    = piece_subread;
      header_distance = 16'd0;
    end else if (cut) begin
      header_count    = 8'd0;
      header_distance = 16'd0;
    end
  end

  assign header_record = {TYPE_HEADER, 36'd0, header_distance, header_count, size, records, piece_number,
                          last_packet, cut, tag};

  // a template call back from its initial record
  function automatic logic [16:0] template_call(input logic [60:0] record);
    logic [1:0] base;
    if (record[23:18] != 6'd0) begin
      base = 2'd3;
    end else if (record[17:12] != 6'd0) begin
      base = 2'd2;
    end else if (record[11:6] != 6'd0) begin
      base = 2'd1;
    end else begin
      base = 2'd0;
    end
    template_call = {record[54:47], record[40:34], base};
  endfunction

  for (genvar half = 0; half < 2; half++) begin : g_call
    assign lower_call[half] = template_call(lower_word[64*half +: 61]);
    assign upper_call[half] = template_call(upper_word[64*half +: 61]);
  end

  always_comb begin
    if (state == HEADER) begin
      direct_record = header_record;
      direct_last   = records == 12'd0;
    end else if (staged_piece) begin
      direct_record = {TYPE_CALLS, 53'd0, lower_word[70:0]};
      direct_last   = {2'd0, records_done} == records - 12'd1;
    end else begin
      direct_record = {TYPE_CALLS, 53'd0, 3'd4, upper_call[1], upper_call[0], lower_call[1], lower_call[0]};
      direct_last   = {2'd0, records_done} == records - 12'd1;
    end
  end

  // ==========================================================================
  // Takes
  // ==========================================================================

  logic body_open;

  assign body_open      = advance & (state == BODY) & records_open & head_valid[lower];
  assign two_words      = cut ? !staged_piece : upper_needed;
  assign take_consensus = body_open & !cut & (!upper_needed | head_valid[!lower]);
  assign take_calls     = body_open & cut & !pipeline_valid & (staged_piece | head_valid[!lower]);
  assign push_header    = advance & (state == HEADER) & !pipeline_valid;

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic         push;
  logic         item_last;
  logic         output_well_end;
  logic         output_clock;

  assign push      = (advance & second_valid) | push_header | take_calls;
  assign item_last = second_valid ? group_last : direct_last;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rec_data <= second_valid ? consensus_record : direct_record;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        packet_done;
  logic        take_record;
  logic [11:0] positions_left;
  logic        first_packet;

  // Only pieces 0 and 1 of a well come from the template store, and staged
  // pieces wrap through 0, so bit 0 alone marks the well's first packet.
  assign first_packet   = !staged_piece & !piece_number[0];
  assign done_ready     = ((state == IDLE) & done_valid & done_drop) | (push_header & first_packet);
  assign piece_ready    = push_header & staged_piece;
  assign take_record    = take_consensus | take_calls;
  assign packet_done    = (state == BODY) & !records_open & !pipeline_valid;
  assign second_half    = packet_done & !last_packet & first_packet;
  assign positions_left = size - {records_done, 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      emit_finished <= 1'b0;
      first_valid   <= 1'b0;
      second_valid  <= 1'b0;
      rec_valid     <= 1'b0;
      rec_last      <= 1'b0;
      evt_well      <= 1'b0;
      records_open  <= 1'b0;
    end else begin
      emit_finished <= 1'b0;
      evt_well      <= 1'b0;

      // records
      if (take_record) begin
        records_done <= records_done + 10'd1;
        records_open <= {2'd0, records_done} + 12'd1 != records;
      end
      if (take_consensus) begin
        upper_needed <= positions_left > 12'd6;
      end
      if (take_calls & staged_piece) begin
        lower <= !lower;
      end

      // pipeline and output
      if (advance) begin
        first_valid  <= take_consensus;
        second_valid <= first_valid;
        rec_valid    <= push;
      end
      if (push) begin
        rec_last        <= item_last;
        output_well_end <= item_last & last_packet;
      end
      if (rec_valid & rec_ready & rec_last & output_well_end) begin
        evt_well <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (well_start) begin
            state        <= HEADER;
            tag          <= done_tag;
            size         <= done_cut ? 12'd1024 : done_length;
            cut          <= done_cut;
            piece_number <= 11'd0;
            staged_piece <= 1'b0;
            last_packet  <= !done_cut;
            upper_needed <= done_length > 12'd2;
            lower        <= done_base[0];
          end
        end

        HEADER: begin
          if (push_header) begin
            state        <= BODY;
            records_done <= 10'd0;
            records_open <= records != 12'd0;
          end
        end

        BODY: begin
          if (packet_done) begin
            if (last_packet) begin
              state         <= IDLE;
              emit_finished <= 1'b1;
            end else if (first_packet) begin
              state        <= HEADER;
              piece_number <= 11'd1;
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
            size         <= {1'b0, piece_calls};
            last_packet  <= piece_last;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | rec_valid | pipeline_valid;

endmodule
