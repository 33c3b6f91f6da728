// ============================================================================
// ccs_stream_port.sv: AXI4-Stream output registers at the east edge
// ============================================================================

module ccs_stream_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_half,
  input  logic         beat_last,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast
);

  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_half;
  logic         spare_last;
  logic         head_free;
  logic         head_keep;
  logic         head_clk;
  logic         spare_clk;

  // The upstream sees only the registered spare state, and m_axis_tready
  // reaches no further than the two clock gates and the valid registers.
  assign beat_ready = !spare_valid;
  assign head_free  = !m_axis_tvalid | m_axis_tready;

  // rst_n is the raw core reset, so m_axis_tvalid falls on its first edge.
  // Everything else here takes the registered core_rst_n, to keep the load
  // on the late reset pin small.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (head_free) begin
      m_axis_tvalid <= spare_valid | beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spare_valid <= 1'b0;
    end else if (head_free) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | beat_valid;
    end
  end

  // Head beat
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    m_axis_tdata <= spare_valid ? spare_data : beat_data;
  end

  // The head is free from the first reset edge on, so its gated clock runs
  // and the two sideband flags leave the reset known. They load only with a
  // beat, because the queue's read register is unknown until its first read.
  always_ff @(posedge head_clk) begin
    if (!core_rst_n) begin
      head_keep    <= 1'b1;
      m_axis_tlast <= 1'b0;
    end else if (spare_valid | beat_valid) begin
      head_keep    <= spare_valid ? !spare_half : !beat_half;
      m_axis_tlast <= spare_valid ? spare_last : beat_last;
    end
  end

  assign m_axis_tkeep = {{16{head_keep}}, 16'hffff};

  // Spare beat
  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!spare_valid & beat_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= beat_data;
    spare_half <= beat_half;
    spare_last <= beat_last;
  end

endmodule
