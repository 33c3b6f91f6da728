// ============================================================================
// walker_tb.sv: band and walker against the golden record updates
// ============================================================================

module walker_tb;

  parameter int BAND_W = 64;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [15:0] pass_memory        [4096];
  logic [31:0] group_memory       [65536];
  logic [15:0] group_count_memory [4096];
  logic [15:0] row_memory         [65536];
  logic [19:0] call_memory        [65536];
  logic [51:0] update_memory      [65536];
  string       directory;
  int          stall_percent;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    $readmemh({directory, "/pass.hex"}, pass_memory);
    $readmemh({directory, "/group.hex"}, group_memory);
    $readmemh({directory, "/group_count.hex"}, group_count_memory);
    $readmemh({directory, "/row.hex"}, row_memory);
    $readmemh({directory, "/call.hex"}, call_memory);
    $readmemh({directory, "/update.hex"}, update_memory);
  end

  // ==========================================================================
  // Device
  // ==========================================================================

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
  logic         call_range_valid;
  logic         call_range_ready;
  logic [11:0]  call_range_top;
  logic [8:0]   call_range_count;
  logic         call_valid;
  logic         call_ready;
  logic [16:0]  call_data;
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
  logic         evt_pass;
  logic         band_busy;
  logic         walker_busy;

  fold_band #(.BAND_W(BAND_W)) u_band (
    .scan_en (1'b0),
    .busy    (band_busy),
    .*
  );

  fold_walker #(.BAND_W(BAND_W)) u_walker (
    .scan_en (1'b0),
    .busy    (walker_busy),
    .*
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  int pass_index;
  int pass_count;
  int row_index;
  int row_count;
  int template_pass;
  int template_group;
  int template_first;
  int call_number;
  int calls_left;

  assign pass_count = int'(pass_memory[0]);
  assign row_count  = int'(row_memory[0]);

  assign {pass_well_end, pass_strand, pass_template_length} = {pass_memory[pass_index + 1][13:12], pass_memory[pass_index + 1][11:0]};
  assign tpl_bases = group_memory[template_first + template_group + 1];
  assign {row_open, row_last, row_base} = row_memory[row_index + 1][3:0];
  assign row_drop = 1'b0;
  assign call_data = call_memory[call_number + 1][16:0];
  assign call_range_ready = calls_left == 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_index     <= 0;
      row_index      <= 0;
      template_pass  <= 0;
      template_group <= 0;
      template_first <= 0;
      calls_left     <= 0;
      pass_valid     <= 1'b0;
      tpl_valid      <= 1'b0;
      row_valid      <= 1'b0;
      call_valid     <= 1'b0;
    end else begin
      if (pass_valid & pass_ready) begin
        pass_index <= pass_index + 1;
        pass_valid <= (pass_index + 1 < pass_count) && ($urandom_range(99) >= stall_percent);
      end else begin
        pass_valid <= (pass_index < pass_count) && ($urandom_range(99) >= stall_percent);
      end

      if (row_valid & row_ready) begin
        row_index <= row_index + 1;
        row_valid <= (row_index + 1 < row_count) && ($urandom_range(99) >= stall_percent);
      end else begin
        row_valid <= (row_index < row_count) && ($urandom_range(99) >= stall_percent);
      end

      if (tpl_restart) begin
        template_first <= template_first + int'(group_count_memory[template_pass + 1]);
        template_pass  <= template_pass + 1;
        template_group <= 0;
        tpl_valid      <= 1'b0;
      end else if (tpl_valid & tpl_ready) begin
        template_group <= template_group + 1;
        tpl_valid      <= (template_group + 1 < int'(group_count_memory[template_pass + 1]))
                        && ($urandom_range(99) >= stall_percent);
      end else begin
        tpl_valid <= (template_group < int'(group_count_memory[template_pass + 1]))
                   && ($urandom_range(99) >= stall_percent);
      end

      // calls of a range, from its top down
      if (call_range_valid & call_range_ready) begin
        call_number <= int'(call_range_top);
        calls_left  <= int'(call_range_count);
        call_valid  <= 1'b0;
      end else if (call_valid & call_ready) begin
        call_number <= (call_number + 4095) % 4096;
        calls_left  <= calls_left - 1;
        call_valid  <= (calls_left > 1) && ($urandom_range(99) >= stall_percent);
      end else begin
        call_valid <= (calls_left != 0) && ($urandom_range(99) >= stall_percent);
      end
    end
  end

  // ==========================================================================
  // Accumulator stand-in
  // ==========================================================================

  int          update_index;
  int          update_count;
  int          errors;
  logic [51:0] expected;
  logic [51:0] actual;

  assign update_count = int'(update_memory[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready    <= 1'b0;
      update_index <= 0;
      errors       = 0;
    end else begin
      upd_ready <= $urandom_range(99) >= stall_percent;
      if (upd_valid & upd_ready) begin
        expected = update_memory[update_index + 1];
        actual   = {3'd0, upd_passes, upd_distance, upd_ipd, upd_pulse, upd_base, upd_position, upd_kind};
        case (upd_kind)
          3'd1: actual = actual & 52'h0_0000_7fff_ffff;
          3'd2, 3'd3: actual = actual & 52'h0_0000_0000_3fff;
          3'd4: actual = actual & 52'h0_01ff_8000_0007;
          default: actual = actual & 52'h1_fe00_0000_0007;
        endcase
        if (actual != expected) begin
          errors = errors + 1;
          if (errors < 20) begin
            $display("MISMATCH update %0d: %h, expected %h", update_index, actual, expected);
          end
        end
        update_index <= update_index + 1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (update_index == update_count);
        repeat (50) @(posedge clk);
        if (upd_valid | band_busy | walker_busy) begin
          $display("MISMATCH: work left after the last update");
          errors = errors + 1;
        end
      end
      begin
        repeat (4000000) @(posedge clk);
        $display("TIMEOUT after update %0d of %0d", update_index, update_count);
        errors = errors + 1;
      end
    join_any
    if (errors == 0) begin
      $display("walker: %0d updates, PASS", update_count);
    end else begin
      $display("walker: %0d errors, FAIL", errors);
    end
    $finish;
  end

endmodule
