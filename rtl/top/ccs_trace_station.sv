// ============================================================================
// ccs_trace_station.sv: one register stage of the sensor-trace bus
// ============================================================================

module ccs_trace_station #(
  parameter bit GATED = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  if (GATED) begin : g_gated
    logic data_clk;

    // The data gate leaves rst_n out, because the reset pin reaches
    // station 2 late. Data may then load during a core reset while
    // out_valid is held low, so out_data is defined again from the first
    // valid value after it. The enable must come from a register: a gate
    // is clocked ahead of its registers, which leaves an enable from a port
    // too little time.
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= in_data;
    end
  end else begin : g_plain
    // The station at the input pins loads every cycle, and out_data is
    // defined only while out_valid is high.
    always_ff @(posedge clk) begin
      out_data <= in_data;
    end
  end

endmodule
