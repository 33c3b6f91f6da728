// ============================================================================
// emitter_tb.sv: records on the record port against a golden
// ============================================================================

module emitter_tb;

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
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         rec_last;
  logic         evt_well;
  logic         accumulator_busy;
  logic         emitter_busy;

  fold_accumulator u_accumulator (
    .scan_en (1'b0),
    .busy    (accumulator_busy),
    .*
  );

  fold_emitter u_emitter (
    .scan_en (1'b0),
    .busy    (emitter_busy),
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
    logic        drop;
  } item_t;

  // per well: template calls, updates, expected records
  localparam int WELLS = 6;

  int          well_length  [WELLS];
  logic        well_cut     [WELLS];
  logic        well_drop    [WELLS];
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
      items.push_back('{3'd3, 11'(steps[index]), 2'd0, 7'd0, 8'd0, 10'd0, 8'd0, 1'b0});
      expected[well][steps[index]] = book(expected[well][steps[index]], 3, 0, 0, 0);
    end
  endtask

  task automatic make_folded(input int well, input int length, input logic drop);
    int position;
    int direction;
    int windows;
    int distance_total;
    well_length[well] = length;
    well_cut[well]    = 1'b0;
    well_drop[well]   = drop;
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
      items.push_back('{3'd4, 11'd0, 2'd0, 7'd0, 8'd0, 10'(distance), 8'd0, 1'b0});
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
          items.push_back('{3'(kind), 11'(position), call[1:0], call[8:2], call[16:9], 10'd0, 8'd0, 1'b0});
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
    items.push_back('{3'd5, 11'd0, 2'd0, 7'd0, 8'd0, 10'd0, 8'(expected_passes[well]), drop});
  endtask

  task automatic make_cut(input int well);
    int subreads;
    well_length[well] = 2048;
    well_cut[well]    = 1'b1;
    well_drop[well]   = 1'b0;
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

  assign {upd_kind, upd_position, upd_base, upd_pulse, upd_ipd, upd_distance, upd_passes, upd_drop} = items[item_index];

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
  // Expected packets
  // ==========================================================================

  logic [128:0] packets [$];

  function automatic logic [127:0] header(input logic [26:0] tag, input logic cut, input logic last, input int piece,
                                          input int records, input int length, input int passes, input int distance);
    header = {4'ha, 36'd0, 16'(distance), 8'(passes), 12'(length), 12'(records), 11'(piece), last, cut, tag};
  endfunction

  function automatic logic [24:0] slot(input record_t record);
    int total;
    int largest;
    int majority;
    int quality;
    total    = record.count[0] + record.count[1] + record.count[2] + record.count[3];
    largest  = record.count[0];
    majority = 0;
    for (int base = 1; base < 4; base++) begin
      if (record.count[base] > largest) begin
        largest  = record.count[base];
        majority = base;
      end
    end
    quality = (2 * largest > total) ? 2 * largest - total : 0;
    slot = {2 * record.deletions > total, 2 * record.insertions > total,
            8'(total == 0 ? 0 : record.ipd_sum / total), 7'(total == 0 ? 0 : record.pulse_sum / total),
            6'(quality), 2'(majority)};
  endfunction

  function automatic logic [127:0] consensus(input int well, input int first);
    int count;
    count     = (well_length[well] - first > 4) ? 4 : well_length[well] - first;
    consensus = {4'h1, 9'd0, 3'(count), 12'(first), 100'd0};
    for (int index = 0; index < count; index++) begin
      consensus[25*index +: 25] = slot(expected[well][first + index]);
    end
  endfunction

  task automatic expect_calls(input logic [16:0] source [$], input int first, input int count);
    for (int group = 0; group < count; group += 4) begin
      logic [127:0] value;
      int slots;
      slots = (count - group > 4) ? 4 : count - group;
      value = {4'h2, 124'd0};
      for (int slot = 0; slot < slots; slot++) begin
        value[17*slot +: 17] = source[first + group + slot];
      end
      value[70:68] = 3'(slots);
      packets.push_back({group + 4 >= count, value});
    end
  endtask

  task automatic make_expected();
    int staged;
    int piece;
    for (int well = 0; well < WELLS; well++) begin
      if (well_drop[well]) begin
        continue;
      end
      if (!well_cut[well]) begin
        packets.push_back({well_length[well] == 0, header(well_tags[well], 1'b0, 1'b1, 0, (well_length[well] + 3) / 4,
                                                          well_length[well], expected_passes[well], expected_distance[well])});
        for (int j = 0; j < well_length[well]; j += 4) begin
          packets.push_back({j + 4 >= well_length[well], consensus(well, j)});
        end
      end else begin
        for (int half = 0; half < 2; half++) begin
          packets.push_back({1'b0, header(well_tags[well], 1'b1, 1'b0, half, 256, 1024, 0, 0)});
          expect_calls(template_calls[well], 1024 * half, 1024);
        end
        staged = 0;
        piece  = 2;
        foreach (piece_sizes[index]) begin
          packets.push_back({1'b0, header(well_tags[well], 1'b1, index == piece_sizes.size() - 1, piece,
                                          (piece_sizes[index] + 3) / 4, piece_sizes[index], piece_subreads[index], 0)});
          expect_calls(staged_calls, staged, piece_sizes[index]);
          staged += piece_sizes[index];
          piece  += 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Record port
  // ==========================================================================

  int errors;
  int record_index;
  int wells_seen;

  // cycles of each packet's body, for the rate check
  int cycle;
  int packet_index;
  int body_first [32];
  int body_last [32];
  int body_records [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready    <= 1'b0;
      record_index <= 0;
      wells_seen   <= 0;
      cycle        <= 0;
      packet_index <= -1;
      errors       = 0;
    end else begin
      cycle <= cycle + 1;
      if (rec_valid & rec_ready) begin
        if (rec_data[127:124] == 4'ha) begin
          packet_index                   <= packet_index + 1;
          body_records[packet_index + 1] <= 0;
        end else begin
          if (body_records[packet_index] == 0) begin
            body_first[packet_index] <= cycle;
          end
          body_last[packet_index]    <= cycle;
          body_records[packet_index] <= body_records[packet_index] + 1;
        end
      end
      rec_ready <= $urandom_range(99) >= stall_percent;
      if (evt_well) begin
        wells_seen <= wells_seen + 1;
      end
      if (rec_valid & rec_ready) begin
        if (record_index >= packets.size()) begin
          errors = errors + 1;
          $display("MISMATCH: record %0d beyond the expected records", record_index);
        end else if ({rec_last, rec_data} != packets[record_index]) begin
          errors = errors + 1;
          if (errors < 20) begin
            $display("MISMATCH record %0d: %b %h, expected %b %h", record_index, rec_last, rec_data,
                     packets[record_index][128], packets[record_index][127:0]);
          end
        end
        record_index <= record_index + 1;
      end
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
    // A dropped well emits nothing, and its words must be free again
    // before the cut-subread well can fill the whole ring. Well 0 takes an
    // odd number of words, so well 2 and the cut-subread well start on odd
    // ring addresses, where each record's first word is on port 1.
    make_folded(0, 701, 1'b0);
    make_folded(1, 900, 1'b1);
    make_folded(2, 335, 1'b0);
    make_cut(3);
    well_length[4]       = 0;
    well_cut[4]          = 1'b0;
    well_drop[4]         = 1'b0;
    well_tags[4]         = 27'($urandom);
    expected_passes[4]   = 0;
    expected_distance[4] = 0;
    items.push_back('{3'd5, 11'd0, 2'd0, 7'd0, 8'd0, 10'd0, 8'd0, 1'b0});
    make_folded(5, 500, 1'b1);
    make_expected();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (record_index == packets.size() && item_index == items.size());
        repeat (50) @(posedge clk);
        if (rec_valid | accumulator_busy | emitter_busy) begin
          $display("MISMATCH: work left after the last record");
          errors = errors + 1;
        end
        if (wells_seen != WELLS - 2) begin
          $display("MISMATCH: %0d well events, expected %0d", wells_seen, WELLS - 2);
          errors = errors + 1;
        end
        // Well 2 (the second packet) is emitted while only fill writes,
        // which yield to the emitter, use the banks, so with the port always
        // ready its body must leave at one record per cycle.
        $display("well 2: %0d records in %0d cycles", body_records[1], body_last[1] - body_first[1] + 1);
        if ((stall_percent == 0) & (body_last[1] - body_first[1] + 1 > body_records[1])) begin
          $display("MISMATCH: well 2 left at less than one record per cycle");
          errors = errors + 1;
        end
      end
      begin
        repeat (2000000) @(posedge clk);
        $display("TIMEOUT at record %0d of %0d", record_index, packets.size());
        errors = errors + 1;
      end
    join_any
    if (errors == 0) begin
      $display("emitter: %0d records, PASS", packets.size());
    end else begin
      $display("emitter: %0d errors, FAIL", errors);
    end
    $finish;
  end

endmodule
