// ============================================================================
// front_tb.sv: front end against a golden subread cutter
// ============================================================================

module front_tb;

  localparam int MAX_READ = 12000;

  logic        clk = 1'b0;
  logic        reset_n;
  logic        reset_n_next;
  logic        scan_en = 1'b0;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [95:0] cfg_adapter;
  logic [5:0]  cfg_adapter_len;
  logic [3:0]  cfg_adapter_limit;
  logic        pass_valid;
  logic        pass_ready;
  logic        pass_well_end;
  logic        pass_strand;
  logic [11:0] pass_template_length;
  logic        tpl_valid;
  logic        tpl_ready;
  logic [31:0] tpl_bases;
  logic        tpl_restart;
  logic        row_valid;
  logic        row_ready;
  logic [1:0]  row_base;
  logic        row_last;
  logic        row_open;
  logic        row_drop;
  logic        call_range_valid;
  logic        call_range_ready;
  logic [11:0] call_range_top;
  logic [8:0]  call_range_count;
  logic        call_valid;
  logic        call_ready;
  logic [16:0] call_data;
  logic        init_valid;
  logic        init_ready;
  logic        init_end;
  logic [16:0] init_call;
  logic        init_cut;
  logic [26:0] init_tag;
  logic        stage_valid;
  logic        stage_ready;
  logic [16:0] stage_call;
  logic        stage_subread_end;
  logic        stage_well_end;
  logic [1:0]  evt_calls;
  logic        busy;

  always #1 clk = ~clk;

  // the engine registers its reset once ahead of the front end
  always_ff @(posedge clk) begin
    reset_n <= reset_n_next;
  end

  fold_front dut (.*);

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  int unsigned seed = 11;
  int          stress = 30;

  function automatic int random_below(int bound);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % bound);
  endfunction

  // --------------------------------------------------------------------------
  // Golden subread cutter
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        well_end;
    logic        strand;
    logic [11:0] length;
  } pass_item_t;

  typedef struct packed {
    logic [1:0] base;
    logic       last;
    logic       open;
    logic       drop;
  } row_item_t;

  typedef struct packed {
    logic        finish;
    logic [16:0] call;
    logic        cut;
    logic [26:0] tag;
  } init_item_t;

  typedef struct packed {
    logic [16:0] call;
    logic        subread_end;
    logic        well_end;
  } stage_item_t;

  logic [16:0] row_calls [$];
  int          well_row_limit [$];
  pass_item_t  expect_pass [$];
  row_item_t   expect_row [$];
  init_item_t  expect_init [$];
  stage_item_t expect_stage [$];
  logic [1:0]  expect_template [$];
  logic [11:0] expect_template_length [$];

  logic [16:0] read_call [MAX_READ];
  int          read_length;
  int          distance [MAX_READ];
  bit          hit_at [MAX_READ];

  logic [95:0] pattern;
  int          length;
  int          limit;

  function automatic void golden_hits();
    int column [49];
    int next [49];
    int start;
    int suppressed_to;
    bit open;
    int best;
    for (int i = 0; i <= length; i++) column[i] = i;
    for (int e = 0; e < read_length; e++) begin
      next[0] = 0;
      for (int i = 1; i <= length; i++) begin
        next[i] = column[i-1] + ((pattern[2*(i-1) +: 2] != read_call[e][1:0]) ? 1 : 0);
        if (column[i] + 1 < next[i]) next[i] = column[i] + 1;
        if (next[i-1] + 1 < next[i]) next[i] = next[i-1] + 1;
      end
      for (int i = 0; i <= length; i++) column[i] = next[i];
      distance[e] = column[length];
      hit_at[e]   = 1'b0;
    end
    open = 1'b0;
    start = 0;
    suppressed_to = -1;
    for (int e = 0; e < read_length; e++) begin
      if (length == 0) continue;
      if (!open && e > suppressed_to && distance[e] <= limit) begin
        open  = 1'b1;
        start = e;
      end
      if (open && (e == start + limit || e == read_length - 1)) begin
        best = start;
        for (int k = start; k <= e; k++) begin
          if (distance[k] < distance[best]) best = k;
        end
        hit_at[best]  = 1'b1;
        suppressed_to = (best + length > e) ? best + length : e;
        open          = 1'b0;
      end
    end
  endfunction

  function automatic void golden_well(logic [26:0] tag);
    int starts [$];
    int ends [$];
    int closed [$];
    int s;
    int m;
    int cap;
    int first;
    bit strand;
    golden_hits();
    s = 0;
    for (int e = 0; e < read_length; e++) begin
      if (hit_at[e]) begin
        if (e - length >= s) begin
          starts.push_back(s);
          ends.push_back(e - length);
          closed.push_back(1);
        end
        s = e + 1;
      end
    end
    if (s < read_length) begin
      starts.push_back(s);
      ends.push_back(read_length - 1);
      closed.push_back(0);
    end

    if (debug) begin
      foreach (starts[k]) $display("golden subread %0d: %0d to %0d closed %0d", k, starts[k], ends[k], closed[k]);
    end
    if (starts.size() == 0) begin
      expect_init.push_back({1'b1, 17'd0, 1'b0, tag});
      expect_pass.push_back({1'b1, 1'b0, 12'd0});
      return;
    end

    m = ends[0] - starts[0] + 1;
    if (m > 2048) begin
      for (int k = 0; k < 2048; k++) begin
        expect_init.push_back({1'b0, read_call[starts[0] + k], 1'b0, 27'd0});
      end
      expect_init.push_back({1'b1, 17'd0, 1'b1, tag});
      for (int r = 0; r < starts.size(); r++) begin
        for (int p = (r == 0) ? starts[0] + 2048 : starts[r]; p <= ends[r]; p++) begin
          expect_stage.push_back({read_call[p], p == ends[r], p == ends[r] && r == starts.size() - 1});
        end
      end
      return;
    end

    // A closed pass 1 shorter than two thirds of the template restarts the
    // fold from the next subread, cut to 2,048 calls. The dropped fold still
    // goes through the front end, and its last row is marked.
    first = 0;
    forever begin
      bit restart;
      if (first >= starts.size()) begin
        expect_init.push_back({1'b1, 17'd0, 1'b0, tag});
        expect_pass.push_back({1'b1, 1'b0, 12'd0});
        well_row_limit.push_back(row_calls.size());
        return;
      end
      m = ends[first] - starts[first] + 1;
      if (m > 2048) m = 2048;
      restart = first + 1 < starts.size() && closed[first + 1] == 1
                && ends[first + 1] - starts[first + 1] + 1 < 2 * m / 3;
      for (int k = 0; k < m; k++) begin
        expect_init.push_back({1'b0, read_call[starts[first] + k], 1'b0, 27'd0});
      end
      expect_init.push_back({1'b1, 17'd0, 1'b0, tag});
      cap = m + m / 2;
      strand = (mutate == 1) ? 1'b0 : 1'b1;
      for (int r = first + 1; r < (restart ? first + 2 : starts.size()); r++) begin
        int n;
        int advance;
        bit capped;
        n = ends[r] - starts[r] + 1;
        capped = n > cap;
        advance = 1;
        if (capped) begin
          advance = (2 * n + 2 * length + m + length) / (2 * (m + length));
          if (advance < 2) advance = 2;
          n = cap;
        end
        expect_pass.push_back({1'b0, strand, 12'(m)});
        expect_template_length.push_back(12'(m));
        for (int j = 1; j <= m; j++) begin
          logic [1:0] base;
          base = strand ? ~read_call[starts[first] + m - j][1:0] : read_call[starts[first] + j - 1][1:0];
          expect_template.push_back(base);
        end
        for (int i = 0; i < n; i++) begin
          expect_row.push_back({read_call[starts[r] + i][1:0], i == n - 1,
                                i == n - 1 && !capped && closed[r] == 0, i == n - 1 && restart});
          row_calls.push_back(read_call[starts[r] + i]);
        end
        if (advance % 2 == 1) strand = ~strand;
      end
      expect_pass.push_back({1'b1, 1'b0, 12'd0});
      well_row_limit.push_back(row_calls.size());
      if (!restart) return;
      restarts++;
      first += 2;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read builder
  // --------------------------------------------------------------------------

  function automatic void add_random(int count);
    for (int i = 0; i < count; i++) begin
      read_call[read_length] = {8'(random_below(256)), 7'(1 + random_below(127)), 2'(random_below(4))};
      read_length++;
    end
  endfunction

  function automatic void add_insert(ref logic [1:0] insert [$], input bit reverse, input int error_percent);
    for (int i = 0; i < insert.size(); i++) begin
      logic [1:0] base;
      base = reverse ? ~insert[insert.size() - 1 - i] : insert[i];
      if (random_below(100) < error_percent) begin
        case (random_below(3))
          0: base = base ^ 2'(1 + random_below(3));
          1: add_random(1);
          default: continue;
        endcase
      end
      read_call[read_length] = {8'(random_below(256)), 7'(1 + random_below(127)), base};
      read_length++;
    end
  endfunction

  function automatic void add_adapter(int edits);
    int first;
    first = read_length;
    if (length < 8) edits = 0;
    for (int b = 0; b < length; b++) begin
      read_call[read_length] = {8'(random_below(256)), 7'(1 + random_below(127)), pattern[2*b +: 2]};
      read_length++;
    end
    for (int k = 0; k < edits; k++) begin
      int p;
      p = first + 2 + random_below(length - 4);
      case (random_below(3))
        0: read_call[p][1:0] = read_call[p][1:0] ^ 2'(1 + random_below(3));
        1: begin
          for (int i = read_length; i > p; i--) read_call[i] = read_call[i-1];
          read_call[p][1:0] = 2'(random_below(4));
          read_length++;
        end
        default: begin
          for (int i = p; i < read_length - 1; i++) read_call[i] = read_call[i+1];
          read_length--;
        end
      endcase
    end
  endfunction

  // kind: 0 ordinary, 1 missed adapter, 2 adapter first and last,
  // 3 adapter only, 4 long template, 5 short insert, 6 no matching,
  // 7 two adapters missed in a row, 8 partial first subread,
  // 9 first adapter missed, 10 first adapter missed and the read ending
  // on the next adapter, 11 restart to a long template, 12 two restarts,
  // 13 one-base adapter closing a short pass 1 with the read's last call
  function automatic void build_read(int kind, int insert_length, int passes);
    logic [1:0] insert [$];
    for (int i = 0; i < insert_length; i++) insert.push_back(2'(random_below(4)));
    read_length = 0;
    if (kind == 13) begin
      int sizes [2];
      sizes = '{insert_length, insert_length / 4};
      foreach (sizes[k]) begin
        for (int i = 0; i < sizes[k]; i++) begin
          read_call[read_length] = {8'(random_below(256)), 7'(1 + random_below(127)),
                                    pattern[1:0] ^ 2'(1 + random_below(3))};
          read_length++;
        end
        add_adapter(0);
      end
      return;
    end
    if (kind == 11 || kind == 12) begin
      int sizes [$];
      sizes = (kind == 11) ? '{900, 300, 2500, 2500} : '{900, 200, 600, 100, 600, 600};
      foreach (sizes[k]) begin
        add_random(sizes[k]);
        if (k != sizes.size() - 1) add_adapter(random_below(3));
      end
      return;
    end
    if (kind == 2 || kind == 3) add_adapter(0);
    if (kind == 3) return;
    for (int p = 0; p < passes; p++) begin
      bit partial;
      partial = (p == passes - 1) && (kind == 0) && random_below(2) == 0;
      if (kind == 8 && p == 0) begin
        logic [1:0] tail [$];
        for (int i = random_below(insert_length); i < insert_length; i++) tail.push_back(insert[i]);
        add_insert(tail, 1'b0, 0);
      end else if (partial) begin
        logic [1:0] head [$];
        for (int i = 0; i < 1 + random_below(insert_length); i++) head.push_back(insert[i]);
        add_insert(head, 1'b0, 3);
      end else begin
        add_insert(insert, p[0], (kind == 4 || p == 0) ? 0 : 4);
      end
      if (p != passes - 1 || kind == 2 || kind == 10) begin
        if (!((kind == 1 || kind == 7) && p == 1) && !(kind == 7 && p == 2) && !((kind == 9 || kind == 10) && p == 0)) begin
          add_adapter(random_below(4));
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int errors = 0;
  int wells_sent = 0;
  int mutate = 0;
  int debug = 0;
  int rewinds = 0;
  int repairs = 0;
  int marks = 0;
  int capped = 0;
  int capped_odd = 0;
  int restarts = 0;
  int stalls = 0;

  always @(posedge clk) begin
    if (dut.u_writer.rewind) rewinds++;
    if (dut.u_writer.fix_start) repairs++;
    if (dut.u_writer.mark_now || dut.u_writer.mark_head) marks++;
    if (dut.u_writer.closed_valid && dut.u_writer.closed && dut.u_writer.closed_capped) begin
      capped++;
      if (dut.u_writer.closed_flip) capped_odd++;
    end
    if (beat_valid && !beat_ready) stalls++;
    if (debug && dut.u_writer.event_valid) begin
      $display("event close %b last %0d length %0d flip %b open %b end %b, matched hits so far",
               dut.u_writer.event_close, dut.u_writer.event_last, dut.u_writer.event_length,
               dut.u_writer.event_flip, dut.u_writer.event_open, dut.u_writer.event_well_end);
    end
    if (debug > 1 && dut.u_writer.pop) begin
      $display("%0t pop first %b last %b discard %b hit %b kept %0d addr %0d discarding %b phase %0d count %0d",
               $time, dut.u_writer.head_first, dut.u_writer.head_last, dut.u_writer.head_discard,
               dut.u_writer.head_hit, dut.u_writer.kept_positions, dut.u_writer.write_addr,
               dut.u_writer.discarding, dut.u_writer.phase, dut.u_writer.count);
    end
    if (debug > 1 && dut.u_writer.in_valid) begin
      $display("%0t push first %b last %b", $time, dut.u_writer.in_first, dut.u_writer.in_last);
    end
    if (debug && dut.u_writer.in_valid && dut.u_writer.in_hit) begin
      $display("hit offset %0d rewind %b reach %0d count %0d matched %0d span %0d", dut.u_writer.in_offset,
               dut.u_writer.rewind, dut.u_writer.reach, dut.u_writer.count, dut.u_writer.matched_now,
               $signed(dut.u_writer.span));
    end
  end

  task automatic send_well(logic [26:0] tag);
    int p;
    p = 0;
    while (p < read_length) begin
      int take;
      take = (p + 1 < read_length && random_below(4) != 0) ? 2 : 1;
      while (random_below(100) < stress) begin
        @(negedge clk);
        beat_valid = 1'b0;
      end
      @(negedge clk);
      beat_valid = 1'b1;
      beat_data  = {tag, p + take == read_length, p == 0, take == 2,
                    (take == 2) ? read_call[p+1] : 17'd0, read_call[p]};
      cfg_adapter       = pattern;
      cfg_adapter_len   = 6'(length);
      cfg_adapter_limit = 4'(limit);
      // beat_ready comes from registers, so its value here holds at the next edge
      while (!beat_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      p += take;
    end
    @(negedge clk);
    beat_valid = 1'b0;
    wells_sent++;
  endtask

  // --------------------------------------------------------------------------
  // Band model
  // --------------------------------------------------------------------------

  int          band_state = 0;
  int          groups_left;
  int          group_index;
  bit          rows_done;
  logic [11:0] band_length;
  int          row_count = 0;

  always @(posedge clk) begin
    pass_ready  <= 1'b0;
    tpl_restart <= 1'b0;
    tpl_ready   <= 1'b0;
    row_ready   <= 1'b0;
    if (reset_n) begin
      case (band_state)
        0: begin
          if (pass_valid && pass_ready) begin
            pass_item_t expected;
            expected = expect_pass.pop_front();
            if ({pass_well_end, pass_strand, pass_template_length} != expected
                && !(pass_well_end && expected.well_end)) begin
              $display("ERROR pass descriptor %b %b %0d, expected %p", pass_well_end, pass_strand,
                       pass_template_length, expected);
              errors++;
            end
            if (!pass_well_end) begin
              band_length = pass_template_length;
              groups_left = (int'(pass_template_length) + 15) / 16;
              group_index = 0;
              rows_done   = 1'b0;
              band_state  = 1;
            end
          end else if (pass_valid && random_below(100) >= stress) begin
            pass_ready <= 1'b1;
          end
        end
        1: begin
          if (tpl_valid && tpl_ready) begin
            for (int b = 0; b < 16; b++) begin
              if (group_index * 16 + b < int'(band_length)) begin
                logic [1:0] expected;
                expected = expect_template.pop_front();
                if (tpl_bases[2*b +: 2] != expected) begin
                  $display("ERROR template group %0d base %0d: %0d, expected %0d", group_index, b,
                           tpl_bases[2*b +: 2], expected);
                  errors++;
                end
              end
            end
            group_index++;
            groups_left--;
          end
          if (row_valid && row_ready) begin
            row_item_t expected;
            expected = expect_row.pop_front();
            if (debug > 1) begin
              $display("%0t row %0d addr %0d head valid %b close %b last %0d released %0d", $time, row_count,
                       dut.u_control.rows_addr, dut.u_control.head_valid, dut.u_control.head_close,
                       dut.u_control.head_last, dut.u_control.released);
            end
            if ({row_base, row_last, row_open, row_drop} != expected) begin
              $display("ERROR row %0d: base %0d last %b open %b drop %b, expected %p", row_count, row_base,
                       row_last, row_open, row_drop, expected);
              errors++;
            end
            row_count++;
            if (row_last) rows_done = 1'b1;
          end
          if (rows_done && groups_left == 0) begin
            tpl_restart <= 1'b1;
            band_state  = 0;
          end else begin
            tpl_ready <= groups_left != 0 && random_below(100) >= stress && !(tpl_valid && tpl_ready);
            row_ready <= !rows_done && random_below(100) >= stress && !(row_valid && row_ready && row_last);
          end
        end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Walker model
  // --------------------------------------------------------------------------

  int walk_next = 0;
  int walk_top;
  int walk_left = 0;
  int walk_asked = 0;
  int walk_pending_top;
  int last_init;

  function automatic int well_rows_end(int row);
    foreach (well_row_limit[k]) begin
      if (row < well_row_limit[k]) return well_row_limit[k];
    end
    return 1 << 30;
  endfunction

  // rows are asked for in ascending ranges, each delivered from its top down
  always @(posedge clk) begin
    call_ready <= 1'b0;
    if (!reset_n) begin
      call_range_valid <= 1'b0;
    end else begin
      if (call_valid && call_ready) begin
        if (call_data != row_calls[walk_top - (walk_asked - walk_left)]) begin
          $display("ERROR walker call %0d: %h, expected %h", walk_top - (walk_asked - walk_left),
                   call_data, row_calls[walk_top - (walk_asked - walk_left)]);
          errors++;
        end
        walk_left--;
      end
      if (call_range_valid && call_range_ready) begin
        call_range_valid <= 1'b0;
        walk_left  = int'(call_range_count);
        walk_asked = int'(call_range_count);
        walk_top   = walk_pending_top;
      end else if (!call_range_valid && walk_left == 0 && walk_next < row_count
                   && random_below(100) >= stress) begin
        int chunk;
        chunk = 1 + random_below(200);
        if (walk_next + chunk > row_count) chunk = row_count - walk_next;
        if (walk_next + chunk > well_rows_end(walk_next)) chunk = well_rows_end(walk_next) - walk_next;
        call_range_valid <= 1'b1;
        call_range_top   <= 12'(walk_next + chunk - 1);
        call_range_count <= 9'(chunk);
        walk_pending_top = walk_next + chunk - 1;
        walk_next = walk_next + chunk;
      end
      call_ready <= walk_left != 0 && random_below(100) >= stress;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator model
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    init_ready  <= 1'b0;
    stage_ready <= 1'b0;
    if (reset_n) begin
      if (init_valid && init_ready) begin
        init_item_t expected;
        expected = expect_init.pop_front();
        if (init_end != expected.finish || (init_end ? {init_cut, init_tag} != {expected.cut, expected.tag}
                                                     : init_call != expected.call)) begin
          $display("ERROR init item: end %b call %h cut %b tag %h, expected %p", init_end, init_call,
                   init_cut, init_tag, expected);
          errors++;
        end
      end
      if (stage_valid && stage_ready) begin
        stage_item_t expected;
        expected = expect_stage.pop_front();
        if ({stage_call, stage_subread_end, stage_well_end} != expected) begin
          $display("ERROR stage item: %h %b %b, expected %p", stage_call, stage_subread_end,
                   stage_well_end, expected);
          errors++;
        end
      end
      init_ready  <= random_below(100) >= stress && !(init_valid && init_ready);
      stage_ready <= random_below(100) >= stress && !(stage_valid && stage_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  int quiet = 0;
  int last_rows = -1;
  int last_calls = 0;
  int calls_taken = 0;

  always @(posedge clk) begin
    if (beat_valid && beat_ready) calls_taken++;
    quiet = (row_count == last_rows && calls_taken == last_calls && expect_init.size() == last_init)
          ? quiet + 1 : 0;
    last_rows  = row_count;
    last_calls = calls_taken;
    last_init  = expect_init.size();
    if (quiet == 20000) begin
      $display("ERROR watchdog at well %0d, control state %0d, free %0d next %0d release %0d",
               wells_sent, dut.u_control.state, dut.free_addr, dut.next_addr, dut.release_addr);
      $display("ERROR watchdog: init %0d pass %0d rows %0d stage %0d walker %0d of %0d",
               expect_init.size(), expect_pass.size(), expect_row.size(), expect_stage.size(),
               walk_next, row_count);
      $display("FAIL front_tb: stalled");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic well(int kind, int insert_length, int passes, int adapter_length, int adapter_limit);
    length = adapter_length;
    limit  = adapter_limit;
    build_read(kind, insert_length, passes);
    golden_well(27'(wells_sent + 1000));
    well_row_limit.push_back(row_calls.size());
    $display("well %0d: kind %0d, %0d calls, time %0t", wells_sent, kind, read_length, $time);
    send_well(27'(wells_sent + 1000));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stress=%d", stress));
    void'($value$plusargs("mutate=%d", mutate));
    void'($value$plusargs("debug=%d", debug));
    reset_n_next = 1'b0;
    beat_valid   = 1'b0;
    beat_data    = '0;
    for (int b = 0; b < 48; b++) pattern[2*b +: 2] = 2'(random_below(4));
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n_next = 1'b1;
    @(posedge clk);

    well(0, 300, 4, 45, 6);
    well(0, 700, 5, 45, 6);
    well(1, 400, 4, 45, 6);
    well(2, 200, 3, 45, 6);
    well(3, 0, 0, 45, 6);
    well(0, 5, 12, 45, 6);
    well(6, 300, 1, 0, 0);
    well(0, 120, 5, 12, 3);
    well(0, 80, 4, 6, 0);
    well(4, 2600, 3, 45, 6);
    well(0, 1000, 3, 45, 6);
    well(5, 40, 20, 45, 6);
    well(0, 2048, 2, 45, 6);
    well(0, 150, 4, 10, 12);
    well(0, 100, 5, 3, 15);
    well(1, 1000, 4, 45, 6);
    well(0, 4, 40, 45, 6);
    well(7, 400, 6, 45, 6);
    well(7, 20, 9, 45, 6);
    well(7, 700, 5, 30, 4);
    well(8, 13, 8, 45, 6);
    well(8, 300, 5, 45, 6);
    well(8, 60, 7, 20, 3);
    well(9, 400, 5, 45, 6);
    well(10, 300, 3, 45, 6);
    well(11, 0, 0, 45, 6);
    well(12, 0, 0, 45, 6);
    well(9, 30, 8, 45, 6);
    well(13, 40, 0, 1, 0);

    begin
      begin
        while (expect_init.size() != 0 || expect_pass.size() != 0 || expect_row.size() != 0
               || expect_stage.size() != 0 || walk_next < row_count || walk_left != 0 || busy) begin
          @(posedge clk);
        end
      end
    end

    $display("front: %0d wells, %0d rows, %0d template bases left", wells_sent, row_count,
             expect_template.size());
    $display("front: %0d rewinds, %0d word repairs, %0d marked cuts, %0d capped passes (%0d odd), %0d restarts, %0d stalled beats",
             rewinds, repairs, marks, capped, capped_odd, restarts, stalls);
    if (errors == 0 && expect_template.size() == 0) begin
      $display("PASS front_tb");
    end else begin
      $display("FAIL front_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
