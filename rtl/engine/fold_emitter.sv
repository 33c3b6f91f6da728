// ============================================================================
// fold_emitter.sv: header, consensus and call records
// ============================================================================

module fold_emitter (
  input  logic         clk,
  input  logic         rst_n,

  // finished wells and pieces
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [26:0]  done_tag,
  input  logic [11:0]  done_length,
  input  logic         done_cut,
  input  logic [7:0]   done_passes,
  input  logic [15:0]  done_distance,
  input  logic         piece_valid,
  output logic         piece_ready,
  input  logic [10:0]  piece_calls,
  input  logic [7:0]   piece_subread,
  input  logic         piece_last,

  // record reads
  output logic         emit_read_valid,
  output logic [9:0]   emit_read_word,
  input  logic         emit_read_grant,
  input  logic [127:0] emit_read_data,
  output logic         emit_active,
  output logic [10:0]  emit_word,
  output logic         emit_finished,

  // record port
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         rec_last,

  output logic         evt_well,
  output logic         busy
);

endmodule
