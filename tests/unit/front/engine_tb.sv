// ============================================================================
// engine_tb.sv: one error-free well through the whole fold engine
// ============================================================================

module engine_tb;

  localparam int M      = 300;
  localparam int PASSES = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [63:0]  beat_data = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [127:0] rec_data;
  logic         rec_last;
  logic [95:0]  cfg_adapter = '0;
  logic [5:0]   cfg_adapter_len = 6'd45;
  logic [3:0]   cfg_adapter_limit = 4'd6;
  logic [15:0]  cfg_spare = '0;
  logic         evt_busy;
  logic [1:0]   evt_calls;
  logic         evt_pass;
  logic         evt_well;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  always #1 clk = ~clk;

  fold_engine dut (.*);

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  // The read is the template, then its reverse complement and the template
  // again in turn, with exact adapters between the passes. The last pass is
  // open. Every pass then aligns without an edit.
  int unsigned seed = 3;
  int          mutate = 0;
  logic [16:0] template_call [M];
  logic [16:0] read_call [$];
  logic [16:0] pass_call [PASSES + 1][M];

  function automatic int random_below(int bound);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % bound);
  endfunction

  function automatic logic [16:0] random_call(logic [1:0] base);
    return {8'(random_below(256)), 7'(1 + random_below(127)), base};
  endfunction

  function automatic void build_read();
    for (int b = 0; b < 45; b++) cfg_adapter[2*b +: 2] = 2'(random_below(4));
    for (int j = 0; j < M; j++) template_call[j] = random_call(2'(random_below(4)));
    for (int q = 0; q <= PASSES; q++) begin
      for (int i = 0; i < M; i++) begin
        pass_call[q][i] = (q == 0) ? template_call[i]
                        : random_call(q[0] ? ~template_call[M - 1 - i][1:0] : template_call[i][1:0]);
        // +mutate=1 puts one substitution into pass 2, which the check must catch
        if (mutate == 1 && q == 2 && i == M / 2) begin
          pass_call[q][i][1:0] = ~pass_call[q][i][1:0];
        end
        read_call.push_back(pass_call[q][i]);
      end
      if (q != PASSES) begin
        for (int b = 0; b < 45; b++) read_call.push_back(random_call(cfg_adapter[2*b +: 2]));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Expected packet
  // --------------------------------------------------------------------------

  localparam int RECORDS = (M + 3) / 4;

  // every pass matches, so each position has N = PASSES + 1 and no flag
  function automatic logic [24:0] expected_slot(int j);
    logic [12:0] pulse_sum;
    logic [13:0] ipd_sum;
    logic [16:0] call;
    pulse_sum = '0;
    ipd_sum   = '0;
    for (int q = 0; q <= PASSES; q++) begin
      call = q[0] ? pass_call[q][M - 1 - j] : pass_call[q][j];
      pulse_sum += 13'(call[8:2]);
      ipd_sum   += 14'(call[16:9]);
    end
    return {1'b0, 1'b0, 8'(ipd_sum / (PASSES + 1)), 7'(pulse_sum / (PASSES + 1)), 6'(PASSES + 1),
            template_call[j][1:0]};
  endfunction

  function automatic logic [127:0] expected_record(int index);
    logic [127:0] record;
    int           first;
    int           count;
    first  = 4 * index;
    count  = (M - first > 4) ? 4 : M - first;
    record = {4'h1, 9'd0, 3'(count), 12'(first), 100'd0};
    for (int slot = 0; slot < count; slot++) begin
      record[25*slot +: 25] = expected_slot(first + slot);
    end
    return record;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int records = 0;
  int passes_seen = 0;

  always @(posedge clk) begin
    if (evt_pass) passes_seen++;
    if (rec_valid && rec_ready) begin
      logic [127:0] expected;
      if (records == 0) begin
        expected = {4'ha, 36'd0, 16'd0, 8'(PASSES), 12'(M), 12'(RECORDS), 11'd0, 1'b1, 1'b0, 27'h1234567};
      end else begin
        expected = expected_record(records - 1);
      end
      if (rec_data != expected || rec_last != (records == RECORDS)) begin
        $display("ERROR record %0d: %h last %b, expected %h", records, rec_data, rec_last, expected);
        errors++;
      end
      records++;
    end
    rec_ready <= random_below(4) != 0;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mutate=%d", mutate));
    build_read();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    for (int p = 0; p < read_call.size(); p += 2) begin
      bit pair;
      pair       = p + 1 < read_call.size();
      beat_valid = 1'b1;
      beat_data  = {27'h1234567, p + 1 + int'(pair) == read_call.size(), p == 0, pair,
                    pair ? read_call[p+1] : 17'd0, read_call[p]};
      while (!beat_ready) @(negedge clk);
      @(negedge clk);
      beat_valid = 1'b0;
      repeat (random_below(4)) @(negedge clk);
    end

    fork
      wait (records == RECORDS + 1);
      repeat (200000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    if (records != RECORDS + 1) begin
      $display("ERROR %0d records of %0d arrived", records, RECORDS + 1);
      errors++;
    end
    if (passes_seen != PASSES) begin
      $display("ERROR %0d passes folded, %0d expected", passes_seen, PASSES);
      errors++;
    end
    if (evt_busy) begin
      $display("ERROR engine still busy");
      errors++;
    end
    $display("engine: %0d records, %0d passes", records, passes_seen);
    if (errors == 0) begin
      $display("PASS engine_tb");
    end else begin
      $display("FAIL engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
