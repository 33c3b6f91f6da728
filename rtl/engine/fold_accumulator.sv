// ============================================================================
// fold_accumulator.sv: per-position record banks and their ports
// ============================================================================

module fold_accumulator (
  input  logic         clk,
  input  logic         rst_n,

  // record updates
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [2:0]   upd_kind,
  input  logic [10:0]  upd_position,
  input  logic [1:0]   upd_base,
  input  logic [6:0]   upd_pulse,
  input  logic [7:0]   upd_ipd,
  input  logic [9:0]   upd_distance,
  input  logic [7:0]   upd_passes,

  // initial records
  input  logic         init_valid,
  output logic         init_ready,
  input  logic         init_end,
  input  logic [16:0]  init_call,
  input  logic         init_cut,
  input  logic [26:0]  init_tag,

  // cut-subread calls
  input  logic         stage_valid,
  output logic         stage_ready,
  input  logic [16:0]  stage_call,
  input  logic         stage_subread_end,
  input  logic         stage_well_end,

  // finished wells and pieces
  output logic         done_valid,
  input  logic         done_ready,
  output logic [26:0]  done_tag,
  output logic [11:0]  done_length,
  output logic         done_cut,
  output logic [7:0]   done_passes,
  output logic [15:0]  done_distance,
  output logic         piece_valid,
  input  logic         piece_ready,
  output logic [10:0]  piece_calls,
  output logic [7:0]   piece_subread,
  output logic         piece_last,

  // emitter reads
  input  logic         emit_read_valid,
  input  logic [9:0]   emit_read_word,
  output logic         emit_read_grant,
  output logic [127:0] emit_read_data,
  input  logic         emit_active,
  input  logic [10:0]  emit_word,
  input  logic         emit_finished,

  output logic         busy
);

endmodule
