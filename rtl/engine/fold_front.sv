// ============================================================================
// fold_front.sv: front end of the fold engine
// ============================================================================

module fold_front (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_n_next,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,

  input  logic [95:0]  cfg_adapter,
  input  logic [5:0]   cfg_adapter_len,
  input  logic [3:0]   cfg_adapter_limit,

  // band
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic         pass_well_end,
  output logic         pass_strand,
  output logic [11:0]  pass_template_length,
  output logic         tpl_valid,
  input  logic         tpl_ready,
  output logic [31:0]  tpl_bases,
  input  logic         tpl_restart,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [1:0]   row_base,
  output logic         row_last,
  output logic         row_open,
  output logic         row_drop,

  // walker
  input  logic         call_range_valid,
  output logic         call_range_ready,
  input  logic [11:0]  call_range_top,
  input  logic [8:0]   call_range_count,
  output logic         call_valid,
  input  logic         call_ready,
  output logic [16:0]  call_data,

  // accumulator
  output logic         init_valid,
  input  logic         init_ready,
  output logic         init_end,
  output logic [16:0]  init_call,
  output logic         init_cut,
  output logic [26:0]  init_tag,
  output logic         stage_valid,
  input  logic         stage_ready,
  output logic [16:0]  stage_call,
  output logic         stage_subread_end,
  output logic         stage_well_end,

  output logic [1:0]   evt_calls,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Beat queue and call issue
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic        head_pop;
  logic [63:0] head_data;
  logic        pending_valid;
  logic        pending_take;
  logic [95:0] pending_adapter;
  logic [5:0]  pending_length;
  logic [3:0]  pending_limit;
  logic        queue_busy;

  fold_beat_queue u_beat_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .reset_n_next      (reset_n_next),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .cfg_adapter       (cfg_adapter),
    .cfg_adapter_len   (cfg_adapter_len),
    .cfg_adapter_limit (cfg_adapter_limit),
    .head_valid        (head_valid),
    .head_pop          (head_pop),
    .head_data         (head_data),
    .pending_valid     (pending_valid),
    .pending_take      (pending_take),
    .pending_adapter   (pending_adapter),
    .pending_length    (pending_length),
    .pending_limit     (pending_limit),
    .calls_accepted    (evt_calls),
    .busy              (queue_busy)
  );

  logic        call_issue;
  logic [16:0] call_issue_data;
  logic        call_issue_first;
  logic        call_issue_last;
  logic [95:0] adapter;
  logic [5:0]  length;
  logic [3:0]  limit;
  logic        well_valid;
  logic [26:0] well_tag;
  logic [9:0]  next_addr;
  logic [9:0]  free_addr;
  logic        popped;
  logic        event_room;
  logic        well_room;
  logic        ingress_busy;

  fold_front_ingress u_ingress (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_pop        (head_pop),
    .head_data       (head_data),
    .pending_valid   (pending_valid),
    .pending_take    (pending_take),
    .pending_adapter (pending_adapter),
    .pending_length  (pending_length),
    .pending_limit   (pending_limit),
    .next_addr       (next_addr),
    .free_addr       (free_addr),
    .popped          (popped),
    .event_room      (event_room),
    .well_room       (well_room),
    .call_valid      (call_issue),
    .call_data       (call_issue_data),
    .call_first      (call_issue_first),
    .call_last       (call_issue_last),
    .adapter         (adapter),
    .length          (length),
    .limit           (limit),
    .well_valid      (well_valid),
    .well_tag        (well_tag),
    .busy            (ingress_busy)
  );

  // --------------------------------------------------------------------------
  // Adapter matcher and writer
  // --------------------------------------------------------------------------

  logic        matched_valid;
  logic        matched_first;
  logic        matched_last;
  logic [16:0] matched_call;
  logic        matched_hit;
  logic [3:0]  matched_offset;

  fold_adapter_matcher #(.PAYLOAD(17)) u_matcher (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (call_issue),
    .in_base     (call_issue_data[1:0]),
    .in_first    (call_issue_first),
    .in_last     (call_issue_last),
    .in_payload  (call_issue_data),
    .pattern     (adapter),
    .length      (length),
    .limit       (limit),
    .out_valid   (matched_valid),
    .out_first   (matched_first),
    .out_last    (matched_last),
    .out_payload (matched_call),
    .out_hit     (matched_hit),
    .out_offset  (matched_offset)
  );

  logic        write_valid;
  logic [7:0]  write_address;
  logic [33:0] write_data;
  logic        fix_valid;
  logic [7:0]  fix_address;
  logic        fix_grant;
  logic        fix_return;
  logic [16:0] fix_data;
  logic        event_valid;
  logic        event_close;
  logic [9:0]  event_last;
  logic [11:0] event_length;
  logic        event_flip;
  logic        event_open;
  logic        event_well_end;
  logic        event_restart;
  logic [9:0]  release_addr;
  logic [3:0]  closes_pending;
  logic        writer_idle;

  fold_front_writer u_writer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_valid       (matched_valid),
    .in_first       (matched_first),
    .in_last        (matched_last),
    .in_call        (matched_call),
    .in_hit         (matched_hit),
    .in_offset      (matched_offset),
    .length         (length),
    .limit          (limit),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .fix_valid      (fix_valid),
    .fix_address    (fix_address),
    .fix_grant      (fix_grant),
    .fix_return     (fix_return),
    .fix_data       (fix_data),
    .event_valid    (event_valid),
    .event_close    (event_close),
    .event_last     (event_last),
    .event_length   (event_length),
    .event_flip     (event_flip),
    .event_open     (event_open),
    .event_well_end (event_well_end),
    .event_restart  (event_restart),
    .release_addr   (release_addr),
    .next_addr      (next_addr),
    .popped         (popped),
    .closes_pending (closes_pending),
    .idle           (writer_idle)
  );

  // --------------------------------------------------------------------------
  // Pass buffer
  // --------------------------------------------------------------------------

  logic        drain_start;
  logic [9:0]  drain_start_addr;
  logic [9:0]  drain_limit;
  logic        drain_limit_final;
  logic        drain_valid;
  logic        drain_ready;
  logic [16:0] drain_call;
  logic [9:0]  drain_addr;
  logic        rows_start;
  logic [9:0]  rows_start_addr;
  logic [9:0]  rows_limit;
  logic        rows_limit_final;
  logic        rows_valid;
  logic        rows_ready;
  logic [9:0]  rows_addr;
  logic        walk_start;
  logic [9:0]  walk_start_addr;
  logic        walk_valid;
  logic        walk_ready;
  logic [16:0] walk_call;

  // the band takes only the base of a row
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] rows_call;
  logic [9:0]  walk_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  fold_pass_buffer u_pass_buffer (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .fix_valid        (fix_valid),
    .fix_address      (fix_address),
    .fix_grant        (fix_grant),
    .fix_return       (fix_return),
    .fix_data         (fix_data),
    .row_start        (rows_start),
    .row_start_addr   (rows_start_addr),
    .row_limit        (rows_limit),
    .row_limit_final  (rows_limit_final),
    .row_valid        (rows_valid),
    .row_ready        (rows_ready),
    .row_call         (rows_call),
    .row_addr         (rows_addr),
    .drain_start      (drain_start),
    .drain_start_addr (drain_start_addr),
    .drain_limit      (drain_limit),
    .drain_limit_final (drain_limit_final),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_call       (drain_call),
    .drain_addr       (drain_addr),
    .walk_start       (walk_start),
    .walk_start_addr  (walk_start_addr),
    .walk_valid       (walk_valid),
    .walk_ready       (walk_ready),
    .walk_call        (walk_call),
    .walk_addr        (walk_addr)
  );

  // --------------------------------------------------------------------------
  // Template store
  // --------------------------------------------------------------------------

  logic        store_valid;
  logic        store_first;
  logic        store_last;
  logic [1:0]  store_base;
  logic        store_half;
  logic        stream_start;
  logic        stream_strand;
  logic        stream_half;
  logic [11:0] stream_length;
  logic        stream_stop;

  fold_template_store u_template_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_valid   (store_valid),
    .write_first   (store_first),
    .write_last    (store_last),
    .write_half    (store_half),
    .write_base    (store_base),
    .stream_start  (stream_start),
    .stream_strand (stream_strand),
    .stream_half   (stream_half),
    .stream_length (stream_length),
    .stream_stop   (stream_stop),
    .tpl_valid     (tpl_valid),
    .tpl_ready     (tpl_ready),
    .tpl_bases     (tpl_bases)
  );

  // --------------------------------------------------------------------------
  // Subread and pass control
  // --------------------------------------------------------------------------

  logic control_busy;

  fold_front_control u_control (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .event_valid          (event_valid),
    .event_close          (event_close),
    .event_last           (event_last),
    .event_length         (event_length),
    .event_flip           (event_flip),
    .event_open           (event_open),
    .event_well_end       (event_well_end),
    .event_restart        (event_restart),
    .release_addr         (release_addr),
    .closes_pending       (closes_pending),
    .event_room           (event_room),
    .well_valid           (well_valid),
    .well_tag             (well_tag),
    .well_room            (well_room),
    .drain_start          (drain_start),
    .drain_start_addr     (drain_start_addr),
    .drain_limit          (drain_limit),
    .drain_limit_final    (drain_limit_final),
    .drain_offer          (drain_valid),
    .drain_ready          (drain_ready),
    .drain_call           (drain_call),
    .drain_addr           (drain_addr),
    .rows_start           (rows_start),
    .rows_start_addr      (rows_start_addr),
    .rows_limit           (rows_limit),
    .rows_limit_final     (rows_limit_final),
    .rows_offer           (rows_valid),
    .rows_ready           (rows_ready),
    .rows_base            (rows_call[1:0]),
    .rows_addr            (rows_addr),
    .walk_start           (walk_start),
    .walk_start_addr      (walk_start_addr),
    .walk_valid           (walk_valid),
    .walk_ready           (walk_ready),
    .walk_call            (walk_call),
    .free_addr            (free_addr),
    .store_valid          (store_valid),
    .store_first          (store_first),
    .store_last           (store_last),
    .store_base           (store_base),
    .store_half           (store_half),
    .stream_start         (stream_start),
    .stream_strand        (stream_strand),
    .stream_half          (stream_half),
    .stream_length        (stream_length),
    .stream_stop          (stream_stop),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass_well_end        (pass_well_end),
    .pass_strand          (pass_strand),
    .pass_template_length (pass_template_length),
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
    .busy                 (control_busy)
  );

  assign busy = queue_busy | ingress_busy | ~writer_idle | control_busy;

endmodule
