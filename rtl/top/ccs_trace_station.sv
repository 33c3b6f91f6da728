// ============================================================================
// ccs_trace_station.sv: one register stage of the sensor-trace bus
// ============================================================================

module ccs_trace_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The data gate leaves rst_n out, because the reset pin reaches station 2
  // late. Data may then load during a core reset while out_valid is held
  // low, so out_data is defined again from the first valid value after it.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
