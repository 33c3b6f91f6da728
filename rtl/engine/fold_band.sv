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
  input  logic         row_drop,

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
  output logic         win_drop,
  output logic [11:0]  win_call_top,
  output logic [8:0]   win_call_count,
  output logic [8:0]   win_start_score,
  output logic [255:0] win_shift,
  output logic [255:0] win_pass_end,

  // traceback read port
  input  logic         tb_read_enable,
  input  logic [7:0]   tb_read_address,
  output logic [127:0] tb_read_data,

  output logic         busy
);

  localparam int W             = BAND_W;
  localparam int PRELOAD_FULL  = (W - 1) / 16;
  localparam int PRELOAD_REST  = (W - 1) % 16;
  localparam int TAG_BITS      = 30;
  localparam int ROW_QUEUE     = 4;

  localparam logic signed [12:0] ORIGIN_TOP  = 13'(-(W - 1));
  localparam logic signed [12:0] ORIGIN_SPAN = 13'(W - 1);
  localparam logic signed [12:0] BAND_CELLS  = 13'(W);

  localparam logic [8:0] INF = 9'h1ff;

  localparam logic [1:0] EVAL_OPEN = 2'd1;
  localparam logic [1:0] EVAL_PICK = 2'd2;
  localparam logic [1:0] EVAL_END  = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    PRELOAD,
    RUN,
    DRAIN,
    OFFER
  } state_t;

  state_t state;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // cell arrays
  logic [8:0]  score             [W];
  logic [2:0]  previous_low      [W];
  logic        previous_infinite [W];
  logic        previous_shift;
  logic        previous_right;
  logic        upper_previous_shift;
  logic        upper_previous_right;
  logic [1:0]  pointer_word      [W+1];
  logic [1:0]  read_base         [W];
  logic        row_beyond        [W];
  logic [1:0]  template_base     [W];
  logic        column_beyond     [W];

  // pass
  logic         pass_active;
  logic         strand;
  logic         previous_strand;
  logic [11:0]  template_length;
  logic         rows_done;
  logic         pass_open;
  logic [11:0]  n_value;
  logic [12:0]  final_diagonal;
  logic [11:0]  pass_call_base;
  logic [11:0]  call_counter;
  logic         pass_ended;
  logic         at_origin;

  // band position
  logic signed [12:0] top;
  logic [12:0]        anti_diagonal;
  logic               tie_parity;
  logic signed [12:0] columns_left;
  logic               columns_done;
  logic               pending_valid;
  logic               pending_shift;

  // template feed
  logic [31:0]  group_bases;
  logic [4:0]   group_count;
  logic [31:0]  prefetch_bases;
  logic         prefetch_valid;
  logic [7:0]   groups_total;
  logic [7:0]   groups_accepted;
  logic [2:0]   preload_index;

  // row queue
  logic [3:0]   row_queue [ROW_QUEUE];
  logic [2:0]   row_queue_count;

  // window
  logic [8:0]   window_steps;
  logic         bank;
  logic         walker_bank;
  logic [255:0] shift_history;
  logic [255:0] end_history;
  logic [11:0]  previous_call_top;
  logic         offer_pick;

  // current scores' evaluation status
  logic         score_open_done;
  logic         score_pick_done;
  logic         score_end_needed;
  logic         score_is_seed;

  // recorded pass end
  logic         end_found;
  logic [7:0]   end_step;
  logic [5:0]   end_cell;
  logic [11:0]  end_column;
  logic [11:0]  end_call;
  logic         end_strand;
  logic [8:0]   end_score;
  logic [8:0]   last_open_minimum;

  // pick candidates
  logic [8:0]   pick_early_score;
  logic [5:0]   pick_early_cell;
  logic [8:0]   pick_late_score;
  logic [5:0]   pick_late_cell;
  logic         pick_late;

  // traceback write
  logic         write_pending;
  logic         score_write;
  logic [7:0]   write_address;
  logic         write_bank;

  // ==========================================================================
  // Row and column state at the band's ends
  // ==========================================================================

  logic        head_valid;
  logic [1:0]  head_base;
  logic        head_last;
  logic        head_open;
  logic        n_known;
  logic        open_tail;
  logic        next_row_beyond;
  logic        next_column_beyond;
  logic        row_known;
  logic        column_known;
  logic        final_step;

  assign head_valid = row_queue_count != 3'd0;
  assign {head_open, head_last, head_base} = row_queue[0];

  assign n_known            = rows_done | (head_valid & head_last);
  assign open_tail          = rows_done ? pass_open : (head_valid & head_last & head_open);
  assign next_row_beyond    = rows_done;
  assign next_column_beyond = columns_done;
  assign row_known          = rows_done | head_valid;
  assign column_known       = next_column_beyond | (group_count != 5'd0);
  assign final_step         = n_known & (anti_diagonal == final_diagonal);

  // ==========================================================================
  // Cell update
  // ==========================================================================

  logic            score_infinite [W];

  logic            aligned [W+1];

  for (genvar k = 0; k <= W; k++) begin : g_aligned
    if (4 * k / (W + 1) == 0) begin : g_first
      assign aligned[k] = previous_shift;
    end else if (4 * k / (W + 1) == 1) begin : g_second
      assign aligned[k] = !previous_right;
    end else if (4 * k / (W + 1) == 2) begin : g_third
      assign aligned[k] = upper_previous_shift;
    end else begin : g_fourth
      assign aligned[k] = !upper_previous_right;
    end
  end
  logic [W:0][8:0] candidate_score;
  logic [W:0][1:0] candidate_pointer;

  // A window's finite scores grow by at most one a step from a seed of 0,
  // so they stay below 384 and the two top bits alone mark INF.
  always_comb begin
    for (int k = 0; k < W; k++) begin
      score_infinite[k] = score[k][8] & score[k][7];
    end
  end

  for (genvar k = 0; k <= W; k++) begin : g_candidate
    logic [1:0] row_base_here;
    logic [1:0] column_base_here;
    logic       row_out;
    logic       column_out;

    if (k < W) begin : g_row
      assign row_base_here = read_base[k];
      assign row_out       = row_beyond[k];
    end else begin : g_next_row
      assign row_base_here = head_base;
      assign row_out       = next_row_beyond;
    end

    if (k > 0) begin : g_column
      assign column_base_here = template_base[k-1];
      assign column_out       = column_beyond[k-1];
    end else begin : g_next_column
      assign column_base_here = group_bases[1:0];
      assign column_out       = next_column_beyond;
    end

    localparam int ABOVE = (k > 0) ? k - 1 : 0;
    localparam int SAME  = (k < W) ? k : W - 1;

    logic [8:0] cell_score;
    logic [1:0] cell_pointer;
    logic [2:0] diagonal_low;
    logic       diagonal_infinite;

    // diagonal source, aligned by the previous step's shift
    logic aligned_down;

    assign aligned_down = aligned[k];

    if (k == 0) begin : g_first_diagonal
      assign diagonal_low      = previous_low[0];
      assign diagonal_infinite = !aligned_down | previous_infinite[0];
    end else if (k == W) begin : g_last_diagonal
      assign diagonal_low      = previous_low[W-1];
      assign diagonal_infinite = aligned_down | previous_infinite[W-1];
    end else begin : g_diagonal
      assign diagonal_low      = aligned_down ? previous_low[k] : previous_low[k-1];
      assign diagonal_infinite = aligned_down ? previous_infinite[k] : previous_infinite[k-1];
    end

    assign candidate_score[k]   = cell_score;
    assign candidate_pointer[k] = cell_pointer;

    fold_band_cell u_cell (
      .up_score          ((k == 0) ? INF : score[ABOVE]),
      .up_infinite       ((k == 0) | score_infinite[ABOVE]),
      .left_score        ((k == W) ? INF : score[SAME]),
      .left_infinite     ((k == W) | score_infinite[SAME]),
      .diagonal_low      (diagonal_low),
      .diagonal_infinite (diagonal_infinite),
      .mismatch          (row_base_here != column_base_here),
      .valid             (!row_out & !column_out),
      .odd_strand        (strand),
      .score             (cell_score),
      .pointer           (cell_pointer)
    );
  end

  // ==========================================================================
  // Shift decision
  // ==========================================================================

  logic down_allowed;
  logic right_allowed;
  logic prefer_down;
  logic shift_down;

  assign down_allowed  = !row_beyond[1];
  assign right_allowed = !column_beyond[W-2];
  assign prefer_down   = (score[W-1] < score[0]) | ((score[W-1] == score[0]) & tie_parity);
  assign shift_down    = prefer_down ? down_allowed : !right_allowed;

  // The end scores are also held inverted in a second pair of registers,
  // which synthesis cannot merge with the first, so that the upper half of
  // the band has its own shift comparator and select net.
  logic [8:0] inverted_first;
  logic [8:0] inverted_last;
  logic       upper_prefer_down;
  logic       upper_shift_down;

  assign upper_prefer_down = (~inverted_last < ~inverted_first) | ((inverted_last == inverted_first) & tie_parity);
  assign upper_shift_down  = upper_prefer_down ? down_allowed : !right_allowed;

  // ==========================================================================
  // Minimum search
  // ==========================================================================

  logic                aligning;
  logic                need_end;
  logic                need_open;
  logic                need_pick;
  logic                issue_valid;
  logic [1:0]          issue_kind;
  logic [TAG_BITS-1:0] issue_tag;
  logic                result_valid;
  logic [8:0]          result_score;
  logic [5:0]          result_cell;
  logic [TAG_BITS-1:0] result_tag;
  logic                minimum_busy;
  logic                minimum_sampling;
  logic [W*9-1:0]      flat_scores;

  logic signed [12:0] score_top;
  logic signed [12:0] row_n_cell;
  logic               row_n_inside;
  logic [11:0]        row_n_column;
  logic [7:0]         score_step;

  assign score_top    = top + {12'd0, pending_valid & pending_shift};
  assign row_n_cell   = $signed({1'b0, n_value}) - score_top;
  assign row_n_inside = (row_n_cell >= 13'sd0) & (row_n_cell < BAND_CELLS);
  assign row_n_column = anti_diagonal[11:0] - n_value;
  assign score_step   = window_steps[7:0] - 8'd1;

  assign aligning  = (state == RUN) | (state == DRAIN);
  assign need_end  = aligning & score_end_needed & !end_found;
  assign need_open = aligning & open_tail & !score_open_done & !score_end_needed & !pass_ended;
  assign need_pick = aligning & (window_steps >= 9'd255) & !score_pick_done & !score_end_needed & !pass_ended
                   & !score_is_seed;

  assign issue_valid = (need_end | need_open | need_pick) & !minimum_sampling;

  always_comb begin
    if (need_end) begin
      issue_kind = EVAL_END;
    end else if (need_open) begin
      issue_kind = EVAL_OPEN;
    end else begin
      issue_kind = EVAL_PICK;
    end
  end

  assign issue_tag = {issue_kind, !score_is_seed, row_n_inside, row_n_cell[5:0], row_n_column, score_step};

  always_comb begin
    for (int k = 0; k < W; k++) begin
      flat_scores[k*9 +: 9] = score[k];
    end
  end

  fold_band_minimum #(
    .CELLS    (W),
    .TAG_BITS (TAG_BITS)
  ) u_minimum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_higher (issue_kind != EVAL_PICK),
    .issue_tag    (issue_tag),
    .scores       (flat_scores),
    .sampling     (minimum_sampling),
    .result_valid (result_valid),
    .result_score (result_score),
    .result_cell  (result_cell),
    .result_tag   (result_tag),
    .busy         (minimum_busy)
  );

  logic [1:0]  result_kind;
  logic        result_check;
  logic        result_inside;
  logic [5:0]  result_row_n_cell;
  logic [11:0] result_column;
  logic [7:0]  result_step;
  logic        open_end;

  assign {result_kind, result_check, result_inside, result_row_n_cell, result_column, result_step} = result_tag;

  assign open_end = result_valid & (result_kind == EVAL_OPEN) & result_check & result_inside
                  & (result_cell == result_row_n_cell) & (result_score != INF)
                  & (result_score <= last_open_minimum) & !end_found;

  // ==========================================================================
  // Step control
  // ==========================================================================

  logic step_now;
  logic defer_now;
  logic preload_group_needed;
  logic preload_step_now;
  logic preload_last;
  logic origin_now;
  logic drain_done;
  logic offer_accept;
  logic restart_now;
  logic apply_pending_now;
  logic base_update;
  logic base_down;
  logic pop_now;
  logic consume_column_now;
  logic seed_now;
  logic [5:0] seed_cell;

  // Each search reads the scores in two consecutive cycles, so the band
  // steps only once every search of its current scores has been started.
  assign step_now = (state == RUN) & !pass_ended & row_known & column_known
                  & (window_steps != 9'd256) & !need_end & !need_open & !need_pick;

  assign defer_now = step_now & (window_steps == 9'd255) & !final_step;

  assign preload_group_needed = {5'd0, preload_index} < groups_total;
  assign preload_step_now     = (state == PRELOAD) & (!preload_group_needed | prefetch_valid);
  assign preload_last         = preload_index == 3'(PRELOAD_FULL);
  assign origin_now           = preload_step_now & preload_last;

  assign drain_done = (state == DRAIN) & !need_end & !need_open & !need_pick & !minimum_busy & !score_write;

  assign offer_accept      = (state == OFFER) & win_ready;
  assign restart_now       = offer_accept & offer_pick;
  assign apply_pending_now = restart_now & pending_valid & (win_start_step == 8'd255);

  assign base_update = (step_now & !defer_now) | apply_pending_now;
  assign base_down   = apply_pending_now ? pending_shift : shift_down;

  assign pop_now            = base_update & base_down & !rows_done;
  assign consume_column_now = base_update & !base_down & !next_column_beyond;

  assign seed_now  = origin_now | restart_now;
  assign seed_cell = origin_now ? 6'(W-1) : win_start_cell;

  // ==========================================================================
  // Score, diagonal and pointer registers
  // ==========================================================================

  logic score_clock;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (step_now | seed_now),
    .test_enable (scan_en),
    .gated_clk   (score_clock)
  );

  // The pointers and the diagonal sources are kept as computed, with the
  // shift beside them, so that the shift decision reaches only the score
  // registers within the cycle. The shift is kept four times, plain and
  // inverted from each half's decision, one copy for each quarter of the
  // band, so that synthesis does not merge them into one net of a few
  // hundred loads.
  for (genvar k = 0; k < W; k++) begin : g_score
    always_ff @(posedge score_clock) begin
      if (seed_now) begin
        score[k]             <= (6'(k) == seed_cell) ? 9'd0 : INF;
        previous_infinite[k] <= 1'b1;
      end else begin
        if (k < W / 2) begin
          score[k] <= shift_down ? candidate_score[k+1] : candidate_score[k];
        end else begin
          score[k] <= upper_shift_down ? candidate_score[k+1] : candidate_score[k];
        end
        previous_low[k]      <= score[k][2:0];
        previous_infinite[k] <= score_infinite[k];
      end
    end
  end

  always_ff @(posedge score_clock) begin
    if (seed_now) begin
      inverted_first <= (seed_cell == 6'd0) ? 9'h1ff : ~INF;
      inverted_last  <= (seed_cell == 6'(W - 1)) ? 9'h1ff : ~INF;
    end else begin
      inverted_first <= ~(shift_down ? candidate_score[1] : candidate_score[0]);
      inverted_last  <= ~(upper_shift_down ? candidate_score[W] : candidate_score[W-1]);
    end
  end

  // At a seed the upper copies take the lower half's decision: the end
  // scores' inverted copies are not yet loaded then (their start values
  // are undefined before the first alignment), so the upper comparator
  // could decide otherwise and leave the four copies out of step.
  always_ff @(posedge score_clock) begin
    previous_shift       <= shift_down;
    previous_right       <= !shift_down;
    upper_previous_shift <= seed_now ? shift_down : upper_shift_down;
    upper_previous_right <= seed_now ? !shift_down : !upper_shift_down;
    if (!seed_now) begin
      for (int k = 0; k <= W; k++) begin
        pointer_word[k] <= candidate_pointer[k];
      end
    end
  end

  // ==========================================================================
  // Read bases and template bases
  // ==========================================================================

  logic row_clock;
  logic template_clock;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((base_update & base_down) | origin_now),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  clock_gate u_template_gate (
    .clk         (clk),
    .enable      ((base_update & !base_down) | preload_step_now),
    .test_enable (scan_en),
    .gated_clk   (template_clock)
  );

  for (genvar k = 0; k < W; k++) begin : g_bases
    localparam int BELOW      = (k < W - 1) ? k + 1 : k;
    localparam int ABOVE      = (k > 0) ? k - 1 : k;
    localparam int FROM_FULL  = (k >= 16) ? k - 16 : k;
    localparam int FROM_REST  = (k >= PRELOAD_REST) ? k - PRELOAD_REST : k;
    localparam int GROUP_FULL = (k < 16) ? 15 - k : 0;
    localparam int GROUP_REST = (k < PRELOAD_REST) ? PRELOAD_REST - 1 - k : 0;

    logic origin_beyond;

    if (k == W - 1) begin : g_last_column
      assign origin_beyond = 1'b0;
    end else begin : g_column
      assign origin_beyond = template_length < 12'(W - 1 - k);
    end

    always_ff @(posedge row_clock) begin
      if (k == W - 1) begin
        read_base[k]  <= head_base;
        row_beyond[k] <= !origin_now & next_row_beyond;
      end else begin
        read_base[k]  <= read_base[BELOW];
        row_beyond[k] <= !origin_now & row_beyond[BELOW];
      end
    end

    always_ff @(posedge template_clock) begin
      if (preload_step_now & !preload_last) begin
        if (k >= 16) begin
          template_base[k] <= template_base[FROM_FULL];
        end else begin
          template_base[k] <= prefetch_bases[2*GROUP_FULL +: 2];
        end
      end else if (preload_step_now) begin
        if (k >= PRELOAD_REST) begin
          template_base[k] <= template_base[FROM_REST];
        end else begin
          template_base[k] <= prefetch_bases[2*GROUP_REST +: 2];
        end
      end else if (k == 0) begin
        template_base[k] <= group_bases[1:0];
      end else begin
        template_base[k] <= template_base[ABOVE];
      end

      if (origin_now) begin
        column_beyond[k] <= origin_beyond;
      end else if (!preload_step_now) begin
        if (k == 0) begin
          column_beyond[k] <= next_column_beyond;
        end else begin
          column_beyond[k] <= column_beyond[ABOVE];
        end
      end
    end
  end

  // ==========================================================================
  // Template group buffer and prefetch
  // ==========================================================================

  logic group_refill;
  logic prefetch_take;
  logic prefetch_consume;

  assign group_refill     = prefetch_valid & (state != PRELOAD)
                          & ((group_count == 5'd0) | (consume_column_now & (group_count == 5'd1)));
  assign prefetch_consume = group_refill | (preload_step_now & preload_group_needed);
  assign prefetch_take    = tpl_valid & tpl_ready;

  assign tpl_ready = pass_active & (groups_accepted < groups_total)
                   & (!prefetch_valid | ((state == PRELOAD) & preload_group_needed));

  always_ff @(posedge clk) begin
    if (prefetch_take) begin
      prefetch_bases <= tpl_bases;
    end
    if (origin_now) begin
      group_bases <= prefetch_bases >> (2 * PRELOAD_REST);
    end else if (group_refill) begin
      group_bases <= prefetch_bases;
    end else if (consume_column_now) begin
      group_bases <= group_bases >> 2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid  <= 1'b0;
      groups_accepted <= 8'd0;
      group_count     <= 5'd0;
      preload_index   <= 3'd0;
    end else begin
      if (prefetch_take) begin
        prefetch_valid <= 1'b1;
      end else if (prefetch_consume | tpl_restart) begin
        prefetch_valid <= 1'b0;
      end

      if (pass_valid & pass_ready) begin
        groups_accepted <= 8'd0;
      end else if (prefetch_take) begin
        groups_accepted <= groups_accepted + 8'd1;
      end

      if (origin_now) begin
        group_count <= preload_group_needed ? 5'(16 - PRELOAD_REST) : 5'd0;
      end else if (group_refill) begin
        group_count <= 5'd16;
      end else if (consume_column_now) begin
        group_count <= group_count - 5'd1;
      end

      if (pass_valid & pass_ready) begin
        preload_index <= 3'd0;
      end else if (preload_step_now) begin
        preload_index <= preload_index + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Row queue
  // ==========================================================================

  logic row_push;

  assign row_ready = row_queue_count != 3'(ROW_QUEUE);
  assign row_push  = row_valid & row_ready;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ROW_QUEUE; slot++) begin
      if (row_push & (3'(slot) == row_queue_count - {2'd0, pop_now})) begin
        row_queue[slot] <= {row_open, row_last, row_base};
      end else if (pop_now & (slot < ROW_QUEUE - 1)) begin
        row_queue[slot] <= row_queue[(slot < ROW_QUEUE - 1) ? slot + 1 : slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_queue_count <= 3'd0;
    end else begin
      row_queue_count <= row_queue_count + {2'd0, row_push} - {2'd0, pop_now};
    end
  end

  // ==========================================================================
  // Window history and traceback SRAMs
  // ==========================================================================

  logic history_clock;
  logic history_shift_bit;

  assign history_shift_bit = at_origin ? previous_strand : shift_down;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (step_now),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    shift_history <= {history_shift_bit, shift_history[255:1]};
    end_history   <= {final_step, end_history[255:1]};
  end

  assign win_shift    = shift_history;
  assign win_pass_end = end_history;

  logic [127:0] traceback_word;
  logic [127:0] traceback_read [2];

  always_comb begin
    traceback_word = '0;
    for (int k = 0; k < W; k++) begin
      traceback_word[2*k +: 2] = aligned[k] ? pointer_word[k+1] : pointer_word[k];
    end
    // top nine bits for a pass end's score, so the band is at most 59 cells
    traceback_word[127:119] = score_write ? end_score : 9'd0;
  end

  for (genvar index = 0; index < 2; index++) begin : g_traceback
    logic write_here;
    logic read_here;

    assign write_here = write_pending & (write_bank == index[0]);
    assign read_here  = tb_read_enable & (walker_bank == index[0]);

    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (write_here ? write_address : tb_read_address),
      .write_data (traceback_word),
      .read_data  (traceback_read[index])
    );
  end

  assign tb_read_data = walker_bank ? traceback_read[1] : traceback_read[0];

  // The end word of a closed or capped pass is written again once the end
  // search returns, with the end cell's score in its top nine bits, so that
  // the walker has the score when it starts that segment. No step is taken
  // meanwhile, so the pointers and the address are still the end step's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      score_write   <= 1'b0;
    end else begin
      write_pending <= step_now | (result_valid & (result_kind == EVAL_END) & !end_found);
      score_write   <= result_valid & (result_kind == EVAL_END) & !end_found;
    end
    if (step_now) begin
      write_address <= window_steps[7:0];
      write_bank    <= bank;
    end
  end

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic [5:0]         pick_cell;
  logic signed [12:0] pick_top;
  logic [12:0]        pick_anti_diagonal;
  logic [12:0]        pick_row;

  assign pick_cell          = pick_late ? pick_late_cell : pick_early_cell;
  assign pick_top           = pick_late ? score_top : top;
  assign pick_anti_diagonal = pick_late ? anti_diagonal : anti_diagonal - 13'd1;
  assign pick_row           = pick_top + {7'd0, pick_cell};

  // registered copies of the band's own state
  // The assertions are checked from the end of the first reset on, since
  // the state that they compare is undefined before it (gate-level runs
  // start with every register unknown).
  logic reset_seen = 1'b0;
  logic checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checked = reset_seen & rst_n;

  always_ff @(posedge clk) begin
    if (checked & aligning) begin
      assert ((inverted_first == ~score[0]) & (inverted_last == ~score[W-1])
              & (columns_done == (columns_left <= 13'sd0))
              & (previous_right == !previous_shift) & (upper_previous_shift == previous_shift)
              & (upper_previous_right == !previous_shift))
        else $error("band state copy out of step");
    end
  end

  always_ff @(posedge clk) begin
    if (checked & (state == OFFER) & offer_pick) begin
      assert (pick_late == (pick_late_score <= pick_early_score))
        else $error("pick choice out of step");
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        accept_pass;
  logic        accept_well_end;

  assign pass_ready      = state == IDLE;
  assign accept_pass     = pass_valid & pass_ready & !pass_well_end;
  assign accept_well_end = pass_valid & pass_ready & pass_well_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      pass_active       <= 1'b0;
      pass_ended        <= 1'b0;
      at_origin         <= 1'b0;
      rows_done         <= 1'b0;
      pass_open         <= 1'b0;
      n_value           <= 12'd1;
      call_counter      <= 12'd0;
      pending_valid     <= 1'b0;
      window_steps      <= 9'd0;
      bank              <= 1'b0;
      walker_bank       <= 1'b0;
      previous_call_top <= 12'hfff;
      score_open_done   <= 1'b0;
      score_pick_done   <= 1'b0;
      score_end_needed  <= 1'b0;
      score_is_seed     <= 1'b0;
      end_found         <= 1'b0;
      win_valid         <= 1'b0;
      tpl_restart       <= 1'b0;
      offer_pick        <= 1'b0;
      win_drop          <= 1'b0;
    end else begin
      tpl_restart <= 1'b0;

      // evaluation status of the current scores
      if (step_now | seed_now) begin
        score_open_done  <= 1'b0;
        score_pick_done  <= 1'b0;
        score_end_needed <= step_now & final_step;
        score_is_seed    <= seed_now;
      end else if (issue_valid) begin
        if (issue_kind == EVAL_OPEN) begin
          score_open_done <= 1'b1;
        end
        if (issue_kind == EVAL_PICK) begin
          score_pick_done <= 1'b1;
        end
        if (issue_kind == EVAL_END) begin
          score_end_needed <= 1'b0;
        end
      end

      // A well whose fold restarts is dropped from the arrival of its last
      // row on, so that its pass end and its final window count nothing.
      // The flag is taken on the row's arrival, off the band's step logic.
      if (row_push & row_last & row_drop) begin
        win_drop <= 1'b1;
      end else if (offer_accept & win_final) begin
        win_drop <= 1'b0;
      end

      // rows
      if (origin_now) begin
        rows_done      <= 1'b0;
        n_value        <= 12'd1;
        final_diagonal <= {1'b0, template_length};
        pass_call_base <= call_counter;
      end else if (pop_now) begin
        call_counter <= call_counter + 12'd1;
        if (head_last) begin
          rows_done <= 1'b1;
          pass_open <= head_open;
        end else begin
          n_value        <= n_value + 12'd1;
          final_diagonal <= final_diagonal + 13'd1;
        end
      end

      // results
      if (result_valid) begin
        if (result_kind == EVAL_OPEN) begin
          last_open_minimum <= result_score;
        end
        if (result_kind == EVAL_PICK) begin
          if (result_step == 8'd255) begin
            pick_late_score <= result_score;
            pick_late       <= result_score <= pick_early_score;
            pick_late_cell  <= result_cell;
          end else begin
            pick_early_score <= result_score;
            pick_late        <= pick_late_score <= result_score;
            pick_early_cell  <= result_cell;
          end
        end
        if (((result_kind == EVAL_END) & !end_found) | open_end) begin
          end_found  <= 1'b1;
          end_step   <= result_step;
          end_cell   <= result_cell;
          end_column <= (result_kind == EVAL_END) ? template_length : result_column;
          end_call   <= pass_call_base + n_value - 12'd1;
          end_strand <= strand;
          end_score  <= result_score;
        end
        if (open_end) begin
          pass_ended  <= 1'b1;
          pass_active <= 1'b0;
          tpl_restart <= 1'b1;
          if (state == RUN) begin
            state <= DRAIN;
          end
        end
      end

      // window step
      if (step_now) begin
        window_steps  <= window_steps + 9'd1;
        anti_diagonal <= anti_diagonal + 13'd1;
        tie_parity    <= !tie_parity;
        at_origin     <= 1'b0;
        if (final_step) begin
          pass_ended  <= 1'b1;
          pass_active <= 1'b0;
          tpl_restart <= 1'b1;
          state       <= DRAIN;
        end else if (window_steps == 9'd255) begin
          pending_valid <= 1'b1;
          pending_shift <= shift_down;
          state         <= DRAIN;
        end
      end
      if (base_update) begin
        top <= top + {12'd0, base_down};
        if (!base_down) begin
          columns_left <= columns_left - 13'sd1;
          columns_done <= columns_left <= 13'sd1;
        end
      end

      case (state)
        IDLE: begin
          if (accept_pass) begin
            state           <= PRELOAD;
            pass_active     <= 1'b1;
            pass_ended      <= 1'b0;
            end_found       <= 1'b0;
            previous_strand <= strand;
            strand          <= pass_strand;
            template_length <= pass_template_length;
            groups_total    <= 8'((pass_template_length + 12'd15) >> 4);
          end else if (accept_well_end) begin
            state      <= OFFER;
            win_valid  <= 1'b1;
            offer_pick <= 1'b0;
            win_final  <= 1'b1;
          end
        end

        PRELOAD: begin
          if (origin_now) begin
            state         <= RUN;
            top           <= ORIGIN_TOP;
            anti_diagonal <= 13'd0;
            tie_parity    <= 1'b0;
            at_origin     <= 1'b1;
            pending_valid <= 1'b0;
            columns_left  <= $signed({1'b0, template_length}) - ORIGIN_SPAN;
            columns_done  <= template_length <= 12'(W - 1);
          end
        end

        DRAIN: begin
          if (drain_done) begin
            if (end_found) begin
              if (end_step >= 8'd254) begin
                state      <= OFFER;
                win_valid  <= 1'b1;
                offer_pick <= 1'b0;
                win_final  <= 1'b0;
              end else begin
                state <= IDLE;
              end
            end else begin
              state      <= OFFER;
              win_valid  <= 1'b1;
              offer_pick <= 1'b1;
              win_final  <= 1'b0;
            end
          end
        end

        OFFER: begin
          if (win_ready) begin
            win_valid         <= 1'b0;
            window_steps      <= 9'd0;
            previous_call_top <= win_call_top;
            if (win_steps != 9'd0) begin
              bank        <= !bank;
              walker_bank <= bank;
            end
            if (offer_pick) begin
              state         <= RUN;
              tie_parity    <= 1'b0;
              pending_valid <= 1'b0;
              if (!pick_late) begin
                anti_diagonal <= anti_diagonal - 13'd1;
              end
            end else begin
              state     <= IDLE;
              end_found <= 1'b0;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Window hand-over
  // ==========================================================================

  assign win_steps           = window_steps;
  assign win_template_length = template_length;
  assign win_start_score     = offer_pick ? (pick_late ? pick_late_score : pick_early_score)
                             : (window_steps == 9'd0) ? 9'd0 : end_score;
  assign win_call_count      = 9'(win_call_top - previous_call_top);

  always_comb begin
    if (offer_pick) begin
      win_start_step     = pick_late ? 8'd255 : 8'd254;
      win_start_cell     = pick_cell;
      win_start_column   = 12'(pick_anti_diagonal - pick_row);
      win_start_strand   = strand;
      win_start_pass_end = 1'b0;
      win_call_top       = pass_call_base + pick_row[11:0] - 12'd1;
    end else if (window_steps == 9'd0) begin
      win_start_step     = 8'd0;
      win_start_cell     = 6'd0;
      win_start_column   = 12'd0;
      win_start_strand   = 1'b0;
      win_start_pass_end = 1'b0;
      win_call_top       = previous_call_top;
    end else begin
      win_start_step     = end_step;
      win_start_cell     = end_cell;
      win_start_column   = end_column;
      win_start_strand   = end_strand;
      win_start_pass_end = 1'b1;
      win_call_top       = end_call;
    end
  end

  assign busy = (state != IDLE) | (window_steps != 9'd0) | (row_queue_count != 3'd0);

endmodule
