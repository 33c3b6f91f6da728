// ============================================================================
// matcher_tb.sv: adapter matcher against a dynamic-programming golden
// ============================================================================

module matcher_tb;

  localparam int READS    = 60;
  localparam int MAX_READ = 4096;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_base = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [18:0] in_payload = '0;
  logic [95:0] pattern = '0;
  logic [5:0]  length = '0;
  logic [3:0]  limit = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [18:0] out_payload;
  logic        out_hit;
  logic [3:0]  out_offset;

  always #1 clk = ~clk;

  fold_adapter_matcher dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_base     (in_base),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_payload  (in_payload),
    .pattern     (pattern),
    .length      (length),
    .limit       (limit),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_payload (out_payload),
    .out_hit     (out_hit),
    .out_offset  (out_offset)
  );

  // --------------------------------------------------------------------------
  // Golden model
  // --------------------------------------------------------------------------

  int unsigned seed = 7;
  int          mutate = 0;

  logic [1:0]  read_base [MAX_READ];
  int          read_length;
  int          planted_end [64];
  int          planted_edits [64];
  int          planted_count;

  int          golden_distance [MAX_READ];
  bit          golden_hit [MAX_READ];
  int          golden_offset [MAX_READ];

  function automatic int random_below(int bound);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % bound);
  endfunction

  function automatic void plant(int edits);
    int position;
    int kind;
    position = 0;
    for (int b = 0; b < int'(length); b++) begin
      read_base[read_length] = pattern[2*b +: 2];
      read_length++;
    end
    if (length < 6'd4) begin
      edits = 0;
    end
    for (int k = 0; k < edits; k++) begin
      position = read_length - int'(length) + 1 + random_below(int'(length) - 2);
      kind = random_below(3);
      if (kind == 0) begin
        read_base[position] = read_base[position] ^ 2'(1 + random_below(3));
      end else if (kind == 1) begin
        for (int i = read_length; i > position; i--) begin
          read_base[i] = read_base[i-1];
        end
        read_base[position] = 2'(random_below(4));
        read_length++;
      end else begin
        for (int i = position; i < read_length - 1; i++) begin
          read_base[i] = read_base[i+1];
        end
        read_length--;
      end
    end
    planted_end[planted_count]   = read_length - 1;
    planted_edits[planted_count] = edits;
    planted_count++;
  endfunction

  function automatic void build_read(int inserts, int edits_max);
    read_length   = 0;
    planted_count = 0;
    for (int k = 0; k < inserts; k++) begin
      int span;
      span = 20 + random_below(180);
      for (int i = 0; i < span; i++) begin
        read_base[read_length] = 2'(random_below(4));
        read_length++;
      end
      if (k != inserts - 1 && length != 0) begin
        plant(random_below(edits_max + 1));
      end
    end
  endfunction

  // Edit distance of the pattern to the best substring ending at each base;
  // mutate=1 scores mismatches only, the rule that misses indel adapters.
  function automatic void golden_distances();
    int column [49];
    int next [49];
    int cost;
    for (int i = 0; i <= int'(length); i++) begin
      column[i] = i;
    end
    for (int e = 0; e < read_length; e++) begin
      next[0] = 0;
      for (int i = 1; i <= int'(length); i++) begin
        cost = (pattern[2*(i-1) +: 2] != read_base[e]) ? 1 : 0;
        next[i] = column[i-1] + cost;
        if (mutate == 0) begin
          if (column[i] + 1 < next[i]) next[i] = column[i] + 1;
          if (next[i-1] + 1 < next[i]) next[i] = next[i-1] + 1;
        end else if (e < i - 1) begin
          next[i] = int'(length);
        end
      end
      for (int i = 0; i <= int'(length); i++) begin
        column[i] = next[i];
      end
      golden_distance[e] = column[length];
    end
  endfunction

  function automatic void golden_hits();
    int  start;
    int  suppressed_to;
    bit  open;
    int  best;
    for (int e = 0; e < read_length; e++) begin
      golden_hit[e]    = 1'b0;
      golden_offset[e] = 0;
    end
    open          = 1'b0;
    start         = 0;
    suppressed_to = -1;
    for (int e = 0; e < read_length; e++) begin
      if (length == 0) continue;
      if (!open && e > suppressed_to && golden_distance[e] <= int'(limit)) begin
        open  = 1'b1;
        start = e;
      end
      if (open && (e == start + int'(limit) || e == read_length - 1)) begin
        best = start;
        for (int k = start; k <= e; k++) begin
          if (golden_distance[k] < golden_distance[best]) best = k;
        end
        golden_hit[e]    = 1'b1;
        golden_offset[e] = e - best;
        suppressed_to    = (best + int'(length) > e) ? best + int'(length) : e;
        open             = 1'b0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int checked = 0;
  int hits_seen = 0;
  int planted_total = 0;
  int planted_found = 0;
  int received;

  task automatic run_read(int inserts, int edits_max);
    build_read(inserts, edits_max);
    golden_distances();
    golden_hits();
    for (int p = 0; p < planted_count; p++) begin
      bit found;
      found = 1'b0;
      for (int e = 0; e < read_length; e++) begin
        if (golden_hit[e] && e - golden_offset[e] >= planted_end[p] - planted_edits[p] - 1
            && e - golden_offset[e] <= planted_end[p] + planted_edits[p] + 1) begin
          found = 1'b1;
        end
      end
      planted_total++;
      if (found) begin
        planted_found++;
      end else if (length >= 6'd40) begin
        $display("MISS planted adapter ending at %0d with %0d edits, L %0d limit %0d",
                 planted_end[p], planted_edits[p], length, limit);
        errors++;
      end
    end

    received = 0;
    fork
      begin
        for (int e = 0; e < read_length; e++) begin
          while (random_below(3) == 0) begin
            @(negedge clk);
            in_valid = 1'b0;
          end
          @(negedge clk);
          in_valid   = 1'b1;
          in_base    = read_base[e];
          in_first   = (e == 0);
          in_last    = (e == read_length - 1);
          in_payload = 19'(e);
        end
        @(negedge clk);
        in_valid = 1'b0;
      end
      begin
        while (received < read_length) begin
          @(posedge clk);
          if (out_valid) begin
            int e;
            e = int'(out_payload);
            if (e != received) begin
              $display("ERROR order: position %0d arrived, %0d expected", e, received);
              errors++;
            end
            if (int'(dut.score) != golden_distance[e]) begin
              $display("ERROR distance at %0d: %0d, golden %0d", e, dut.score, golden_distance[e]);
              errors++;
            end
            if (out_hit != golden_hit[e] || (out_hit && int'(out_offset) != golden_offset[e])) begin
              $display("ERROR hit at %0d: %0b offset %0d, golden %0b offset %0d",
                       e, out_hit, out_offset, golden_hit[e], golden_offset[e]);
              errors++;
            end
            if (out_hit) hits_seen++;
            checked++;
            received++;
          end
        end
      end
    join
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mutate=%d", mutate));
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    @(posedge clk);

    for (int r = 0; r < READS; r++) begin
      for (int b = 0; b < 48; b++) begin
        pattern[2*b +: 2] = 2'(random_below(4));
      end
      case (r % 6)
        0, 1, 2: begin length = 6'd45; limit = 4'd6; end
        3:       begin length = 6'd48; limit = 4'd15; end
        4:       begin length = 6'(1 + random_below(30)); limit = 4'(random_below(16)); end
        default: begin length = (r % 12 == 5) ? 6'd0 : 6'd20; limit = 4'd0; end
      endcase
      run_read(2 + random_below(5), 3);
    end

    $display("matcher: %0d positions, %0d hits, %0d of %0d planted adapters found",
             checked, hits_seen, planted_found, planted_total);
    if (errors == 0) begin
      $display("PASS matcher_tb");
    end else begin
      $display("FAIL matcher_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
