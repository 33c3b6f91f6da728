// ============================================================================
// ccs_tb_trace.sv: trace bus traffic and latency checker
// ============================================================================

module ccs_tb_trace (
  input  logic         clk,
  input  logic         drive_strobe,
  input  logic         rst_n,
  output logic         trc_in_valid,
  output logic [255:0] trc_in_data,
  input  logic         trc_out_valid,
  input  logic [255:0] trc_out_data,
  output int           errors,
  output int           words
);

  localparam int ReportLimit = 5;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [31:0]  random_state  = 32'h2545f491;
  int           burst_cycles  = 0;
  int           burst_level   = 12;
  logic         next_valid    = 1'b0;
  logic [255:0] next_data     = '0;

  logic         judged        = 1'b0;
  logic         stage1_valid  = 1'b0;
  logic [255:0] stage1_data   = '0;
  logic         stage2_valid  = 1'b0;
  logic [255:0] stage2_data   = '0;
  logic         hold_known    = 1'b0;
  logic [255:0] hold_data     = '0;

  int           error_count   = 0;
  int           word_count    = 0;

  initial begin
    trc_in_valid = 1'b0;
    trc_in_data  = '0;
    errors       = 0;
    words        = 0;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic void report(input string text);
    error_count++;
    if (error_count <= ReportLimit)
      $display("ERROR [%t] trace: %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Check against the two stations
  // --------------------------------------------------------------------------

  // Sampled at the falling edge, so every value here is the one that the
  // next rising edge of clk takes.
  always @(negedge clk) begin
    if (judged) begin
      if (trc_out_valid !== stage2_valid)
        report($sformatf("trc_out_valid is %b, two cycles after the input it should be %b",
                         trc_out_valid, stage2_valid));
      else if (stage2_valid && trc_out_data !== stage2_data)
        report($sformatf("trc_out_data %064x, sent two cycles earlier %064x",
                         trc_out_data, stage2_data));
      if (!trc_out_valid && hold_known && trc_out_data !== hold_data)
        report($sformatf("trc_out_data changed to %064x while trc_out_valid is low, last valid %064x",
                         trc_out_data, hold_data));
      if (trc_out_valid) begin
        hold_known = 1'b1;
        hold_data  = trc_out_data;
        word_count++;
      end
    end

    // the data registers may or may not load while their valid stage is reset
    if (!rst_n) begin
      judged       = 1'b1;
      stage1_valid = 1'b0;
      stage2_valid = 1'b0;
      hold_known   = 1'b0;
    end
    else begin
      stage2_valid = stage1_valid;
      if (stage1_valid)
        stage2_data = stage1_data;
      stage1_valid = trc_in_valid;
      if (trc_in_valid)
        stage1_data = trc_in_data;
    end

    // next input, in bursts of mostly valid and mostly idle cycles
    if (burst_cycles == 0) begin
      random_state = xorshift(random_state);
      burst_cycles = 8 + int'(random_state[6:0]);
      burst_level  = random_state[8] ? 14 : 4;
    end
    burst_cycles--;
    random_state = xorshift(random_state);
    next_valid   = int'(random_state[3:0]) < burst_level;
    for (int part = 0; part < 8; part++) begin
      random_state = xorshift(random_state);
      next_data[32*part +: 32] = random_state;
    end

    errors <= error_count;
    words  <= word_count;
  end

  always @(posedge drive_strobe) begin
    trc_in_valid = next_valid;
    trc_in_data  = next_data;
  end

endmodule
