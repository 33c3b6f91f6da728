// ============================================================================
// accumulator_tb.sv: record updates, fills and staging against a golden
// ============================================================================

module accumulator_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  int seed;
  int stall_percent;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         upd_valid;
  logic         upd_ready;
  logic [2:0]   upd_kind;
  logic [10:0]  upd_position;
  logic [1:0]   upd_base;
  logic [6:0]   upd_pulse;
  logic [7:0]   upd_ipd;
  logic [9:0]   upd_distance;
  logic [7:0]   upd_passes;
  logic         upd_drop;
  logic         init_valid;
  logic         init_ready;
  logic         init_end;
  logic [16:0]  init_call;
  logic         init_cut;
  logic [26:0]  init_tag;
  logic         stage_valid;
  logic         stage_ready;
  logic [16:0]  stage_call;
  logic         stage_subread_end;
  logic         stage_well_end;
  logic         done_valid;
  logic         done_ready;
  logic [26:0]  done_tag;
  logic [11:0]  done_length;
  logic         done_cut;
  logic [7:0]   done_passes;
  logic [15:0]  done_distance;
  logic [9:0]   done_base;
  logic         done_drop;
  logic         piece_valid;
  logic         piece_ready;
  logic [10:0]  piece_calls;
  logic [7:0]   piece_subread;
  logic         piece_last;
  logic [1:0]        emit_read_valid;
  logic [1:0][9:0]   emit_read_address;
  logic [1:0]        emit_read_grant;
  logic [1:0][124:0] emit_read_data;
  logic [1:0]        emit_read_done;
  logic         emit_finished;
  logic         busy;

  fold_accumulator u_accumulator (
    .scan_en (1'b0),
    .*
  );

  // ==========================================================================
  // Golden records
  // ==========================================================================

  typedef struct {
    int count [4];
    int insertions;
    int deletions;
    int pulse_sum;
    int ipd_sum;
  } record_t;

  function automatic logic [63:0] pack(input record_t record);
    pack = {3'd0, 14'(record.ipd_sum), 13'(record.pulse_sum), 5'(record.deletions), 5'(record.insertions),
            6'(record.count[3]), 6'(record.count[2]), 6'(record.count[1]), 6'(record.count[0])};
  endfunction

  function automatic record_t halve(input record_t record);
    for (int base = 0; base < 4; base++) begin
      record.count[base] = (record.count[base] + 1) / 2;
    end
    record.insertions = (record.insertions + 1) / 2;
    record.deletions  = (record.deletions + 1) / 2;
    record.pulse_sum  = record.pulse_sum / 2;
    record.ipd_sum    = record.ipd_sum / 2;
    return record;
  endfunction

  function automatic record_t book(input record_t record, input int kind, input int base, input int pulse, input int ipd);
    if (kind == 1) begin
      if (record.count[0] + record.count[1] + record.count[2] + record.count[3] + 1 > 63) begin
        record = halve(record);
      end
      record.count[base] += 1;
      record.pulse_sum   += pulse;
      record.ipd_sum     += ipd;
    end else if (kind == 2) begin
      if (record.insertions + 1 > 31) begin
        record = halve(record);
      end
      record.insertions += 1;
    end else begin
      if (record.deletions + 1 > 31) begin
        record = halve(record);
      end
      record.deletions += 1;
    end
    return record;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct packed {
    logic [2:0]  kind;
    logic [10:0] position;
    logic [1:0]  base;
    logic [6:0]  pulse;
    logic [7:0]  ipd;
    logic [9:0]  distance;
    logic [7:0]  passes;
  } item_t;

  // per well: template calls, updates, expected records
  localparam int WELLS = 3;

  int          well_length  [WELLS];
  logic        well_cut     [WELLS];
  logic [26:0] well_tags    [WELLS];
  logic [16:0] template_calls [WELLS][$];
  item_t       items        [$];
  record_t     expected     [WELLS][2048];
  int          expected_distance [WELLS];
  int          expected_passes   [WELLS];
  logic [16:0] staged_calls [$];
  logic        staged_subread_end [$];
  int          piece_sizes [$];
  int          piece_subreads [$];

  function automatic logic [16:0] random_call();
    random_call = {8'($urandom_range(255)), 7'($urandom_range(127, 1)), 2'($urandom_range(3))};
  endfunction

  // Three updates on word x, a jump whose third update lands on x's bank, and
  // a return to x: the jump retires x into the write-back buffer, and the
  // return is forwarded from there.
  task automatic make_collision(input int well, input int length, inout int position);
    int back;
    int far;
    int steps [8];
    back = position;
    far  = position / 2 + 4 * $urandom_range(3, 1) + 3;
    if (far + 1 >= length / 2) begin
      far = far - 4 * ((far + 1 - length / 2) / 4 + 1) - 8;
    end
    if (far < 0) begin
      far = far + 4 * ((3 - far) / 4);
    end
    far = 2 * far + 1;
    steps = '{back, back, back, far, far, far + 1, back, back};
    foreach (steps[index]) begin
      items.push_back('{3'd3, 11'(steps[index]), 2'd0, 7'd0, 8'd0, 10'd0, 8'd0});
      expected[well][steps[index]] = book(expected[well][steps[index]], 3, 0, 0, 0);
    end
  endtask

  task automatic make_folded(input int well, input int length);
    int position;
    int direction;
    int windows;
    int distance_total;
    well_length[well] = length;
    well_cut[well]    = 1'b0;
    well_tags[well]   = 27'($urandom);
    for (int j = 0; j < length; j++) begin
      logic [16:0] call;
      call = random_call();
      template_calls[well].push_back(call);
      expected[well][j] = '{count: '{0, 0, 0, 0}, insertions: 0, deletions: 0,
                            pulse_sum: int'(call[8:2]), ipd_sum: int'(call[16:9])};
      expected[well][j].count[call[1:0]] = 1;
    end
    windows        = 30;
    distance_total = 0;
    for (int window = 0; window < windows; window++) begin
      int distance;
      int moves;
      distance = $urandom_range(1023);
      distance_total += distance;
      items.push_back('{3'd4, 11'd0, 2'd0, 7'd0, 8'd0, 10'(distance), 8'd0});
      // jumps by multiples of 8 positions land on the bank just written
      if (window % 3 == 0) begin
        position = (position + 8 * $urandom_range(1, 20)) % length;
      end else begin
        position = $urandom_range(length - 1);
      end
      direction = (window % 2 == 0) ? 1 : -1;
      moves     = $urandom_range(200, 20);
      if (window % 4 == 1) begin
        make_collision(well, length, position);
      end
      for (int move = 0; move < moves; move++) begin
        int kind;
        int burst;
        logic [16:0] call;
        kind  = $urandom_range(3, 1);
        burst = 1;
        if ($urandom_range(99) < 3) begin
          burst = $urandom_range(80, 30);
        end
        for (int repeat_index = 0; repeat_index < burst; repeat_index++) begin
          call = random_call();
          items.push_back('{3'(kind), 11'(position), call[1:0], call[8:2], call[16:9], 10'd0, 8'd0});
          expected[well][position] = book(expected[well][position], kind, call[1:0], call[8:2], call[16:9]);
        end
        if ($urandom_range(99) < 5) begin
          direction = -direction;
        end
        if (kind != 2) begin
          position = position + direction;
          if (position < 0) begin
            position = 0;
            direction = 1;
          end
          if (position >= length) begin
            position = length - 1;
            direction = -1;
          end
        end
      end
    end
    expected_passes[well]   = $urandom_range(255);
    expected_distance[well] = (distance_total > 65535) ? 65535 : distance_total;
    items.push_back('{3'd5, 11'd0, 2'd0, 7'd0, 8'd0, 10'd0, 8'(expected_passes[well])});
  endtask

  task automatic make_cut(input int well);
    int subreads;
    well_length[well] = 2048;
    well_cut[well]    = 1'b1;
    well_tags[well]   = 27'($urandom);
    for (int j = 0; j < 2048; j++) begin
      template_calls[well].push_back(random_call());
    end
    subreads = 4;
    for (int subread = 0; subread < subreads; subread++) begin
      int length;
      int done;
      length = (subread == 0) ? 1500 : (subread == 2) ? 3 : $urandom_range(2500, 1);
      done   = 0;
      while (done < length) begin
        int piece;
        piece = (length - done > 1024) ? 1024 : length - done;
        piece_sizes.push_back(piece);
        piece_subreads.push_back(subread);
        done += piece;
      end
      for (int call = 0; call < length; call++) begin
        staged_calls.push_back(random_call());
        staged_subread_end.push_back(call == length - 1);
      end
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int init_well;
  int init_index;
  int item_index;
  int stage_index;

  assign init_call = (init_index < template_calls[init_well].size()) ? template_calls[init_well][init_index] : 17'd0;
  assign init_end  = init_index == template_calls[init_well].size();
  assign init_cut  = well_cut[init_well];
  assign init_tag  = well_tags[init_well];

  assign {upd_kind, upd_position, upd_base, upd_pulse, upd_ipd, upd_distance, upd_passes} = items[item_index];
  assign upd_drop = 1'b0;

  assign stage_call        = staged_calls[stage_index];
  assign stage_subread_end = staged_subread_end[stage_index];
  assign stage_well_end    = stage_index == staged_calls.size() - 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_well   <= 0;
      init_index  <= 0;
      item_index  <= 0;
      stage_index <= 0;
      init_valid  <= 1'b0;
      upd_valid   <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (init_valid & init_ready) begin
        init_valid <= 1'b0;
        if (init_end) begin
          init_well  <= init_well + 1;
          init_index <= 0;
        end else begin
          init_index <= init_index + 1;
        end
      end else begin
        init_valid <= (init_well < WELLS) && ($urandom_range(99) >= stall_percent);
      end

      if (upd_valid & upd_ready) begin
        upd_valid  <= (item_index + 1 < items.size()) && ($urandom_range(99) >= stall_percent);
        item_index <= item_index + 1;
      end else begin
        upd_valid <= (item_index < items.size()) && ($urandom_range(99) >= stall_percent);
      end

      if (stage_valid & stage_ready) begin
        stage_valid <= (stage_index + 1 < staged_calls.size()) && ($urandom_range(99) >= stall_percent);
        stage_index <= stage_index + 1;
      end else begin
        stage_valid <= (stage_index < staged_calls.size()) && ($urandom_range(99) >= stall_percent);
      end
    end
  end

  // ==========================================================================
  // Emitter stand-in
  // ==========================================================================

  int   errors;
  logic emitting;
  int   emit_well;
  int   words_total;
  int   read_next;
  int   checked;
  logic pending;
  int   pending_word;
  int   pending_port;
  int   base;
  int   piece_index;
  int   current_piece;
  int   piece_words;
  int   piece_first;
  int   staged_base;
  logic in_pieces;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 20) begin
      $display("MISMATCH well %0d: %s", emit_well, what);
    end
  endtask

  function automatic logic [127:0] expected_word(input int well, input int word);
    logic [63:0] low;
    logic [63:0] high;
    low  = pack(expected[well][2*word]);
    high = (2*word + 1 < well_length[well]) ? pack(expected[well][2*word + 1]) : 64'd0;
    if (well_cut[well]) begin
      record_t first;
      record_t second;
      logic [16:0] call;
      call = template_calls[well][2*word];
      first = '{count: '{0, 0, 0, 0}, insertions: 0, deletions: 0, pulse_sum: int'(call[8:2]), ipd_sum: int'(call[16:9])};
      first.count[call[1:0]] = 1;
      call = template_calls[well][2*word + 1];
      second = '{count: '{0, 0, 0, 0}, insertions: 0, deletions: 0, pulse_sum: int'(call[8:2]), ipd_sum: int'(call[16:9])};
      second.count[call[1:0]] = 1;
      low  = pack(first);
      high = pack(second);
    end
    expected_word = {high, low};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_well       <= 0;
      emitting     <= 1'b0;
      emit_finished   <= 1'b0;
      emit_read_valid <= 2'b00;
      emit_read_done  <= 2'b00;
      done_ready      <= 1'b0;
      piece_ready     <= 1'b0;
      pending         <= 1'b0;
      checked         <= 0;
      errors          = 0;
    end else begin
      emit_finished <= 1'b0;
      done_ready    <= 1'b0;
      piece_ready   <= 1'b0;

      if (!emitting & done_valid & !done_ready) begin
        if ({done_tag, done_length, done_cut} != {well_tags[emit_well], 12'(well_length[emit_well]), well_cut[emit_well]}) begin
          fail($sformatf("done tag %h length %0d cut %0d", done_tag, done_length, done_cut));
        end
        if (!done_cut & ({done_passes, done_distance} != {8'(expected_passes[emit_well]), 16'(expected_distance[emit_well])})) begin
          fail($sformatf("done passes %0d distance %0d", done_passes, done_distance));
        end
        done_ready  <= 1'b1;
        emitting <= 1'b1;
        base        <= int'(done_base);
        words_total <= (well_length[emit_well] + 1) / 2;
        read_next   <= 0;
        checked     <= 0;
        in_pieces   <= 1'b0;
        piece_index <= 0;
        staged_base <= 0;
      end

      // reads, slowly, each on the port of its address parity
      if (|(emit_read_valid & emit_read_grant)) begin
        emit_read_valid <= 2'b00;
        pending         <= 1'b1;
        pending_word    <= read_next;
        pending_port    <= (base + read_next) % 2;
        read_next       <= read_next + 1;
      end else if (emitting & !pending & (emit_read_valid == 2'b00) & (read_next < words_total)
                   & ($urandom_range(99) >= stall_percent)) begin
        emit_read_valid   <= 2'(1 << ((base + read_next) % 2));
        emit_read_address <= {2{10'((base + read_next) % 1024)}};
      end

      emit_read_done <= 2'b00;
      if (pending) begin
        pending                      <= 1'b0;
        emit_read_done[pending_port] <= 1'b1;
        checked <= checked + 1;
        if (in_pieces) begin
          logic [127:0] word;
          int first;
          first = staged_base + 4 * (pending_word - piece_first);
          word  = '0;
          for (int slot = 0; slot < 4; slot++) begin
            if ((pending_word - piece_first) * 4 + slot < piece_sizes[current_piece]) begin
              word[17*slot +: 17] = staged_calls[first + slot];
              word[70:68]         = 3'(slot + 1);
            end
          end
          if ({3'd0, emit_read_data[pending_port]} != word) begin
            fail($sformatf("staged word %0d: %h, expected %h", pending_word, emit_read_data[pending_port], word));
          end
        end else if ({3'd0, emit_read_data[pending_port]} != expected_word(emit_well, pending_word)) begin
          fail($sformatf("word %0d: %h, expected %h", pending_word, emit_read_data[pending_port],
                         expected_word(emit_well, pending_word)));
        end
      end

      // end of a well or of a piece
      if (emitting & !pending & (emit_read_valid == 2'b00) & (read_next == words_total)) begin
        if (well_cut[emit_well] & (piece_index < piece_sizes.size())) begin
          if (piece_valid & !piece_ready) begin
            if ({piece_calls, piece_subread, piece_last}
                != {11'(piece_sizes[piece_index]), 8'(piece_subreads[piece_index]), piece_index == piece_sizes.size() - 1}) begin
              fail($sformatf("piece %0d: calls %0d subread %0d last %0d", piece_index, piece_calls, piece_subread, piece_last));
            end
            if (in_pieces) begin
              staged_base <= staged_base + piece_sizes[current_piece];
            end
            current_piece <= piece_index;
            piece_ready <= 1'b1;
            in_pieces   <= 1'b1;
            piece_first <= read_next;
            words_total <= read_next + (piece_sizes[piece_index] + 3) / 4;
            piece_index <= piece_index + 1;
          end
        end else begin
          emitting   <= 1'b0;
          emit_finished <= 1'b1;
          emit_well     <= emit_well + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Paths exercised
  // ==========================================================================

  int buffered;
  int forwarded;
  int merged;
  int waited;
  int halved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered  <= 0;
      forwarded <= 0;
      merged    <= 0;
      waited    <= 0;
      halved    <= 0;
    end else begin
      buffered  <= buffered + int'(u_accumulator.retire_buffered);
      forwarded <= forwarded + int'(u_accumulator.take & u_accumulator.forward);
      merged    <= merged + int'(u_accumulator.take & u_accumulator.merge);
      waited    <= waited + int'(u_accumulator.head_valid & u_accumulator.building & u_accumulator.hazard);
      halved    <= halved + int'(u_accumulator.stage3_valid & u_accumulator.halve);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    void'($urandom(seed));
    make_folded(0, 700);
    make_folded(1, 333);
    make_cut(2);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (emit_well == WELLS);
        repeat (20) @(posedge clk);
        if (busy) begin
          fail("accumulator busy after the last well");
        end
      end
      begin
        repeat (2000000) @(posedge clk);
        $display("TIMEOUT in well %0d", emit_well);
        errors = errors + 1;
      end
    join_any
    $display("write-back buffered %0d, forwarded %0d, merged %0d, hazard waits %0d, halvings %0d",
             buffered, forwarded, merged, waited, halved);
    if ((buffered == 0) | (merged == 0) | (waited == 0) | (halved == 0) | ((stall_percent == 0) & (forwarded == 0))) begin
      fail("a pipeline path was never exercised");
    end
    if (errors == 0) begin
      $display("accumulator: %0d wells, PASS", WELLS);
    end else begin
      $display("accumulator: %0d errors, FAIL", errors);
    end
    $finish;
  end

endmodule
