// ============================================================================
// fold_beat_queue.sv: ingress beat queue and per-well configuration latch
// ============================================================================

module fold_beat_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_n_next,
  input  logic        scan_en,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,

  input  logic [95:0] cfg_adapter,
  input  logic [5:0]  cfg_adapter_len,
  input  logic [3:0]  cfg_adapter_limit,

  output logic        head_valid,
  input  logic        head_pop,
  output logic [63:0] head_data,

  output logic        pending_valid,
  input  logic        pending_take,
  output logic [95:0] pending_adapter,
  output logic [5:0]  pending_length,
  output logic [3:0]  pending_limit,

  output logic [1:0]  calls_accepted,
  output logic        busy
);

  localparam int PW = $clog2(DEPTH);

  logic [63:0]   entry [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [PW:0]   count;
  logic          full;
  logic          eor_last;
  logic          blocked;
  logic          accept;
  logic [PW:0]   count_kept;
  logic          pending_kept;
  logic          full_kept;
  logic          full_taken;
  logic          blocked_kept;
  logic          blocked_taken;
  logic [63:0]   stage_data;
  logic          stage_write;
  logic [PW-1:0] stage_ptr;
  logic          stage_start;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  // A second start of read must not overwrite a latched configuration that
  // the matcher has not taken yet, so the queue stops after the end of read
  // of a well whose configuration is still pending.
  assign accept = beat_valid & beat_ready;

  // The next full and blocked states are formed for both outcomes of the
  // late beat_valid. beat_ready leaves from its own register, because the
  // top's budget leaves little time behind it, and it follows the reset
  // input so that it is low exactly while reset_n is.
  assign count_kept    = count - (PW + 1)'(head_pop);
  assign full_kept     = count_kept == (PW + 1)'(DEPTH);
  assign full_taken    = count_kept == (PW + 1)'(DEPTH - 1);
  // A start of read that is still in the port stage counts as pending.
  assign pending_kept  = (pending_valid & ~pending_take) | stage_start;
  assign blocked_kept  = pending_kept & eor_last;
  assign blocked_taken = (pending_kept | beat_data[35]) & beat_data[36];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_ready <= reset_n_next;
    end else if (accept) begin
      beat_ready <= reset_n_next & ~full_taken & ~blocked_taken;
    end else begin
      beat_ready <= reset_n_next & ~full_kept & ~blocked_kept;
    end
  end

  assign calls_accepted = accept ? (beat_data[34] ? 2'd2 : 2'd1) : 2'd0;

  // The beat accepted in the previous cycle is still in the port stage,
  // and is read from there if it is already the head.
  assign head_valid = (count != '0);
  assign head_data  = (stage_write && stage_ptr == read_ptr) ? stage_data : entry[read_ptr];
  assign busy       = head_valid | pending_valid;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // The port stage loads every cycle on the ungated clock, so that the
  // registers behind beat_data are clocked with the partition's other
  // port registers, and the entries' clock gates take their enables from
  // its registers rather than from beat_valid.
  always_ff @(posedge clk) begin
    stage_data <= beat_data;
    stage_ptr  <= write_ptr;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_write <= 1'b0;
      stage_start <= 1'b0;
    end else begin
      stage_write <= accept;
      stage_start <= accept & beat_data[35];
    end
  end

  // wide registers load through clock gates rather than hold multiplexers
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_write && stage_ptr == PW'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clock) begin
      value <= stage_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      full      <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (head_pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= accept ? count_kept + 1'b1 : count_kept;
      full  <= accept ? full_taken : full_kept;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration latch
  // --------------------------------------------------------------------------

  // The configuration is latched at the edge after the one that accepts
  // the start of read, with the enable from the port stage, and the
  // configuration turns pending at the same edge.
  logic latch_clock;

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (stage_start),
    .test_enable (scan_en),
    .gated_clk   (latch_clock)
  );

  always_ff @(posedge latch_clock) begin
    pending_adapter <= cfg_adapter;
    pending_length  <= (cfg_adapter_len > 6'd48) ? 6'd48 : cfg_adapter_len;
    pending_limit   <= cfg_adapter_limit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      eor_last      <= 1'b0;
      blocked       <= 1'b0;
    end else begin
      pending_valid <= (pending_valid & ~pending_take) | stage_start;
      if (accept) begin
        eor_last <= beat_data[36];
      end
      blocked <= accept ? blocked_taken : blocked_kept;
    end
  end

endmodule
