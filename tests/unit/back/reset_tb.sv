// ============================================================================
// reset_tb.sv: no back-end control output is unknown after reset
// ============================================================================

module reset_tb;
  logic clk = 0, rst_n = 0;
  always #1 clk = !clk;
  // band
  logic pass_ready, tpl_ready, tpl_restart, row_ready, win_valid, band_busy;
  logic [8:0] win_steps; logic [7:0] win_start_step; logic [5:0] win_start_cell; logic [11:0] win_start_column, win_template_length, win_call_top;
  logic win_start_strand, win_start_pass_end, win_final, win_drop; logic [8:0] win_call_count; logic [8:0] win_start_score; logic [255:0] win_shift, win_pass_end; logic [127:0] tb_read_data;
  fold_band u_band (.clk, .rst_n, .scan_en(1'b0), .pass_valid(1'b0), .pass_ready, .pass_well_end(1'b0), .pass_strand(1'b0), .pass_template_length(12'd0),
    .tpl_valid(1'b0), .tpl_ready, .tpl_bases(32'd0), .tpl_restart, .row_valid(1'b0), .row_ready, .row_base(2'd0), .row_last(1'b0), .row_open(1'b0), .row_drop(1'b0),
    .win_valid, .win_ready(1'b0), .win_steps, .win_start_step, .win_start_cell, .win_start_column, .win_start_strand, .win_start_pass_end, .win_template_length,
    .win_final, .win_drop, .win_call_top, .win_call_count, .win_start_score, .win_shift, .win_pass_end, .tb_read_enable(1'b0), .tb_read_address(8'd0), .tb_read_data, .busy(band_busy));
  // walker
  logic win_ready_w, tb_read_enable, call_range_valid, call_ready, upd_valid, evt_pass, walker_busy;
  logic [7:0] tb_read_address; logic [11:0] call_range_top; logic [8:0] call_range_count;
  logic [2:0] upd_kind; logic [10:0] upd_position; logic [1:0] upd_base; logic [6:0] upd_pulse; logic [7:0] upd_ipd; logic [9:0] upd_distance; logic [7:0] upd_passes; logic upd_drop;
  fold_walker u_walker (.clk, .rst_n, .scan_en(1'b0), .win_valid(1'b0), .win_ready(win_ready_w), .win_steps(9'd0), .win_start_step(8'd0), .win_start_cell(6'd0),
    .win_start_column(12'd0), .win_start_strand(1'b0), .win_start_pass_end(1'b0), .win_template_length(12'd0), .win_final(1'b0), .win_drop(1'b0), .win_call_top(12'd0),
    .win_call_count(9'd0), .win_start_score(9'd0), .win_shift(256'd0), .win_pass_end(256'd0), .tb_read_enable, .tb_read_address, .tb_read_data(128'd0),
    .call_range_valid, .call_range_ready(1'b0), .call_range_top, .call_range_count, .call_valid(1'b0), .call_ready, .call_data(17'd0),
    .upd_valid, .upd_ready(1'b0), .upd_kind, .upd_position, .upd_base, .upd_pulse, .upd_ipd, .upd_distance, .upd_passes, .upd_drop, .evt_pass, .busy(walker_busy));
  // accumulator and emitter
  logic upd_ready, init_ready, stage_ready, done_valid, piece_valid, acc_busy; logic [1:0] emit_read_grant;
  logic [26:0] done_tag; logic [11:0] done_length; logic done_cut; logic [7:0] done_passes; logic [15:0] done_distance; logic [9:0] done_base; logic done_drop;
  logic [10:0] piece_calls; logic [7:0] piece_subread; logic piece_last; logic [1:0][124:0] emit_read_data; logic [1:0] emit_read_done;
  logic done_ready, piece_ready, emit_finished, rec_valid, rec_last, evt_well, emit_busy; logic [1:0] emit_read_valid; logic [1:0][9:0] emit_read_address; logic [127:0] rec_data;
  fold_accumulator u_acc (.clk, .rst_n, .scan_en(1'b0), .upd_valid(1'b0), .upd_ready, .upd_kind(3'd0), .upd_position(11'd0), .upd_base(2'd0), .upd_pulse(7'd0),
    .upd_ipd(8'd0), .upd_distance(10'd0), .upd_passes(8'd0), .upd_drop(1'b0), .init_valid(1'b0), .init_ready, .init_end(1'b0), .init_call(17'd0), .init_cut(1'b0), .init_tag(27'd0),
    .stage_valid(1'b0), .stage_ready, .stage_call(17'd0), .stage_subread_end(1'b0), .stage_well_end(1'b0),
    .done_valid, .done_ready, .done_tag, .done_length, .done_cut, .done_passes, .done_distance, .done_base, .done_drop, .piece_valid, .piece_ready, .piece_calls, .piece_subread, .piece_last,
    .emit_read_valid, .emit_read_address, .emit_read_grant, .emit_read_data, .emit_read_done, .emit_finished, .busy(acc_busy));
  fold_emitter u_emit (.clk, .rst_n, .scan_en(1'b0), .done_valid, .done_ready, .done_tag, .done_length, .done_cut, .done_passes, .done_distance, .done_base, .done_drop,
    .piece_valid, .piece_ready, .piece_calls, .piece_subread, .piece_last, .emit_read_valid, .emit_read_address, .emit_read_grant, .emit_read_data,
    .emit_read_done, .emit_finished, .rec_valid, .rec_ready(1'b1), .rec_data, .rec_last, .evt_well, .busy(emit_busy));
  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1;
    repeat (5) @(posedge clk);
    #0.5;
    if ($isunknown({pass_ready, tpl_ready, tpl_restart, row_ready, win_valid, win_drop, band_busy,
                    win_ready_w, tb_read_enable, call_range_valid, call_ready, upd_valid, evt_pass, walker_busy,
                    upd_ready, init_ready, stage_ready, done_valid, piece_valid, emit_read_grant, acc_busy,
                    done_ready, piece_ready, emit_read_valid, emit_finished, rec_valid, rec_last, evt_well, emit_busy})) begin
      $display("reset: a control output is unknown, FAIL");
      $display("band %b %b %b %b %b %b %b", pass_ready, tpl_ready, tpl_restart, row_ready, win_valid, win_drop, band_busy);
      $display("walker %b %b %b %b %b %b %b", win_ready_w, tb_read_enable, call_range_valid, call_ready, upd_valid, evt_pass, walker_busy);
      $display("accumulator %b %b %b %b %b %b %b", upd_ready, init_ready, stage_ready, done_valid, piece_valid, emit_read_grant, acc_busy);
      $display("emitter %b %b %b %b %b %b %b %b", done_ready, piece_ready, emit_read_valid, emit_finished, rec_valid, rec_last, evt_well, emit_busy);
    end else begin
      $display("reset: every control output known, PASS");
    end
    $finish;
  end

endmodule
