// ============================================================================
// fold_engine.sv: fold engine partition
// ============================================================================

module fold_engine #(
  parameter int BAND_W = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         rec_last,

  input  logic [95:0]  cfg_adapter,
  input  logic [5:0]   cfg_adapter_len,
  input  logic [3:0]   cfg_adapter_limit,
  // reserved for the window edit-distance limit, tied low at the top
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_spare,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         evt_busy,
  output logic [1:0]   evt_calls,
  output logic         evt_pass,
  output logic         evt_well,

  input  logic         scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic         pass_valid;
  logic         pass_ready;
  logic         pass_well_end;
  logic         pass_strand;
  logic [11:0]  pass_template_length;
  logic         tpl_valid;
  logic         tpl_ready;
  logic [31:0]  tpl_bases;
  logic         tpl_restart;
  logic         row_valid;
  logic         row_ready;
  logic [1:0]   row_base;
  logic         row_last;
  logic         row_open;
  logic         row_drop;
  logic         call_range_valid;
  logic         call_range_ready;
  logic [11:0]  call_range_top;
  logic [8:0]   call_range_count;
  logic         call_valid;
  logic         call_ready;
  logic [16:0]  call_data;
  logic         init_valid;
  logic         init_ready;
  logic         init_end;
  logic [16:0]  init_call;
  logic         init_cut;
  logic [26:0]  init_tag;
  logic         stage_valid;
  logic         stage_ready;
  logic [16:0]  stage_call;
  logic         stage_subread_end;
  logic         stage_well_end;
  logic [1:0]   calls;
  logic         front_busy;

  fold_front u_front (
    .clk                  (clk),
    .reset_n              (reset_n),
    .reset_n_next         (rst_n),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .cfg_adapter          (cfg_adapter),
    .cfg_adapter_len      (cfg_adapter_len),
    .cfg_adapter_limit    (cfg_adapter_limit),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass_well_end        (pass_well_end),
    .pass_strand          (pass_strand),
    .pass_template_length (pass_template_length),
    .tpl_valid            (tpl_valid),
    .tpl_ready            (tpl_ready),
    .tpl_bases            (tpl_bases),
    .tpl_restart          (tpl_restart),
    .row_valid            (row_valid),
    .row_ready            (row_ready),
    .row_base             (row_base),
    .row_last             (row_last),
    .row_open             (row_open),
    .row_drop             (row_drop),
    .call_range_valid     (call_range_valid),
    .call_range_ready     (call_range_ready),
    .call_range_top       (call_range_top),
    .call_range_count     (call_range_count),
    .call_valid           (call_valid),
    .call_ready           (call_ready),
    .call_data            (call_data),
    .init_valid           (init_valid),
    .init_ready           (init_ready),
    .init_end             (init_end),
    .init_call            (init_call),
    .init_cut             (init_cut),
    .init_tag             (init_tag),
    .stage_valid          (stage_valid),
    .stage_ready          (stage_ready),
    .stage_call           (stage_call),
    .stage_subread_end    (stage_subread_end),
    .stage_well_end       (stage_well_end),
    .evt_calls            (calls),
    .busy                 (front_busy)
  );

  // --------------------------------------------------------------------------
  // Band and walker
  // --------------------------------------------------------------------------

  logic         win_valid;
  logic         win_ready;
  logic [8:0]   win_steps;
  logic [7:0]   win_start_step;
  logic [5:0]   win_start_cell;
  logic [11:0]  win_start_column;
  logic         win_start_strand;
  logic         win_start_pass_end;
  logic [11:0]  win_template_length;
  logic         win_final;
  logic         win_drop;
  logic [11:0]  win_call_top;
  logic [8:0]   win_call_count;
  logic [8:0]   win_start_score;
  logic [255:0] win_shift;
  logic [255:0] win_pass_end;
  logic         tb_read_enable;
  logic [7:0]   tb_read_address;
  logic [127:0] tb_read_data;
  logic         band_busy;

  fold_band #(.BAND_W(BAND_W)) u_band (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass_well_end        (pass_well_end),
    .pass_strand          (pass_strand),
    .pass_template_length (pass_template_length),
    .tpl_valid            (tpl_valid),
    .tpl_ready            (tpl_ready),
    .tpl_bases            (tpl_bases),
    .tpl_restart          (tpl_restart),
    .row_valid            (row_valid),
    .row_ready            (row_ready),
    .row_base             (row_base),
    .row_last             (row_last),
    .row_open             (row_open),
    .row_drop             (row_drop),
    .win_valid            (win_valid),
    .win_ready            (win_ready),
    .win_steps            (win_steps),
    .win_start_step       (win_start_step),
    .win_start_cell       (win_start_cell),
    .win_start_column     (win_start_column),
    .win_start_strand     (win_start_strand),
    .win_start_pass_end   (win_start_pass_end),
    .win_template_length  (win_template_length),
    .win_final            (win_final),
    .win_drop             (win_drop),
    .win_call_top         (win_call_top),
    .win_call_count       (win_call_count),
    .win_start_score      (win_start_score),
    .win_shift            (win_shift),
    .win_pass_end         (win_pass_end),
    .tb_read_enable       (tb_read_enable),
    .tb_read_address      (tb_read_address),
    .tb_read_data         (tb_read_data),
    .busy                 (band_busy)
  );

  logic         upd_valid;
  logic         upd_ready;
  logic [2:0]   upd_kind;
  logic [10:0]  upd_position;
  logic [1:0]   upd_base;
  logic [6:0]   upd_pulse;
  logic [7:0]   upd_ipd;
  logic [9:0]   upd_distance;
  logic [7:0]   upd_passes;
  logic         upd_drop;
  logic         pass_done;
  logic         walker_busy;

  fold_walker #(.BAND_W(BAND_W)) u_walker (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .win_valid           (win_valid),
    .win_ready           (win_ready),
    .win_steps           (win_steps),
    .win_start_step      (win_start_step),
    .win_start_cell      (win_start_cell),
    .win_start_column    (win_start_column),
    .win_start_strand    (win_start_strand),
    .win_start_pass_end  (win_start_pass_end),
    .win_template_length (win_template_length),
    .win_final           (win_final),
    .win_drop            (win_drop),
    .win_call_top        (win_call_top),
    .win_call_count      (win_call_count),
    .win_start_score     (win_start_score),
    .win_shift           (win_shift),
    .win_pass_end        (win_pass_end),
    .tb_read_enable      (tb_read_enable),
    .tb_read_address     (tb_read_address),
    .tb_read_data        (tb_read_data),
    .call_range_valid    (call_range_valid),
    .call_range_ready    (call_range_ready),
    .call_range_top      (call_range_top),
    .call_range_count    (call_range_count),
    .call_valid          (call_valid),
    .call_ready          (call_ready),
    .call_data           (call_data),
    .upd_valid           (upd_valid),
    .upd_ready           (upd_ready),
    .upd_kind            (upd_kind),
    .upd_position        (upd_position),
    .upd_base            (upd_base),
    .upd_pulse           (upd_pulse),
    .upd_ipd             (upd_ipd),
    .upd_distance        (upd_distance),
    .upd_passes          (upd_passes),
    .upd_drop            (upd_drop),
    .evt_pass            (pass_done),
    .busy                (walker_busy)
  );

  // --------------------------------------------------------------------------
  // Accumulator and emitter
  // --------------------------------------------------------------------------

  logic         done_valid;
  logic         done_ready;
  logic [26:0]  done_tag;
  logic [11:0]  done_length;
  logic         done_cut;
  logic [7:0]   done_passes;
  logic [15:0]  done_distance;
  logic [9:0]   done_base;
  logic         done_drop;
  logic         piece_valid;
  logic         piece_ready;
  logic [10:0]  piece_calls;
  logic [7:0]   piece_subread;
  logic         piece_last;
  logic [1:0]        emit_read_valid;
  logic [1:0][9:0]   emit_read_address;
  logic [1:0]        emit_read_grant;
  logic [1:0][124:0] emit_read_data;
  logic [1:0]        emit_read_done;
  logic         emit_finished;
  logic         accumulator_busy;
  logic         well_done;
  logic         emitter_busy;

  fold_accumulator u_accumulator (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_kind          (upd_kind),
    .upd_position      (upd_position),
    .upd_base          (upd_base),
    .upd_pulse         (upd_pulse),
    .upd_ipd           (upd_ipd),
    .upd_distance      (upd_distance),
    .upd_passes        (upd_passes),
    .upd_drop          (upd_drop),
    .init_valid        (init_valid),
    .init_ready        (init_ready),
    .init_end          (init_end),
    .init_call         (init_call),
    .init_cut          (init_cut),
    .init_tag          (init_tag),
    .stage_valid       (stage_valid),
    .stage_ready       (stage_ready),
    .stage_call        (stage_call),
    .stage_subread_end (stage_subread_end),
    .stage_well_end    (stage_well_end),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_tag          (done_tag),
    .done_length       (done_length),
    .done_cut          (done_cut),
    .done_passes       (done_passes),
    .done_distance     (done_distance),
    .done_base         (done_base),
    .done_drop         (done_drop),
    .piece_valid       (piece_valid),
    .piece_ready       (piece_ready),
    .piece_calls       (piece_calls),
    .piece_subread     (piece_subread),
    .piece_last        (piece_last),
    .emit_read_valid   (emit_read_valid),
    .emit_read_address (emit_read_address),
    .emit_read_grant   (emit_read_grant),
    .emit_read_data    (emit_read_data),
    .emit_read_done    (emit_read_done),
    .emit_finished     (emit_finished),
    .busy              (accumulator_busy)
  );

  fold_emitter u_emitter (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_tag          (done_tag),
    .done_length       (done_length),
    .done_cut          (done_cut),
    .done_passes       (done_passes),
    .done_distance     (done_distance),
    .done_base         (done_base),
    .done_drop         (done_drop),
    .piece_valid       (piece_valid),
    .piece_ready       (piece_ready),
    .piece_calls       (piece_calls),
    .piece_subread     (piece_subread),
    .piece_last        (piece_last),
    .emit_read_valid   (emit_read_valid),
    .emit_read_address (emit_read_address),
    .emit_read_grant   (emit_read_grant),
    .emit_read_data    (emit_read_data),
    .emit_read_done    (emit_read_done),
    .emit_finished     (emit_finished),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .rec_last          (rec_last),
    .evt_well          (well_done),
    .busy              (emitter_busy)
  );

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_busy  <= 1'b0;
      evt_calls <= '0;
      evt_pass  <= 1'b0;
      evt_well  <= 1'b0;
    end else begin
      evt_busy  <= front_busy | band_busy | walker_busy | accumulator_busy | emitter_busy;
      evt_calls <= calls;
      evt_pass  <= pass_done;
      evt_well  <= well_done;
    end
  end

  assign scan_out = '0;

endmodule
