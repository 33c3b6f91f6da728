// ============================================================================
// fold_band.sv: adaptive banded edit-distance array
// ============================================================================

module fold_band #(
  parameter int BAND_W = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // pass descriptors
  input  logic         pass_valid,
  output logic         pass_ready,
  input  logic         pass_well_end,
  input  logic         pass_strand,
  input  logic [11:0]  pass_template_length,

  // template bases, 16 per group
  input  logic         tpl_valid,
  output logic         tpl_ready,
  input  logic [31:0]  tpl_bases,
  output logic         tpl_restart,

  // read rows
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [1:0]   row_base,
  input  logic         row_last,
  input  logic         row_open,

  // finished window
  output logic         win_valid,
  input  logic         win_ready,
  output logic [8:0]   win_steps,
  output logic [7:0]   win_start_step,
  output logic [5:0]   win_start_cell,
  output logic [11:0]  win_start_column,
  output logic         win_start_strand,
  output logic         win_start_pass_end,
  output logic [11:0]  win_template_length,
  output logic         win_final,
  output logic [11:0]  win_call_top,
  output logic [8:0]   win_call_count,
  output logic [9:0]   win_distance,
  output logic [255:0] win_shift,
  output logic [255:0] win_pass_end,

  // traceback read port
  input  logic         tb_read_enable,
  input  logic [7:0]   tb_read_address,
  output logic [127:0] tb_read_data,

  output logic         busy
);

endmodule
