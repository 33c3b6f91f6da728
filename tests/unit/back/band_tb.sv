// ============================================================================
// band_tb.sv: band windows against the golden windows
// ============================================================================

module band_tb;

  parameter int BAND_W = 64;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [15:0]   pass_memory        [4096];
  logic [31:0]   group_memory       [65536];
  logic [15:0]   group_count_memory [4096];
  logic [15:0]   row_memory         [65536];
  logic [83:0]   window_memory      [1024];
  logic [1023:0] vector_memory      [1024];
  logic [127:0]  word_memory        [262144];
  string         directory;
  int            stall_percent;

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
    $readmemh({directory, "/window.hex"}, window_memory);
    $readmemh({directory, "/vector.hex"}, vector_memory);
    $readmemh({directory, "/word.hex"}, word_memory);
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
  logic         busy;

  fold_band #(.BAND_W(BAND_W)) u_band (
    .scan_en (1'b0),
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

  assign pass_count = int'(pass_memory[0]);
  assign row_count  = int'(row_memory[0]);

  assign {pass_well_end, pass_strand, pass_template_length} = {pass_memory[pass_index + 1][13:12], pass_memory[pass_index + 1][11:0]};
  assign tpl_bases = group_memory[template_first + template_group + 1];
  assign {row_open, row_last, row_base} = row_memory[row_index + 1][3:0];
  assign row_drop = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_index     <= 0;
      row_index      <= 0;
      template_pass  <= 0;
      template_group <= 0;
      template_first <= 0;
      pass_valid     <= 1'b0;
      tpl_valid      <= 1'b0;
      row_valid      <= 1'b0;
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
    end
  end

  // ==========================================================================
  // Walker stand-in
  // ==========================================================================

  int            window_index;
  int            window_count;
  int            errors;
  logic          reading;
  int            read_step;
  logic          data_pending;
  int            data_step;
  logic [83:0]   expected;
  logic [1023:0] expected_vectors;
  int            expected_steps;
  int            actual_steps;
  int            checked_steps;

  assign window_count = int'(window_memory[0]);
  assign win_ready    = win_valid & !reading & ($urandom_range(99) >= stall_percent);

  assign tb_read_enable  = reading & (read_step < actual_steps);
  assign tb_read_address = 8'(read_step);

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 20) begin
      $display("MISMATCH window %0d: %s", window_index, what);
    end
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_index <= 0;
      errors       = 0;
      reading      <= 1'b0;
      data_pending <= 1'b0;
    end else begin
      if (win_valid & win_ready) begin
        expected         = window_memory[window_index + 1];
        expected_vectors = vector_memory[window_index + 1];
        expected_steps   = int'(expected[8:0]);
        actual_steps     = int'(win_steps);
        checked_steps    = (expected_steps == 0) ? 0 : int'(expected[16:9]) + 1;
        if (expected[36] ? (actual_steps < expected_steps) : (actual_steps != expected_steps)) begin
          fail($sformatf("steps %0d, expected %0d", actual_steps, expected_steps));
        end
        if ({win_start_step, win_start_cell, win_start_column, win_start_strand, win_start_pass_end, win_final}
            != {expected[16:9], expected[22:17], expected[34:23], expected[35], expected[36], expected[37]}) begin
          fail($sformatf("start step %0d cell %0d column %0d strand %0d end %0d final %0d, expected %0d %0d %0d %0d %0d %0d",
                         win_start_step, win_start_cell, win_start_column, win_start_strand, win_start_pass_end, win_final,
                         expected[16:9], expected[22:17], expected[34:23], expected[35], expected[36], expected[37]));
        end
        if ({win_call_top, win_call_count, win_start_score} != {expected[49:38], expected[58:50], expected[67:59]}) begin
          fail($sformatf("call top %0d count %0d start score %0d, expected %0d %0d %0d",
                         win_call_top, win_call_count, win_start_score, expected[49:38], expected[58:50], expected[67:59]));
        end
        if ((expected_steps != 0) && (win_template_length != expected[80:69])) begin
          fail("template length");
        end
        for (int step = 0; step < checked_steps; step++) begin
          int position;
          position = 256 - actual_steps + step;
          if (expected_vectors[512 + step] && (win_shift[position] != expected_vectors[step])) begin
            fail($sformatf("shift bit of step %0d", step));
          end
          if (expected_vectors[768 + step] && (win_pass_end[position] != expected_vectors[256 + step])) begin
            fail($sformatf("pass end bit of step %0d", step));
          end
        end
        reading   <= 1'b1;
        read_step <= 0;
      end else if (reading) begin
        if (read_step < actual_steps) begin
          read_step <= read_step + 1;
        end else if (!data_pending) begin
          reading      <= 1'b0;
          window_index <= window_index + 1;
        end
      end

      data_pending <= tb_read_enable;
      data_step    <= read_step;
      if (data_pending && (data_step < checked_steps)) begin
        if (tb_read_data != word_memory[window_index * 256 + data_step + 1]) begin
          fail($sformatf("word of step %0d: %h, expected %h", data_step, tb_read_data,
                         word_memory[window_index * 256 + data_step + 1]));
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (window_index == window_count);
        repeat (10) @(posedge clk);
      end
      begin
        repeat (2000000) @(posedge clk);
        $display("TIMEOUT after window %0d of %0d", window_index, window_count);
        errors = errors + 1;
      end
    join_any
    if (errors == 0) begin
      $display("band: %0d windows, PASS", window_count);
    end else begin
      $display("band: %0d errors, FAIL", errors);
    end
    $finish;
  end

endmodule
