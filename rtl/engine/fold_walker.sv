// ============================================================================
// fold_walker.sv: traceback walk of finished windows
// ============================================================================

module fold_walker #(
  parameter int BAND_W = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  input  logic         win_drop,
  input  logic [11:0]  win_call_top,
  input  logic [8:0]   win_call_count,
  input  logic [8:0]   win_start_score,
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
  output logic         upd_drop,

  output logic         evt_pass,
  output logic         busy
);

  localparam int W = BAND_W;

  localparam logic [1:0] NONE     = 2'd0;
  localparam logic [1:0] DIAGONAL = 2'd1;
  localparam logic [1:0] UP       = 2'd2;

  localparam logic [2:0] KIND_BASE      = 3'd1;
  localparam logic [2:0] KIND_INSERTION = 3'd2;
  localparam logic [2:0] KIND_DELETION  = 3'd3;
  localparam logic [2:0] KIND_SEGMENT   = 3'd4;
  localparam logic [2:0] KIND_WELL      = 3'd5;

  // ==========================================================================
  // Window state
  // ==========================================================================

  logic         active;
  logic         final_window;
  logic         window_drop;
  logic         opening;
  logic         closing;
  logic         opening_word;
  logic [8:0]   start_score;
  logic [11:0]  template_length;
  logic [255:0] shift_bits;
  logic [255:0] end_bits;
  logic [7:0]   passes;

  // path position
  logic               walking;
  logic signed [8:0]  path_step;
  logic [W-1:0]       path_select;
  logic [11:0]        path_column;
  logic               path_odd;
  logic               path_cell_unknown;
  logic               segment_pass_end;

  // word pipeline
  logic signed [8:0]  read_step;
  logic               fetch_valid;
  logic [7:0]         fetch_step;
  logic               word_valid;
  logic [7:0]         word_step;
  logic [127:0]       word;

  assign win_ready = !active;

  // ==========================================================================
  // Call queue
  // ==========================================================================

  // A ring with read and write pointers, so that a pop moves no data.

  logic [16:0] call_queue [4];
  logic [2:0]  call_count;
  logic [1:0]  call_read_slot;
  logic [1:0]  call_write_slot;
  logic        call_pop;
  logic        call_push;
  logic [16:0] head_call;

  assign call_ready = call_count != 3'd4;
  assign call_push  = call_valid & call_ready;

  always_comb begin
    head_call = call_queue[0];
    for (int slot = 1; slot < 4; slot++) begin
      if (call_read_slot == 2'(slot)) begin
        head_call = call_queue[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (call_push & (call_write_slot == 2'(slot))) begin
        call_queue[slot] <= call_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      call_count      <= 3'd0;
      call_read_slot  <= 2'd0;
      call_write_slot <= 2'd0;
    end else begin
      call_count      <= call_count + {2'd0, call_push} - {2'd0, call_pop};
      call_read_slot  <= call_read_slot + {1'b0, call_pop};
      call_write_slot <= call_write_slot + {1'b0, call_push};
    end
  end

  // ==========================================================================
  // Move of the current word
  // ==========================================================================

  logic [1:0]  pointer;
  logic [1:0]  path_pointer;
  logic [W-1:0] found_select;
  logic [1:0]  found_pointer;
  logic [1:0]  read_pointer;
  logic        here;
  logic        shift_now;
  logic        shift_before;
  logic        needs_call;
  logic        books;
  logic [10:0] position;
  logic [2:0]  kind;
  logic signed [8:0] next_step;
  logic        origin_next;
  logic        seed_next;
  logic        stall;
  logic        no_call;
  logic        column_start;
  logic        column_end;
  logic        advance;
  logic        output_free;

  // The path's cell is held one-hot, so that its pointer is an AND-OR of the
  // word instead of a wide multiplexer behind a decoder. The end cell of a
  // closed or capped pass is the only cell of its word that has a pointer, so
  // the cells with a pointer select it directly. A cell that steps off the
  // band selects nothing and reads as none, as the unused fields of a word do.
  always_comb begin
    found_select = '0;
    path_pointer = NONE;
    for (int k = 0; k < W; k++) begin
      found_select[k] = word[2*k +: 2] != NONE;
      path_pointer    = path_pointer | (word[2*k +: 2] & {2{path_select[k]}});
    end
  end

  // the OR of all pointers is formed on the read data and registered
  always_comb begin
    read_pointer = NONE;
    for (int k = 0; k < W; k++) begin
      read_pointer = read_pointer | tb_read_data[2*k +: 2];
    end
  end

  assign pointer      = path_cell_unknown ? found_pointer : path_pointer;
  assign here         = word_valid & walking & (path_step == $signed({1'b0, word_step}));
  assign shift_now    = shift_bits[255];
  assign shift_before = shift_bits[254];

  logic [W-1:0] select_here;
  logic [11:0]  column_after;

  assign select_here  = path_cell_unknown ? found_select : path_select;
  assign column_after = path_column - 12'd1;

  always_comb begin
    needs_call = (pointer == DIAGONAL) | (pointer == UP);
    if (pointer == DIAGONAL) begin
      kind = KIND_BASE;
    end else if (pointer == UP) begin
      kind = KIND_INSERTION;
    end else begin
      kind = KIND_DELETION;
    end

    if (pointer == UP) begin
      books = !column_start & !column_end;
    end else begin
      books = !column_start;
    end

    if (!path_odd) begin
      position = 11'(path_column - 12'd1);
    end else if (pointer == UP) begin
      position = 11'(template_length - path_column - 12'd1);
    end else begin
      position = 11'(template_length - path_column);
    end

    if (pointer == DIAGONAL) begin
      next_step   = $signed({1'b0, word_step}) - 9'sd2;
      origin_next = end_bits[253];
    end else begin
      next_step   = $signed({1'b0, word_step}) - 9'sd1;
      origin_next = end_bits[254];
    end
    // A pointer of none cannot lie on a path. It ends the walk, so that a
    // faulty word cannot run the walker past its window.
    seed_next = (next_step < 9'sd0) | (pointer == NONE);
  end

  // stall for each pointer, so that the pointer selects last

  logic         stall_diagonal;
  logic         stall_up;
  logic         stall_left;

  assign output_free    = !upd_valid | upd_ready;
  assign no_call        = call_count == 3'd0;
  assign column_start   = path_column == 12'd0;
  assign column_end     = path_column == template_length;
  assign stall_diagonal = here & (opening | no_call | (!column_start & !output_free));
  assign stall_up       = here & (opening | no_call | (!column_start & !column_end & !output_free));
  assign stall_left     = here & (opening | (!column_start & !output_free));

  always_comb begin
    case (pointer)
      DIAGONAL: stall = stall_diagonal;
      UP:       stall = stall_up;
      default:  stall = stall_left;
    endcase
  end

  // Each cell moves by its own pointer field, which equals the path's
  // pointer on the selected cell, so that the pointer does not fan out to
  // every bit of the next cell. A stalled move keeps the current cell.

  logic         diagonal_lower;
  logic         diagonal_higher;
  logic         up_lower;
  logic         left_higher;
  logic [W-1:0] moves_lower;
  logic [W-1:0] moves_same;
  logic [W-1:0] moves_higher;
  logic [W-1:0] move_select;

  assign diagonal_lower  = !stall_diagonal & !shift_now & !shift_before;
  assign diagonal_higher = !stall_diagonal & shift_now & shift_before;
  assign up_lower        = !stall_up & !shift_now;
  assign left_higher     = !stall_left & shift_now;

  always_comb begin
    for (int k = 0; k < W; k++) begin
      logic [1:0] field;
      field = path_cell_unknown ? found_pointer : word[2*k +: 2];
      case (field)
        DIAGONAL: begin
          moves_lower[k]  = select_here[k] & diagonal_lower;
          moves_same[k]   = select_here[k] & !diagonal_lower & !diagonal_higher;
          moves_higher[k] = select_here[k] & diagonal_higher;
        end
        UP: begin
          moves_lower[k]  = select_here[k] & up_lower;
          moves_same[k]   = select_here[k] & !up_lower;
          moves_higher[k] = 1'b0;
        end
        default: begin
          moves_lower[k]  = 1'b0;
          moves_same[k]   = select_here[k] & !left_higher;
          moves_higher[k] = select_here[k] & left_higher;
        end
      endcase
    end
  end

  assign move_select = (moves_lower >> 1) | moves_same | (moves_higher << 1);

  assign advance = word_valid & !stall;

  assign call_pop = here & !stall & needs_call;

  // ==========================================================================
  // Traceback reads
  // ==========================================================================

  // A stalled word keeps its register, so the word behind it is dropped and
  // read again once the stall clears.

  logic walk_done;

  assign walk_done      = here & !stall & seed_next;
  assign tb_read_enable = active & !closing & (read_step >= 9'sd0) & !stall & !walk_done;
  assign tb_read_address = read_step[7:0];

  logic word_clock;
  logic history_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch_valid & !stall),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      ((win_valid & win_ready) | advance),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge clk) begin
    if (tb_read_enable) begin
      fetch_step <= read_step[7:0];
    end
  end

  always_ff @(posedge word_clock) begin
    word          <= tb_read_data;
    found_pointer <= read_pointer;
    word_step     <= fetch_step;
  end

  always_ff @(posedge history_clock) begin
    if (win_valid & win_ready) begin
      shift_bits <= win_shift;
      end_bits   <= win_pass_end;
    end else begin
      shift_bits <= shift_bits << 1;
      end_bits   <= end_bits << 1;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active            <= 1'b0;
      opening           <= 1'b0;
      closing           <= 1'b0;
      walking           <= 1'b0;
      fetch_valid       <= 1'b0;
      word_valid        <= 1'b0;
      call_range_valid  <= 1'b0;
      upd_valid         <= 1'b0;
      evt_pass          <= 1'b0;
      passes            <= 8'd0;
    end else begin
      evt_pass <= 1'b0;

      if (call_range_valid & call_range_ready) begin
        call_range_valid <= 1'b0;
      end
      if (upd_valid & upd_ready) begin
        upd_valid <= 1'b0;
      end

      // window accepted
      if (win_valid & win_ready) begin
        active            <= 1'b1;
        final_window      <= win_final;
        window_drop       <= win_drop;
        start_score       <= win_start_score;
        opening_word      <= 1'b0;
        template_length   <= win_template_length;
        path_step         <= $signed({1'b0, win_start_step});
        path_select       <= W'(1) << win_start_cell;
        path_column       <= win_start_column;
        path_odd          <= win_start_strand;
        path_cell_unknown <= 1'b0;
        segment_pass_end  <= win_start_pass_end;
        read_step         <= $signed(win_steps) - 9'sd1;
        walking           <= win_steps != 9'd0;
        opening           <= win_steps != 9'd0;
        closing           <= win_steps == 9'd0;
        call_range_valid  <= win_call_count != 9'd0;
        call_range_top    <= win_call_top;
        call_range_count  <= win_call_count;
      end

      // Each segment's score goes to the accumulator ahead of its updates:
      // the first from the window, each later one from the top bits of the
      // pass end's own word, which the walk reads as the segment starts.
      if (opening & output_free & (here | !opening_word)) begin
        opening      <= 1'b0;
        upd_valid    <= 1'b1;
        upd_kind     <= KIND_SEGMENT;
        upd_distance <= {1'b0, opening_word ? word[127:119] : start_score};
      end

      // word pipeline
      fetch_valid <= tb_read_enable;
      if (tb_read_enable) begin
        read_step <= read_step - 9'sd1;
      end
      if (stall) begin
        fetch_valid <= 1'b0;
        read_step   <= $signed({1'b0, word_step}) - 9'sd1;
      end else if (fetch_valid) begin
        word_valid <= 1'b1;
      end else if (advance) begin
        word_valid <= 1'b0;
      end

      // move
      if (here) begin
        path_select <= move_select;
      end
      if (here & !stall) begin
        if (books) begin
          upd_valid    <= 1'b1;
          upd_kind     <= kind;
          upd_position <= position;
          upd_base     <= path_odd ? ~head_call[1:0] : head_call[1:0];
          upd_pulse    <= head_call[8:2];
          upd_ipd      <= head_call[16:9];
        end
        path_step         <= next_step;
        path_cell_unknown <= 1'b0;
        if (pointer != UP) begin
          path_column <= column_after;
        end

        if (seed_next | origin_next) begin
          evt_pass <= segment_pass_end & !window_drop;
          if (segment_pass_end & (passes != 8'hff)) begin
            passes <= passes + 8'd1;
          end
        end
        if (seed_next) begin
          walking     <= 1'b0;
          closing     <= 1'b1;
          fetch_valid <= 1'b0;
          word_valid  <= 1'b0;
        end else if (origin_next) begin
          opening           <= 1'b1;
          opening_word      <= 1'b1;
          path_cell_unknown <= 1'b1;
          path_column       <= template_length;
          path_odd          <= (pointer == DIAGONAL) ? shift_before : shift_now;
          segment_pass_end  <= 1'b1;
        end
      end

      // window done
      if (closing & output_free & !opening & !(here & !stall)) begin
        closing <= 1'b0;
        active  <= 1'b0;
        if (final_window) begin
          upd_valid  <= 1'b1;
          upd_kind   <= KIND_WELL;
          upd_passes <= passes;
          upd_drop   <= window_drop;
          passes     <= 8'd0;
        end
      end
    end
  end

  assign busy = active | upd_valid | call_range_valid | (call_count != 3'd0);

endmodule
