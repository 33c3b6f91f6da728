// ============================================================================
// ccs_ingress.sv: ingress port with a skid buffer
// ============================================================================

module ccs_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_pop
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        take;
  logic        head_free;
  logic        spare_next;

  assign take       = in_valid & in_ready;
  assign head_free  = !beat_valid | beat_pop;
  assign spare_next = !head_free & (spare_valid | take);

  // Head beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (head_free) begin
      beat_valid <= spare_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      beat_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // ready_enable carries the raw rst_n, so in_ready falls on the first edge
  // of a core reset and rises only once the engines have left it.
  always_ff @(posedge clk) begin
    in_ready <= ready_enable & !spare_next;
  end

endmodule
