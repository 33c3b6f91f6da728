// ============================================================================
// fold_emitter.sv: header, consensus and call records
// ============================================================================

module fold_emitter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // finished wells and pieces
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
  logic        records_open;
  logic        staged_piece;
  logic [11:0] positions_left;
  logic        upper_needed;
  logic        lower;

  logic        advance;
  logic        take_consensus;
  logic        take_calls;
  logic        two_words;
  logic        first_valid;
  logic        second_valid;
  logic        pipeline_valid;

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
    logic         valid;
    logic         next_valid;
    logic [124:0] word;
    logic [124:0] next_word;
    logic [8:0]   address;
    logic [9:0]   left;
    logic [9:0]   start_left;
    logic [1:0]   words_held;
    logic         lower_here;
    logic         head_load;
    logic         next_load;
    logic         head_clock;
    logic         next_clock;

    assign head_valid[port] = valid;
    assign head_word[port]  = word;

    // A request is made only while the word it brings has a register free
    // when it arrives, counting the head word that is taken in this cycle.
    assign words_held = {1'b0, valid} + {1'b0, next_valid} + {1'b0, pending} - {1'b0, take_word[port]};

    assign emit_read_valid[port]   = fetching & (left != 10'd0) & (words_held <= 2'd1);
    assign emit_read_address[port] = {address, 1'(port)};

    assign head_load = (!valid | take_word[port]) & (next_valid | pending);
    assign next_load = pending & valid & (next_valid == take_word[port]);

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    always_ff @(posedge head_clock) begin
      word <= next_valid ? next_word : emit_read_data[port];
    end

    always_ff @(posedge next_clock) begin
      next_word <= emit_read_data[port];
    end

    // fetch counts of a packet, split between the ports by ring order
    assign lower_here = well_start ? (done_base[0] == 1'(port)) : (lower == 1'(port));
    assign start_left = lower_here ? 10'((start_words + 11'd1) >> 1) : 10'(start_words >> 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending    <= 1'b0;
        valid      <= 1'b0;
        next_valid <= 1'b0;
        left       <= 10'd0;
      end else begin
        pending <= emit_read_grant[port];
        valid   <= (valid & !take_word[port]) | next_valid | pending;
        if (valid & !take_word[port]) begin
          next_valid <= next_valid | pending;
        end else begin
          next_valid <= next_valid & pending;
        end
        if (emit_read_grant[port]) begin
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
  // those of the port 1 word. The slots are put in order at the end.
  typedef struct packed {
    logic [9:0] index;
    logic [2:0] count;
    logic       swap;
    logic       last;
  } group_t;

  group_t      group_in;
  group_t      first_group;
  group_t      second_group;
  logic [24:0] lane_consensus [4];
  logic        first_clock;
  logic        second_clock;

  assign group_in.index = records_done[9:0];
  assign group_in.count = (positions_left[11:2] != 10'd0) ? 3'd4 : {1'b0, positions_left[1:0]};
  assign group_in.swap  = lower;
  assign group_in.last  = records_done == records - 12'd1;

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

  always_ff @(posedge first_clock) begin
    first_group <= group_in;
  end

  always_ff @(posedge second_clock) begin
    second_group <= first_group;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fold_emitter_lane u_lane (
      .first_clock  (first_clock),
      .second_clock (second_clock),
      .record       (head_word[lane / 2][64 * (lane % 2) +: 61]),
      .consensus    (lane_consensus[lane])
    );
  end

  logic [99:0]  slots;
  logic [127:0] consensus_record;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(slot) >= second_group.count) begin
        slots[25*slot +: 25] = 25'd0;
      end else if (second_group.swap) begin
        slots[25*slot +: 25] = lane_consensus[slot ^ 2];
      end else begin
        slots[25*slot +: 25] = lane_consensus[slot];
      end
    end
  end

  assign consensus_record = {TYPE_CONSENSUS, 9'd0, second_group.count, second_group.index, 2'd0, slots};

  // ==========================================================================
  // Direct records: headers and calls
  // ==========================================================================

  logic [124:0] lower_word;
  logic [124:0] upper_word;
  logic [16:0]  lower_call [2];
  logic [16:0]  upper_call [2];
  logic [127:0] header_record;
  logic [127:0] direct_record;
  logic         direct_last;
  logic         push_header;

  assign lower_word = lower ? head_word[1] : head_word[0];
  assign upper_word = lower ? head_word[0] : head_word[1];

  assign header_record = {TYPE_HEADER, 36'd0, cut ? 16'd0 : distance, cut ? subread : passes,
                          cut ? {1'b0, calls} : length, records, piece_number, last_packet, cut, tag};

  // a template call back from its initial record
  function automatic logic [16:0] template_call(input logic [63:0] record);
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
    assign lower_call[half] = template_call({3'd0, lower_word[64*half +: 61]});
    assign upper_call[half] = template_call({3'd0, upper_word[64*half +: 61]});
  end

  always_comb begin
    if (state == HEADER) begin
      direct_record = header_record;
      direct_last   = records == 12'd0;
    end else if (staged_piece) begin
      direct_record = {TYPE_CALLS, 53'd0, lower_word[70:0]};
      direct_last   = records_done == records - 12'd1;
    end else begin
      direct_record = {TYPE_CALLS, 53'd0, 3'd4, upper_call[1], upper_call[0], lower_call[1], lower_call[0]};
      direct_last   = records_done == records - 12'd1;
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
  // Output register and skid register
  // ==========================================================================

  // The pipeline moves on a registered condition, the skid register being
  // empty, so that rec_ready reaches only the two output registers. A
  // record that the port does not take at once waits in the skid register.
  logic         push;
  logic [127:0] item;
  logic         item_last;
  logic         item_well_end;
  logic         output_free;
  logic         output_well_end;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_well_end;
  logic         output_clock;
  logic         skid_clock;

  assign advance       = !skid_valid;
  assign push          = (advance & second_valid) | push_header | take_calls;
  assign item          = second_valid ? consensus_record : direct_record;
  assign item_last     = second_valid ? second_group.last : direct_last;
  assign item_well_end = item_last & last_packet;
  assign output_free   = !rec_valid | rec_ready;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free & (skid_valid | push)),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push & !output_free),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    rec_data <= skid_valid ? skid_data : item;
  end

  always_ff @(posedge skid_clock) begin
    skid_data     <= item;
    skid_last     <= item_last;
    skid_well_end <= item_well_end;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic packet_done;
  logic take_record;

  assign done_ready  = state == IDLE;
  assign piece_ready = (state == NEXT) & piece_valid;
  assign take_record = take_consensus | take_calls;
  assign packet_done = (state == BODY) & (records_done == records) & !pipeline_valid;
  assign second_half = packet_done & !last_packet & (piece_number == 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      emit_finished <= 1'b0;
      first_valid   <= 1'b0;
      second_valid  <= 1'b0;
      skid_valid    <= 1'b0;
      rec_valid     <= 1'b0;
      rec_last      <= 1'b0;
      evt_well      <= 1'b0;
      records_open  <= 1'b0;
    end else begin
      emit_finished <= 1'b0;
      evt_well      <= 1'b0;

      // records
      if (take_record) begin
        records_done <= records_done + 12'd1;
        records_open <= records_done + 12'd1 != records;
      end
      if (take_consensus) begin
        positions_left <= positions_left - 12'd4;
        upper_needed   <= positions_left > 12'd6;
      end
      if (take_calls & staged_piece) begin
        lower <= !lower;
      end

      // pipeline and output
      if (advance) begin
        first_valid  <= take_consensus;
        second_valid <= first_valid;
      end
      if (output_free) begin
        rec_valid <= skid_valid | push;
      end
      if (output_free & (skid_valid | push)) begin
        rec_last        <= skid_valid ? skid_last : item_last;
        output_well_end <= skid_valid ? skid_well_end : item_well_end;
      end
      skid_valid <= !output_free & (skid_valid | push);
      if (rec_valid & rec_ready & rec_last & output_well_end) begin
        evt_well <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (well_start) begin
            state          <= HEADER;
            tag            <= done_tag;
            length         <= done_length;
            cut            <= done_cut;
            passes         <= done_passes;
            distance       <= done_distance;
            piece_number   <= 11'd0;
            subread        <= 8'd0;
            staged_piece   <= 1'b0;
            last_packet    <= !done_cut;
            calls          <= 11'd1024;
            records        <= done_cut ? 12'd256 : 12'((done_length + 12'd3) >> 2);
            positions_left <= done_length;
            upper_needed   <= done_length > 12'd2;
            lower          <= done_base[0];
          end
        end

        HEADER: begin
          if (push_header) begin
            state        <= BODY;
            records_done <= 12'd0;
            records_open <= records != 12'd0;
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
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | rec_valid | skid_valid | pipeline_valid;

endmodule
