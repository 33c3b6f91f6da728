// ============================================================================
// scan_shift_cells.sv: clock gate model for gate-level shift
// ============================================================================

// The kit's Liberty gives this cell as a state table, which Yosys does not
// turn into a model.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
