// ============================================================================
// fold_accumulator.sv: per-position record banks and their ports
// ============================================================================

module fold_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  input  logic         upd_drop,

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
  output logic [9:0]   done_base,
  output logic         done_drop,
  output logic         piece_valid,
  input  logic         piece_ready,
  output logic [10:0]  piece_calls,
  output logic [7:0]   piece_subread,
  output logic         piece_last,

  // emitter reads, port 0 on even ring addresses and port 1 on odd ones
  input  logic [1:0]        emit_read_valid,
  input  logic [1:0][9:0]   emit_read_address,
  output logic [1:0]        emit_read_grant,
  output logic [1:0][124:0] emit_read_data,
  input  logic [1:0]        emit_read_done,
  input  logic         emit_finished,

  output logic         busy
);

  localparam logic [2:0] KIND_BASE      = 3'd1;
  localparam logic [2:0] KIND_INSERTION = 3'd2;
  localparam logic [2:0] KIND_WINDOW    = 3'd4;
  localparam logic [2:0] KIND_WELL      = 3'd5;

  // ==========================================================================
  // Update queue
  // ==========================================================================

  typedef struct packed {
    logic [2:0]  kind;
    logic [10:0] position;
    logic [1:0]  base;
    logic [6:0]  pulse;
    logic [7:0]  ipd;
    logic [9:0]  distance;
    logic [7:0]  passes;
    logic        drop;
  } item_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [10:0] position;
    logic [1:0]  base;
    logic [6:0]  pulse;
    logic [7:0]  ipd;
  } update_t;

  item_t      queue_first;
  item_t      queue_second;
  logic [1:0] queue_count;
  logic       queue_pop;
  logic       queue_push;
  item_t      head;
  logic       head_valid;

  assign upd_ready  = queue_count != 2'd2;
  assign queue_push = upd_valid & upd_ready;
  assign head       = queue_first;
  assign head_valid = queue_count != 2'd0;

  item_t incoming;
  logic  first_clock;
  logic  second_clock;

  assign incoming = '{upd_kind, upd_position, upd_base, upd_pulse, upd_ipd, upd_distance, upd_passes, upd_drop};

  // The entries' inputs are chosen by the count alone. An entry that is
  // loaded with an item it does not need is left unused.

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (queue_pop | (queue_push & (queue_count == 2'd0))),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (queue_push & (queue_count != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    queue_first <= (queue_count != 2'd2) ? incoming : queue_second;
  end

  always_ff @(posedge second_clock) begin
    queue_second <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // ==========================================================================
  // Well state
  // ==========================================================================

  logic        building;
  logic        staging;
  logic [26:0] well_tag;
  logic [11:0] well_length;
  logic [15:0] distance_sum;
  logic [1:0]  outstanding;

  // record ring
  logic [9:0]  ring_tail;
  logic [10:0] ring_used;
  logic [9:0]  walk_base;

  // ==========================================================================
  // Update pipeline: take, read, fetch, apply
  // ==========================================================================

  logic         stage1_valid;
  update_t      stage1;
  logic         stage1_merge;
  logic         stage1_same;
  logic         stage1_forward;
  logic         stage1_read;
  logic [9:0]   stage1_address;
  logic         stage2_valid;
  update_t      stage2;
  logic         stage2_merge;
  logic         stage2_same;
  logic         stage2_forward;
  logic         stage3_valid;
  logic [9:0]   stage3_word;
  logic         stage3_half;
  logic         stage3_merge;

  logic         open_valid;
  logic         open_dirty;
  logic [9:0]   open_word;
  logic [9:0]   open_address;
  logic         open_half;
  logic [127:0] open_data;

  logic         buffer_valid;
  logic [9:0]   buffer_word;
  logic [9:0]   buffer_address;
  logic [127:0] buffer_data;

  logic [9:0]   head_word;
  logic [9:0]   head_address;
  logic [1:0]   head_bank;
  logic         head_update;
  logic         recent_valid;
  logic [9:0]   recent_word;
  logic         recent_half;
  logic         merge;
  logic         hazard;
  logic         forward;
  logic         needs_read;
  logic         read_blocked;
  logic         take;
  logic         read_now;
  logic         flushed;
  logic         take_window;
  logic         take_well;

  logic         retire;
  logic         retire_direct;
  logic         retire_buffered;
  logic         buffer_write;
  logic         next_buffer_valid;
  logic [1:0]   next_buffer_bank;
  logic [3:0]   bank_read;

  assign head_word    = head.position[10:1];
  assign head_address = walk_base + head_word;
  assign head_bank    = head_address[1:0];
  assign head_update  = (head.kind != KIND_WINDOW) & (head.kind != KIND_WELL);

  always_comb begin
    if (stage1_valid) begin
      recent_valid = 1'b1;
      recent_word  = stage1.position[10:1];
      recent_half  = stage1.position[0];
    end else if (stage2_valid) begin
      recent_valid = 1'b1;
      recent_word  = stage2.position[10:1];
      recent_half  = stage2.position[0];
    end else if (stage3_valid) begin
      recent_valid = 1'b1;
      recent_word  = stage3_word;
      recent_half  = stage3_half;
    end else begin
      recent_valid = open_valid;
      recent_word  = open_word;
      recent_half  = open_half;
    end
  end

  // An update to the word of the update just ahead of it is merged in the
  // open word. A word still further up the pipeline makes the update wait,
  // and a word waiting in the write-back buffer is forwarded from there.
  // A buffer that is written back in this cycle is read from its bank
  // instead, because its register is reloaded at the same edge.
  assign merge        = recent_valid & (head_word == recent_word);
  assign hazard       = !merge & ((stage1_valid & (head_word == stage1.position[10:1]))
                                | (stage2_valid & (head_word == stage2.position[10:1]))
                                | (stage3_valid & (head_word == stage3_word))
                                | (open_valid & (head_word == open_word)));
  assign forward      = !merge & !hazard & buffer_valid & !retire_buffered & (head_word == buffer_word);
  assign needs_read   = !merge & !hazard & !forward;
  assign read_blocked = needs_read & next_buffer_valid & (next_buffer_bank == head_bank);

  assign take     = head_valid & head_update & building & !hazard & !read_blocked;
  assign read_now = take & needs_read;

  assign flushed     = !stage1_valid & !stage2_valid & !stage3_valid & !open_dirty & !buffer_valid;
  assign take_window = head_valid & (head.kind == KIND_WINDOW) & building;
  assign take_well   = head_valid & (head.kind == KIND_WELL) & building & flushed & !done_valid;
  assign queue_pop   = take | take_window | take_well;

  // The read of a taken update is issued one cycle later from registers, so
  // no bank request or write-data select depends on the take decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read[bank] <= read_now & (head_bank == 2'(bank));
      end
    end
  end

  // retire the open word when another word takes its place, or when idle
  assign retire            = open_valid & open_dirty & (!stage3_valid | !stage3_merge);
  assign retire_direct     = retire & !bank_read[open_address[1:0]];
  assign retire_buffered   = retire & !retire_direct;
  assign buffer_write      = buffer_valid & !retire_direct;
  assign next_buffer_valid = retire_buffered | (buffer_valid & !buffer_write);
  assign next_buffer_bank  = retire_buffered ? open_address[1:0] : buffer_address[1:0];

  // apply
  logic         stage3_base;
  logic         stage3_insertion;
  logic         stage3_deletion;
  logic [3:0]   stage3_count;
  logic [6:0]   stage3_pulse;
  logic [7:0]   stage3_ipd;

  logic [60:0]  current_record;
  logic [13:0]  current_partials;
  logic [63:0]  current_other;

  logic [60:0]  open_record;
  logic [63:0]  open_other;

  logic [60:0]  new_record;
  logic         halve;
  logic [5:0]   new_total;

  // The record is loaded into the current registers a cycle ahead of the
  // update, so that a chain of updates to one word loops through the update
  // logic and one multiplexer only. Its base counts come with two partial
  // sums, which leave one short addition to the halving decision.
  fold_accumulator_update u_update (
    .record    (current_record),
    .partials  (current_partials),
    .base      (stage3_base),
    .insertion (stage3_insertion),
    .deletion  (stage3_deletion),
    .count     (stage3_count),
    .pulse     (stage3_pulse),
    .ipd       (stage3_ipd),
    .updated   (new_record),
    .halve     (halve),
    .new_total (new_total)
  );

  assign open_data = open_half ? {3'd0, open_record, open_other} : {open_other, 3'd0, open_record};

  // ==========================================================================
  // Fill writes: initial records and cut-subread calls
  // ==========================================================================

  logic         fill_valid;
  logic [127:0] fill_data;
  logic         fill_piece_end;
  logic         fill_allowed;
  logic         fill_write;
  logic         pair_valid;
  logic [63:0]  pair_record;
  logic [11:0]  record_count;
  logic         init_open;
  logic         init_closing;
  logic         init_cut_pending;
  logic [26:0]  init_tag_pending;
  logic [11:0]  init_length;
  logic [9:0]   init_base;

  logic [10:0]  stage_count;
  logic [1:0]   stage_slot;
  logic [7:0]   stage_subread;
  logic         stage_last_pending;

  logic [63:0]  call_record;

  assign call_record = {3'd0, 6'd0, init_call[16:9], 6'd0, init_call[8:2], 5'd0, 5'd0,
                        6'(init_call[1:0] == 2'd3), 6'(init_call[1:0] == 2'd2),
                        6'(init_call[1:0] == 2'd1), 6'(init_call[1:0] == 2'd0)};

  // The record words form a ring. Each well takes the words after the
  // previous well's, in the order written, and a word is free again once the
  // emitter has taken it, so a new template goes in while older wells are
  // still being folded or emitted. The emitter takes words in ring order,
  // so the free words always follow the tail.
  assign fill_allowed = !ring_used[10];

  // initial records
  logic init_take;
  logic stage_take;

  assign init_ready  = !fill_valid & !staging & !init_closing;
  assign init_take   = init_valid & init_ready;
  assign stage_ready = staging & !fill_valid & !stage_last_pending & !piece_valid;
  assign stage_take  = stage_valid & stage_ready;

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // A bank serves one request per cycle, in the order: update read, open
  // word write-back, buffered write-back, emitter read, fill write. The
  // update pipeline reads through one read-data multiplexer over all four
  // banks. Each emitter port reads only the two banks of its address parity
  // through a multiplexer of its own, so the two ports never meet on a bank.
  // Each bank has its own write-data multiplexer beside it.

  logic [3:0]  bank_retire;
  logic [3:0]  bank_buffer;
  logic [3:0]  bank_taken;
  logic [3:0]  bank_emit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_retire[bank] = retire_direct & (open_address[1:0] == 2'(bank));
      bank_buffer[bank] = buffer_write & (buffer_address[1:0] == 2'(bank));
    end
  end

  assign bank_taken = bank_read | bank_retire | bank_buffer;

  assign bank_emit[0] = emit_read_valid[0] & !emit_read_address[0][1] & !bank_taken[0];
  assign bank_emit[1] = emit_read_valid[1] & !emit_read_address[1][1] & !bank_taken[1];
  assign bank_emit[2] = emit_read_valid[0] & emit_read_address[0][1] & !bank_taken[2];
  assign bank_emit[3] = emit_read_valid[1] & emit_read_address[1][1] & !bank_taken[3];

  assign emit_read_grant[0] = bank_emit[0] | bank_emit[2];
  assign emit_read_grant[1] = bank_emit[1] | bank_emit[3];

  assign fill_write = fill_valid & fill_allowed & !retire_direct & !buffer_write
                    & !bank_read[ring_tail[1:0]] & !bank_emit[ring_tail[1:0]];

  // ==========================================================================
  // Write-data selects
  // ==========================================================================

  // A bank takes the open word whenever that word retires towards it, and
  // the buffered word whenever the buffer waits on it. A retire that is
  // buffered instead leaves its bank to a read, so these selects need no
  // knowledge of the read. They are registered from the next state of the
  // open word and the buffer.
  logic       next_retire;
  logic [1:0] next_open_bank;
  logic [3:0] select_open;
  logic [3:0] select_buffer;
  logic [9:0] stage3_address;

  assign stage3_address = walk_base + stage3_word;
  assign next_retire    = (stage3_valid | open_valid) & (stage3_valid | (open_dirty & !retire))
                        & (!stage2_valid | !stage2_merge);
  assign next_open_bank = stage3_valid ? stage3_address[1:0] : open_address[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_open   <= 4'd0;
      select_buffer <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        select_open[bank]   <= next_retire & (next_open_bank == 2'(bank));
        select_buffer[bank] <= next_buffer_valid & (next_buffer_bank == 2'(bank));
      end
    end
  end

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
    if (checked) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert ((select_open[bank] == (retire & (open_address[1:0] == 2'(bank))))
                & (select_buffer[bank] == (buffer_valid & (buffer_address[1:0] == 2'(bank)))))
          else $error("record bank %0d write-data select out of step", bank);
      end
    end
  end

  // ==========================================================================
  // Record SRAMs
  // ==========================================================================

  logic [127:0] bank_data [4];
  logic [1:0]   read_bank;
  logic [127:0] read_data;
  logic [1:0]   emit_upper;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    always_comb begin
      if (select_open[bank]) begin
        write_data = open_data;
      end else if (select_buffer[bank]) begin
        write_data = buffer_data;
      end else begin
        write_data = fill_data;
      end
    end

    always_comb begin
      enable  = 1'b1;
      write   = 1'b0;
      address = emit_read_address[bank % 2][9:2];
      if (bank_read[bank]) begin
        address = stage1_address[9:2];
      end else if (select_open[bank]) begin
        write   = 1'b1;
        address = open_address[9:2];
      end else if (bank_buffer[bank]) begin
        write   = 1'b1;
        address = buffer_address[9:2];
      end else if (bank_emit[bank]) begin
        address = emit_read_address[bank % 2][9:2];
      end else if (fill_write & (ring_tail[1:0] == 2'(bank))) begin
        write   = 1'b1;
        address = ring_tail[9:2];
      end else begin
        enable = 1'b0;
      end
    end

    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );

    // no bank serves two requests in one cycle
    always_ff @(posedge clk) begin
      if (checked) begin
        assert ({1'b0, bank_read[bank]} + {1'b0, bank_retire[bank]} + {1'b0, bank_buffer[bank]}
                + {1'b0, bank_emit[bank]}
                + {1'b0, fill_write & (ring_tail[1:0] == 2'(bank))} <= 3'd1)
          else $error("record bank %0d got two requests in one cycle", bank);
      end
    end
  end

  assign read_data = bank_data[read_bank];

  // emitter read data, from the bank of each port's last grant
  always_ff @(posedge clk) begin
    if (emit_read_grant[0]) begin
      emit_upper[0] <= emit_read_address[0][1];
    end
    if (emit_read_grant[1]) begin
      emit_upper[1] <= emit_read_address[1][1];
    end
  end

  assign emit_read_data[0] = emit_upper[0] ? bank_data[2][124:0] : bank_data[0][124:0];
  assign emit_read_data[1] = emit_upper[1] ? bank_data[3][124:0] : bank_data[1][124:0];

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic take_clock;
  logic read_clock;
  logic fetch_clock;
  logic apply_clock;
  logic buffer_clock;

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (apply_clock)
  );

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (retire_buffered),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  // take
  always_ff @(posedge take_clock) begin
    stage1         <= '{head.kind, head.position, head.base, head.pulse, head.ipd};
    stage1_merge   <= merge;
    stage1_same    <= head.position[0] == recent_half;
    stage1_forward <= forward;
    stage1_address <= head_address;
  end

  // read
  always_ff @(posedge read_clock) begin
    stage2         <= stage1;
    stage2_merge   <= stage1_merge;
    stage2_same    <= stage1_same;
    stage2_forward <= stage1_forward;
  end

  // fetch
  logic [127:0] fetched_word;

  assign fetched_word = stage2_forward ? buffer_data : read_data;

  function automatic logic [13:0] partial_totals(input logic [63:0] record);
    partial_totals = {7'(record[17:12]) + 7'(record[23:18]), 7'(record[5:0]) + 7'(record[11:6])};
  endfunction

  // The update ahead of a merged one is either being applied in this cycle
  // or already sits in the open word.
  logic chain;
  logic chain_same;
  logic chain_other;
  logic open_same;
  logic open_other_half;

  assign chain           = stage2_merge & stage3_valid;
  assign chain_same      = chain & stage2_same;
  assign chain_other     = chain & !stage2_same;
  assign open_same       = stage2_merge & !stage3_valid & stage2_same;
  assign open_other_half = stage2_merge & !stage3_valid & !stage2_same;

  always_ff @(posedge fetch_clock) begin
    stage3_word      <= stage2.position[10:1];
    stage3_half      <= stage2.position[0];
    stage3_merge     <= stage2_merge;
    stage3_base      <= stage2.kind == KIND_BASE;
    stage3_insertion <= stage2.kind == KIND_INSERTION;
    stage3_deletion  <= (stage2.kind != KIND_BASE) & (stage2.kind != KIND_INSERTION);
    stage3_pulse     <= stage2.pulse;
    stage3_ipd       <= stage2.ipd;
    for (int index = 0; index < 4; index++) begin
      stage3_count[index] <= (stage2.kind == KIND_BASE) & (stage2.base == 2'(index));
    end

    if (chain_same) begin
      current_record   <= new_record;
      current_partials <= {7'd0, 1'b0, new_total};
    end else if (chain_other) begin
      current_record   <= current_other[60:0];
      current_partials <= partial_totals(current_other);
      current_other    <= {3'd0, new_record};
    end else if (open_same) begin
      current_record   <= open_record;
      current_partials <= partial_totals({3'd0, open_record});
      current_other    <= open_other;
    end else if (open_other_half) begin
      current_record   <= open_other[60:0];
      current_partials <= partial_totals(open_other);
      current_other    <= {3'd0, open_record};
    end else if (stage2.position[0]) begin
      current_record   <= fetched_word[124:64];
      current_partials <= partial_totals(fetched_word[127:64]);
      current_other    <= fetched_word[63:0];
    end else begin
      current_record   <= fetched_word[60:0];
      current_partials <= partial_totals(fetched_word[63:0]);
      current_other    <= fetched_word[127:64];
    end
  end

  // apply
  always_ff @(posedge apply_clock) begin
    open_word        <= stage3_word;
    open_address     <= stage3_address;
    open_half        <= stage3_half;
    open_record      <= new_record;
    open_other       <= current_other;
  end

  always_ff @(posedge buffer_clock) begin
    buffer_word    <= open_word;
    buffer_address <= open_address;
    buffer_data    <= open_data;
  end

  always_ff @(posedge clk) begin
    if (stage1_read) begin
      read_bank <= stage1_address[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_read  <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      open_valid   <= 1'b0;
      open_dirty   <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage1_read  <= read_now;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      if (stage3_valid) begin
        open_valid <= 1'b1;
        open_dirty <= 1'b1;
      end else if (retire) begin
        open_dirty <= 1'b0;
      end
      if (take_well) begin
        open_valid <= 1'b0;
      end
      buffer_valid <= next_buffer_valid;
    end
  end

  // ==========================================================================
  // Wells, fills and pieces
  // ==========================================================================

  logic piece_push;
  logic drop_free;
  logic [10:0] done_words;
  logic done_load_folded;
  logic done_load_cut;
  logic [16:0] distance_wide;

  assign piece_push       = fill_write & fill_piece_end;

  // A dropped well's words are freed when the emitter passes over it, after
  // every older well has been read, so the ring stays in order.
  assign drop_free        = done_valid & done_ready & done_drop;
  assign done_load_folded = take_well;
  assign done_load_cut    = init_closing & !fill_valid & init_cut_pending & !done_valid & !building;
  assign distance_wide    = {1'b0, distance_sum} + {7'd0, head.distance};

  // finished well data, kept off the reset net
  always_ff @(posedge clk) begin
    if (done_load_folded | done_load_cut) begin
      done_cut      <= done_load_cut;
      done_tag      <= done_load_cut ? init_tag_pending : well_tag;
      done_length   <= done_load_cut ? init_length : well_length;
      done_base     <= done_load_cut ? init_base : walk_base;
      done_passes   <= head.passes;
      done_distance <= distance_sum;
      done_drop     <= done_load_folded & head.drop;
      done_words    <= 11'((well_length + 12'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (init_take & !init_end) begin
      pair_record <= call_record;
    end
    if (init_take) begin
      if (!init_end & pair_valid) begin
        fill_data <= {call_record, pair_record};
      end else if (init_end & pair_valid) begin
        fill_data <= {64'd0, pair_record};
      end
      if (!init_open) begin
        init_base <= ring_tail;
      end
      if (init_end) begin
        init_cut_pending <= init_cut;
        init_tag_pending <= init_tag;
        init_length      <= record_count;
      end
    end
    if (stage_take) begin
      if (stage_slot == 2'd0) begin
        fill_data <= {57'd0, 3'd1, 51'd0, stage_call};
      end else begin
        for (int slot = 1; slot < 4; slot++) begin
          if (2'(slot) == stage_slot) begin
            fill_data[17*slot +: 17] <= stage_call;
          end
        end
        fill_data[70:68] <= 3'(stage_slot) + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building           <= 1'b0;
      staging            <= 1'b0;
      fill_valid         <= 1'b0;
      fill_piece_end     <= 1'b0;
      pair_valid         <= 1'b0;
      record_count       <= 12'd0;
      init_open          <= 1'b0;
      init_closing       <= 1'b0;
      ring_tail          <= 10'd0;
      ring_used          <= 11'd0;
      done_valid         <= 1'b0;
      piece_valid        <= 1'b0;
      outstanding        <= 2'd0;
      distance_sum       <= 16'd0;
      stage_last_pending <= 1'b0;
    end else begin
      // initial records
      if (init_take) begin
        init_open <= !init_end;
        if (init_end) begin
          init_closing <= 1'b1;
          fill_valid   <= pair_valid;
          pair_valid   <= 1'b0;
          record_count <= 12'd0;
        end else begin
          record_count <= record_count + 12'd1;
          pair_valid   <= !pair_valid;
          fill_valid   <= pair_valid;
        end
      end
      if (fill_write) begin
        fill_valid     <= 1'b0;
        fill_piece_end <= 1'b0;
        ring_tail      <= ring_tail + 10'd1;
      end
      ring_used <= ring_used + {10'd0, fill_write} - {10'd0, emit_read_done[0]} - {10'd0, emit_read_done[1]}
                 - (drop_free ? done_words : 11'd0);

      // template complete
      if (init_closing & !fill_valid & !init_cut_pending & !building) begin
        init_closing <= 1'b0;
        building     <= 1'b1;
        well_tag     <= init_tag_pending;
        well_length  <= init_length;
        walk_base    <= init_base;
        distance_sum <= 16'd0;
      end
      if (done_load_cut) begin
        init_closing  <= 1'b0;
        staging       <= 1'b1;
        stage_count   <= 11'd0;
        stage_slot    <= 2'd0;
        stage_subread <= 8'd0;
      end

      // window and well items
      if (take_window) begin
        distance_sum    <= distance_wide[16] ? 16'hffff : distance_wide[15:0];
      end
      if (take_well) begin
        building <= 1'b0;
      end

      // finished wells
      if (done_load_folded | done_load_cut) begin
        done_valid <= 1'b1;
      end else if (done_valid & done_ready) begin
        done_valid <= 1'b0;
      end
      outstanding <= outstanding + {1'b0, done_valid & done_ready & !done_drop} - {1'b0, emit_finished};

      // staged calls
      if (stage_take) begin
        stage_slot  <= stage_slot + 2'd1;
        stage_count <= stage_count + 11'd1;
        if ((stage_slot == 2'd3) | stage_subread_end | (stage_count == 11'd1023)) begin
          fill_valid     <= 1'b1;
          fill_piece_end <= stage_subread_end | (stage_count == 11'd1023);
          stage_slot     <= 2'd0;
        end
        if (stage_subread_end | (stage_count == 11'd1023)) begin
          piece_calls   <= stage_count + 11'd1;
          piece_subread <= stage_subread;
          piece_last    <= stage_well_end;
          stage_count   <= 11'd0;
        end
        if (stage_subread_end & (stage_subread != 8'hff)) begin
          stage_subread <= stage_subread + 8'd1;
        end
        stage_last_pending <= stage_well_end;
      end
      if (piece_push) begin
        piece_valid <= 1'b1;
        if (stage_last_pending) begin
          staging            <= 1'b0;
          stage_last_pending <= 1'b0;
        end
      end else if (piece_valid & piece_ready) begin
        piece_valid <= 1'b0;
      end
    end
  end

  assign busy = head_valid | stage1_valid | stage2_valid | stage3_valid | open_dirty | buffer_valid | building
              | staging | init_closing | pair_valid | fill_valid | done_valid | piece_valid
              | (outstanding != 2'd0);

endmodule
