// ============================================================================
// scan_shift_tb.sv: pattern shift through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 4;
`endif
  localparam int LONGEST = 4096;
  localparam int PATTERN = 512;
  localparam int CYCLES  = LONGEST + PATTERN;

  logic              shift_clk = 1'b0;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  // Both clocks get the 10 ns shift clock in phase. Functional inputs are
  // held at zero and the resets released, which the scan path ignores.
`ifdef TOP_LEVEL
  ccs_top dut (
    .clk            (shift_clk),
    .aclk           (shift_clk),
    .rst_n          (1'b1),
    .s_axil_aresetn (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        (64'b0),
    .trc_in_valid   (1'b0),
    .trc_in_data    (256'b0),
    .trc_out_valid  (),
    .trc_out_data   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'b0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'b0),
    .s_axil_wstrb   (4'b0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'b0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  fold_engine dut (
    .clk               (shift_clk),
    .rst_n             (1'b1),
    .beat_valid        (1'b0),
    .beat_ready        (),
    .beat_data         (64'b0),
    .rec_valid         (),
    .rec_ready         (1'b0),
    .rec_data          (),
    .rec_last          (),
    .cfg_adapter       (96'b0),
    .cfg_adapter_len   (6'b0),
    .cfg_adapter_limit (4'b0),
    .cfg_spare         (16'b0),
    .evt_busy          (),
    .evt_calls         (),
    .evt_pass          (),
    .evt_well          (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  always #5 shift_clk = ~shift_clk;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge and outputs are sampled 1 ns before
  // the rising edge, so a chain of n registers shows each bit n samples
  // later.
  initial begin
    read_expected();
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = 1'($urandom);
      end
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clk);
      scan_in = sent[t];
      #4;
      seen[t] = scan_out;
    end

    check_chains();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Chain lengths and inversion
  // --------------------------------------------------------------------------

  int    expected_length [CHAINS];
  int    expected_inverted [CHAINS];
  string expected_line [CHAINS];

  task automatic read_expected();
    string path;
    string line;
    int    file;
    int    chain;
    int    length;
    int    inverted;
    int    number;
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = -1;
      expected_line[c]   = "no line for this chain";
    end
    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +expected=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot read %s", path);
    end
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if ($sscanf(line, "%d %d %d", chain, length, inverted) != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "SCAN SHIFT FAIL: line %0d of %s does not parse: %s", number, path, line);
      end
      expected_length[chain]   = length;
      expected_inverted[chain] = inverted;
      expected_line[chain]     = line.substr(0, line.len() - 2);
    end
    $fclose(file);
  endtask

  // The shortest delay and polarity that reproduce every bit after it.
  function automatic bit reproduces(int chain, int delay, bit inverted);
    for (int t = delay; t < CYCLES; t++) begin
      if (seen[t][chain] != (sent[t - delay][chain] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_chains();
    int misses = 0;
    $display("chain  length  inverted  expected length  expected inverted  verdict");
    for (int c = 0; c < CHAINS; c++) begin
      int  length   = -1;
      bit  inverted = 0;
      bit  good;
      for (int delay = 0; delay <= LONGEST && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          if (reproduces(c, delay, 1'(polarity))) begin
            length   = delay;
            inverted = 1'(polarity);
          end
        end
      end
      good = length >= 0 && length == expected_length[c] && int'(inverted) == expected_inverted[c];
      misses += good ? 0 : 1;
      if (length < 0) begin
        $display("%5d  broken  -         %15d  %17d  FAIL", c, expected_length[c], expected_inverted[c]);
      end else begin
        $display("%5d  %6d  %8d  %15d  %17d  %s", c, length, inverted, expected_length[c],
                 expected_inverted[c], good ? "pass" : "FAIL");
      end
      if (!good) begin
        $display("       expected from: %s", expected_line[c]);
      end
    end
    if (misses > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", misses, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, pattern of %0d bits intact", CHAINS, PATTERN);
  endtask

endmodule
