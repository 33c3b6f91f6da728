// ============================================================================
// fold_walker.sv: traceback walk of finished windows
// ============================================================================

module fold_walker #(
  parameter int BAND_W = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // finished window
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [8:0]   win_steps,
  input  logic [7:0]   win_start_step,
  input  logic [5:0]   win_start_cell,
  input  logic [11:0]  win_start_column,
  input  logic         win_start_strand,
  input  logic         win_start_pass_end,
  input  logic [11:0]  win_template_length,
  input  logic         win_final,
  input  logic [11:0]  win_call_top,
  input  logic [8:0]   win_call_count,
  input  logic [9:0]   win_distance,
  input  logic [255:0] win_shift,
  input  logic [255:0] win_pass_end,

  // traceback read port
  output logic         tb_read_enable,
  output logic [7:0]   tb_read_address,
  input  logic [127:0] tb_read_data,

  // call range request and calls
  output logic         call_range_valid,
  input  logic         call_range_ready,
  output logic [11:0]  call_range_top,
  output logic [8:0]   call_range_count,
  input  logic         call_valid,
  output logic         call_ready,
  input  logic [16:0]  call_data,

  // record updates
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [2:0]   upd_kind,
  output logic [10:0]  upd_position,
  output logic [1:0]   upd_base,
  output logic [6:0]   upd_pulse,
  output logic [7:0]   upd_ipd,
  output logic [9:0]   upd_distance,
  output logic [7:0]   upd_passes,

  output logic         evt_pass,
  output logic         busy
);

endmodule
