// ============================================================================
// fold_front_writer.sv: subread cutting and compacted pass buffer writes
// ============================================================================

module fold_front_writer #(
  parameter int DEPTH = 20
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [16:0] in_call,
  input  logic        in_hit,
  input  logic [3:0]  in_offset,

  input  logic [5:0]  length,
  input  logic [3:0]  limit,

  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [33:0] write_data,

  output logic        fix_valid,
  output logic [7:0]  fix_address,
  input  logic        fix_grant,
  input  logic        fix_return,
  input  logic [16:0] fix_data,

  output logic        event_valid,
  output logic        event_close,
  output logic [9:0]  event_last,
  output logic [11:0] event_length,
  output logic        event_flip,
  output logic        event_open,
  output logic        event_well_end,
  output logic        event_restart,

  output logic [9:0]  release_addr,
  output logic [9:0]  next_addr,
  output logic        popped,
  output logic [3:0]  closes_pending,
  output logic        idle
);

  localparam int IW = $clog2(DEPTH);

  logic        push_valid;
  logic        push_first;
  logic        push_last;
  logic [16:0] push_call;
  logic        push_hit;
  logic [3:0]  push_offset;
  logic [11:0] push_span;
  logic        push_span_empty;
  logic [6:0]  push_reach;
  logic        push_reach_beyond;
  logic        push_reach_at;

  typedef enum logic [1:0] {
    TEMPLATE = 2'd0,
    PASS     = 2'd1,
    CUT      = 2'd2
  } phase_t;

  localparam logic [1:0] KEPT_SAME = 2'd0;
  localparam logic [1:0] KEPT_ZERO = 2'd1;
  localparam logic [1:0] KEPT_ONE  = 2'd2;
  localparam logic [1:0] KEPT_STEP = 2'd3;

  // --------------------------------------------------------------------------
  // Delay queue
  // --------------------------------------------------------------------------

  // A call leaves the queue once limit + 1 later calls have been matched, so
  // every hit before it is decided. Adapter calls that have already left are
  // removed from the pass buffer by moving the write pointer back.
  logic [16:0]   entry_call [DEPTH];
  logic          entry_first [DEPTH];
  logic          entry_last [DEPTH];
  logic          entry_discard [DEPTH];
  logic          entry_hit [DEPTH];
  logic          discard_in [DEPTH];
  logic          hit_in [DEPTH];
  logic [IW-1:0] pop_next;
  logic [16:0]   head_call;
  logic          head_first;
  logic          head_last;
  logic          head_marked;
  logic          head_discard;
  logic          head_hit;
  logic [IW-1:0] push_ptr;
  logic [IW-1:0] pop_ptr;
  logic [IW:0]   count;
  logic          flushing;
  logic          pause;
  logic          pop;

  function automatic logic [IW-1:0] back(input logic [IW-1:0] index, input logic [6:0] steps);
    logic [IW+1:0] wrapped;
    wrapped = (IW + 2)'(index) - (IW + 2)'(steps);
    if (wrapped[IW+1]) begin
      wrapped = wrapped + (IW + 2)'(DEPTH);
    end
    return IW'(wrapped);
  endfunction

  // The pop decision is registered from the next state. A word repair
  // stops the queue one cycle late, which is safe because the call that
  // leaves in that cycle still lies inside the adapter being removed.
  logic [IW:0] count_next;
  logic        flushing_next;

  assign pop_next      = !pop ? pop_ptr : ((pop_ptr == IW'(DEPTH - 1)) ? '0 : pop_ptr + 1'b1);
  assign count_next    = count + (IW + 1)'(push_valid) - (IW + 1)'(pop);
  assign flushing_next = (push_valid && push_last) || (flushing && !(pop && head_last));

  // --------------------------------------------------------------------------
  // Hit bookkeeping
  // --------------------------------------------------------------------------

  logic [11:0] matched;
  logic [11:0] matched_now;
  logic [12:0] span;
  logic        span_empty;
  logic [6:0]  reach;
  logic        mark_now;
  logic        mark_head;
  logic        rewind;
  logic        classify_clock;
  logic        closed_valid;
  logic        closed;
  logic [9:0]  closed_last;
  logic [11:0] closed_length;
  logic        closed_by_end;
  logic        closed_well_end;
  logic        closed_clock;
  logic        closed_capped;
  logic [11:0] closed_count;
  logic [1:0]  closed_periods;
  logic        closed_odd;
  logic        fix_start;
  logic        rewind_apply;
  logic        rewind_pass;
  logic [11:0] rewind_length;
  logic [9:0]  rewind_kept;
  logic [9:0]  rewind_other;
  logic [6:0]  rewind_spill;
  logic [11:0] span_length;

  // positions of the current subread up to the call being pushed, saturating
  // ahead holds matched + 1 - length, so a hit's span needs one subtraction
  logic [12:0] ahead;
  logic        saturated;

  assign saturated   = matched == 12'hfff;
  assign matched_now = in_first ? 12'd1 : (saturated ? matched : matched + 1'b1);
  assign span        = (in_first ? 13'd1 - 13'(length) : ahead) - 13'(in_offset);
  assign span_empty  = span[12] | (span == '0);

  // distance back from the newest call to the first adapter call
  assign reach = span_empty ? (in_first ? 7'd0 : 7'(matched)) : 7'(in_offset) + 7'(length) - 7'd1;

  // The span of a hit is registered with the call, off the queue's paths.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_first      <= in_first;
    push_last       <= in_last;
    push_call       <= in_call;
    push_hit        <= in_hit & in_valid;
    push_offset     <= in_offset;
    push_span       <= span[11:0];
    push_span_empty <= span_empty;
    push_reach      <= reach;
  end

  // The reach is compared with the queue count a cycle early, against the
  // count that the queue will hold when the hit is pushed.
  always_ff @(posedge clk) begin
    push_reach_beyond <= reach > 7'(count_next);
    push_reach_at     <= reach == 7'(count_next);
  end

  assign mark_now  = push_valid & push_hit & !push_reach_beyond & !(pop & push_reach_at);
  assign mark_head = push_valid & push_hit & pop & push_reach_at;
  assign rewind    = push_valid & push_hit & push_reach_beyond;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      matched <= '0;
      ahead   <= '0;
    end else if (in_valid) begin
      matched <= in_hit ? 12'(in_offset) : matched_now;
      if (in_hit) begin
        ahead <= 13'(in_offset) + 13'd1 - 13'(length);
      end else if (in_first) begin
        ahead <= 13'd2 - 13'(length);
      end else if (!saturated) begin
        ahead <= ahead + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && push_ptr == IW'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [18:0] value;

    always_ff @(posedge entry_clock) begin
      value <= {push_first, push_last, push_call};
    end

    assign entry_call[i]  = value[16:0];
    assign entry_first[i] = value[18];
    assign entry_last[i]  = value[17];
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && IW'(i) == push_ptr) begin
        discard_in[i] = push_hit && push_reach == '0;
        hit_in[i]     = push_hit && push_offset == '0;
      end else begin
        discard_in[i] = entry_discard[i] | (mark_now && IW'(i) == back(push_ptr, push_reach));
        hit_in[i]     = entry_hit[i] | (push_hit && IW'(i) == back(push_ptr, 7'(push_offset)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_discard[i] <= discard_in[i];
      entry_hit[i]     <= hit_in[i];
    end
  end

  // The entry that leaves next is held in its own register, so the queue's
  // read multiplexer stays off the writer's paths.
  always_ff @(posedge clk) begin
    if (push_valid && push_ptr == pop_next) begin
      head_call  <= push_call;
      head_first <= push_first;
      head_last  <= push_last;
    end else begin
      head_call  <= entry_call[pop_next];
      head_first <= entry_first[pop_next];
      head_last  <= entry_last[pop_next];
    end
    head_marked <= discard_in[pop_next];
    head_hit    <= hit_in[pop_next];
  end


  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_ptr <= '0;
      pop_ptr  <= '0;
      count    <= '0;
      flushing <= 1'b0;
      pop      <= 1'b0;
    end else begin
      if (push_valid) begin
        push_ptr <= (push_ptr == IW'(DEPTH - 1)) ? '0 : push_ptr + 1'b1;
      end
      pop_ptr <= pop_next;
      count    <= count_next;
      flushing <= flushing_next;
      pop      <= (count_next != '0) & ~((pause & ~fix_return) | fix_start)
                & (flushing_next | ((IW + 1)'(count_next) + (IW + 1)'(in_valid) > (IW + 1)'(limit) + 1'b1));
    end
  end

  // --------------------------------------------------------------------------
  // Subread state
  // --------------------------------------------------------------------------

  phase_t      phase;
  logic        first_pass;
  logic        truncating;
  logic        restart;
  logic        restart_apply;
  logic [11:0] template_kept;
  logic [11:0] template_calls;
  logic        discarding;
  logic [11:0] kept_positions;
  logic [11:0] cap;
  logic [9:0]  start_addr;
  logic [9:0]  write_addr;
  logic [16:0] pack_even;
  logic        fix_wait;
  logic [9:0]  released;


  phase_t      phase_next;
  logic        discarding_next;
  logic [11:0] kept_next;
  logic [11:0] cap_next;
  logic [1:0]  kept_change;
  logic [11:0] kept_step;
  logic        cap_reached;
  logic        cap_reached_next;
  logic [9:0]  start_next;
  logic [9:0]  addr_next;
  logic [16:0] pack_next;
  logic        write_next;
  logic [7:0]  write_word_next;
  logic [33:0] write_data_next;
  logic        close;
  logic [11:0] close_length;
  logic        close_by_end;
  logic        close_marked;
  logic        advanced;
  logic [9:0]  last_addr;
  phase_t      phase_now;
  logic        well_end;
  logic [9:0]  rewind_addr;

  assign head_discard = head_marked | mark_head;

  always_comb begin
    phase_next      = phase;
    discarding_next = discarding;
    kept_next       = kept_positions;
    kept_change     = KEPT_SAME;
    cap_next        = cap;
    start_next      = start_addr;
    addr_next       = write_addr;
    pack_next       = pack_even;
    write_next      = 1'b0;
    write_word_next = write_addr[8:1];
    write_data_next = {17'd0, pack_even};
    close           = 1'b0;
    close_length    = kept_positions;
    close_by_end    = 1'b0;
    close_marked    = 1'b0;
    phase_now       = (pop && !rewind && head_first) ? TEMPLATE : phase;
    well_end        = 1'b0;
    fix_start       = 1'b0;
    advanced        = 1'b0;
    rewind_addr     = write_addr;

    // Rewind over adapter calls already written. The discard starts at once
    // and the write pointer moves back in the next cycle, when the call
    // that leaves the queue is still an adapter call.
    if (rewind) begin
      discarding_next = 1'b1;
    end

    if (rewind_apply) begin
      rewind_addr     = rewind_pass ? start_addr + rewind_kept : rewind_other;
      close           = rewind_length != '0;
      close_length    = rewind_length;
      discarding_next = 1'b1;
      addr_next       = rewind_addr;
      if (rewind_addr[0] && rewind_addr == write_addr) begin
        write_next      = 1'b1;
        write_word_next = rewind_addr[8:1];
      end
      fix_start = rewind_addr[0] && (write_addr - rewind_addr) >= 10'd2;
    end

    if (pop && !rewind) begin
      if (head_first) begin
        phase_next      = TEMPLATE;
        discarding_next = 1'b0;
        kept_next       = '0;
        kept_change     = KEPT_ZERO;
        start_next      = write_addr;
      end

      // Adapter calls and the rest of a capped pass
      if (head_discard && !discarding_next) begin
        close           = kept_next != '0;
        close_marked    = kept_next != '0;
        close_length    = kept_next;
        discarding_next = 1'b1;
        if (write_addr[0]) begin
          write_next = 1'b1;
        end
      end

      if (discarding_next) begin
        if (head_hit) begin
          discarding_next = 1'b0;
          kept_next       = '0;
          kept_change     = KEPT_ZERO;
          start_next      = addr_next;
        end
      end else begin
        if (!(phase_now == PASS && (head_first ? cap == '0 : cap_reached))
            && !(phase_now == TEMPLATE && truncating && !head_first && cap_reached)) begin
          advanced  = 1'b1;
          addr_next = write_addr + 1'b1;
          if (write_addr[0]) begin
            write_next      = 1'b1;
            write_data_next = {head_call, pack_even};
          end else begin
            pack_next = head_call;
          end
        end
        kept_next   = (kept_next == 12'hfff) ? kept_next : kept_next + 1'b1;
        kept_change = (kept_change == KEPT_ZERO) ? KEPT_ONE : KEPT_STEP;
      end

      if (head_last) begin
        well_end = 1'b1;
        if (!discarding_next && kept_next != '0) begin
          close        = 1'b1;
          close_length = kept_next;
          close_by_end = 1'b1;
          if (addr_next[0] && !write_addr[0]) begin
            write_next      = 1'b1;
            write_data_next = {17'd0, head_call};
          end else if (addr_next[0]) begin
            write_next = 1'b1;
          end
        end
      end
    end

    // last call written, without the write pointer's own carry chain
    if (rewind_apply) begin
      last_addr = rewind_addr - 1'b1;
    end else if (advanced) begin
      last_addr = write_addr;
    end else begin
      last_addr = write_addr - 1'b1;
    end

    // The first subread with calls is the template. Its close sets the
    // phase and the cap one cycle later, before any call of a pass can
    // reach the cap.
    if (closed_valid && closed && phase == TEMPLATE && !(pop && head_first)) begin
      if (closed_length > 12'd2048 && !truncating) begin
        phase_next = CUT;
      end else begin
        phase_next = PASS;
        cap_next   = template_kept + (template_kept >> 1);
      end
    end

    // A short pass 1 closed by an adapter makes the next subread the
    // template, of which at most 2,048 calls are written. This takes effect
    // a cycle after the close is classified, off the cap's own path, while
    // the first calls of the next subread are still below any cap.
    if (restart_apply && !(pop && head_first)) begin
      phase_next = TEMPLATE;
      cap_next   = 12'd2048;
    end
  end

  // a template after a restart is cut to 2,048 calls, not made a cut well
  assign template_kept = (truncating && closed_length[11]) ? 12'd2048 : closed_length;

  assign restart = closed_valid && closed && phase == PASS && first_pass && !closed_by_end
                && ({closed_length, 1'b0} + {1'b0, closed_length} + 14'd3 <= {1'b0, template_calls, 1'b0});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase          <= TEMPLATE;
      first_pass     <= 1'b0;
      truncating     <= 1'b0;
      discarding     <= 1'b0;
      kept_positions <= '0;
      start_addr     <= '0;
      write_addr     <= '0;
      write_valid    <= 1'b0;
    end else begin
      phase          <= phase_next;
      discarding     <= discarding_next;
      if (pop && !rewind && head_first) begin
        first_pass <= 1'b0;
        truncating <= 1'b0;
      end else if (closed_valid && closed && phase == TEMPLATE) begin
        first_pass <= 1'b1;
        truncating <= 1'b0;
      end else if (restart_apply) begin
        truncating <= 1'b1;
      end else if (closed_valid && closed && phase == PASS) begin
        first_pass <= 1'b0;
      end
      kept_positions <= kept_next;
      start_addr     <= start_next;
      write_addr     <= addr_next;
      write_valid    <= write_next;
    end
  end

  logic write_clock;
  logic event_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  clock_gate u_classify_gate (
    .clk         (clk),
    .enable      (closed_valid),
    .test_enable (scan_en),
    .gated_clk   (classify_clock)
  );

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (close | well_end),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= write_word_next;
    write_data    <= write_data_next;
  end

  // Whether the kept count has reached the cap is registered, formed for
  // each way the count can change, so that the pass cap needs no compare.
  assign kept_step = (kept_positions == 12'hfff) ? kept_positions : kept_positions + 1'b1;

  always_comb begin
    case (kept_change)
      KEPT_ZERO: cap_reached_next = cap_next == '0;
      KEPT_ONE:  cap_reached_next = cap_next <= 12'd1;
      KEPT_STEP: cap_reached_next = kept_step >= cap_next;
      default:   cap_reached_next = kept_positions >= cap_next;
    endcase
  end

  always_ff @(posedge clk) begin
    cap         <= cap_next;
    cap_reached <= reset_n ? cap_reached_next : (cap_next == '0);
    if (fix_return && fix_wait) begin
      pack_even <= fix_data;
    end else begin
      pack_even <= pack_next;
    end
  end


  assign span_length = push_span_empty ? 12'd0 : push_span;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rewind_apply  <= 1'b0;
      restart_apply <= 1'b0;
    end else begin
      rewind_apply  <= rewind;
      restart_apply <= restart;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind) begin
      rewind_pass   <= (phase == PASS) | truncating;
      rewind_length <= span_length;
      rewind_kept   <= (span_length > cap) ? cap[9:0] : span_length[9:0];
      rewind_other  <= write_addr - 10'(push_reach - 7'(count));
      rewind_spill  <= push_reach - 7'(count);
    end
  end

  // --------------------------------------------------------------------------
  // Strand order of capped passes
  // --------------------------------------------------------------------------

  // A capped pass of n calls advances the pass number by the nearest whole
  // number of periods (template plus adapter) in n + L, at least 2. Only
  // its parity is kept: the calls of each subread are counted modulo the
  // period as they leave the queue, and the rounding offset
  // L + floor(period / 2) is added at the close as a carry against a
  // threshold, because the period is known only after the first call of
  // pass 1 may have been counted.
  logic [11:0] period;
  logic        derive;
  logic [11:0] round_limit;
  logic        round_extra;
  logic [11:0] period_count;
  logic [1:0]  periods;
  logic        periods_odd;
  logic [11:0] period_count_next;
  logic [1:0]  periods_next;
  logic        periods_odd_next;
  logic        period_start;
  logic        period_step;
  logic        step_wraps;
  logic [11:0] step_count;
  logic [12:0] spill_difference;
  logic        spill_borrow;
  logic [11:0] spill_count;
  logic [11:0] period_half;

  assign period_start = (kept_change == KEPT_ZERO) | (kept_change == KEPT_ONE);
  assign period_step  = (kept_change == KEPT_ONE) | (kept_change == KEPT_STEP);
  assign step_count   = period_start ? 12'd0 : period_count;
  assign step_wraps   = period_start ? (period == 12'd1) : (period_count + 1'b1 == period);

  always_comb begin
    period_count_next = step_count;
    periods_next      = period_start ? 2'd0 : periods;
    periods_odd_next  = period_start ? 1'b0 : periods_odd;
    if (period_step) begin
      if (step_wraps) begin
        period_count_next = '0;
        periods_next      = (periods_next == 2'd3) ? 2'd3 : periods_next + 1'b1;
        periods_odd_next  = !periods_odd_next;
      end else begin
        period_count_next = step_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    period_count <= period_count_next;
    periods      <= periods_next;
    periods_odd  <= periods_odd_next;
  end

  // The adapter calls that left the queue before a rewind were counted, and
  // are fewer than one period, so taking them back borrows at most once.
  assign spill_difference = {1'b0, period_count} - 13'(rewind_spill);
  assign spill_borrow     = spill_difference[12];
  assign spill_count      = spill_borrow ? spill_difference[11:0] + period : spill_difference[11:0];

  assign period_half = period >> 1;

  always_ff @(posedge clk) begin
    if (pop && !rewind && head_first) begin
      period <= 12'hfff;
    end else if (closed_valid && closed && phase == TEMPLATE && !(pop && head_first)) begin
      template_calls <= template_kept;
      period         <= template_kept + 12'(length);
    end
    if (!reset_n) begin
      derive <= 1'b0;
    end else begin
      derive <= closed_valid && closed && phase == TEMPLATE && !(pop && head_first);
    end
    if (derive) begin
      round_extra <= period_half >= template_calls;
      round_limit <= (period_half >= template_calls) ? period + template_calls - period_half
                                                      : template_calls - period_half;
    end
  end

  // The assertions are checked from the end of the first reset on, since
  // the state that they compare is undefined before it (gate-level runs
  // start with every register unknown).
  logic reset_seen = 1'b0;
  logic checked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checked = reset_seen & reset_n;

  always_ff @(posedge clk) begin
    if (checked & rewind & (phase == PASS) & !push_span_empty & (kept_positions != 12'hfff)) begin
      assert (7'(kept_positions - span_length) == push_reach - 7'(count))
        else $error("adapter calls counted before a rewind out of step");
    end
  end

  // --------------------------------------------------------------------------
  // Word repair after a rewind
  // --------------------------------------------------------------------------

  // A rewind to an odd address leaves the even half of that word in the
  // SRAM only, because later adapter calls have overwritten the pack
  // register. The queue stops until the word is read back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fix_valid <= 1'b0;
      fix_wait  <= 1'b0;
    end else begin
      if (fix_start) begin
        fix_valid <= 1'b1;
        fix_wait  <= 1'b1;
      end else begin
        if (fix_grant) begin
          fix_valid <= 1'b0;
        end
        if (fix_return) begin
          fix_wait <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fix_start) begin
      fix_address <= rewind_addr[8:1];
    end
  end

  assign pause = fix_wait;

  // --------------------------------------------------------------------------
  // Release and events
  // --------------------------------------------------------------------------

  logic [9:0] release_target;
  logic [9:0] release_step;
  logic [9:0] release_gain;
  logic [9:0] release_base;

  assign release_step   = (length == '0) ? 10'd1 : 10'(length);
  // The release pointer follows the registered write pointer and events one
  // cycle late, which keeps it behind the event that closes a subread.
  assign release_base   = write_addr - release_step;
  assign release_target = (event_valid && event_close) ? event_last + 1'b1 : (release_base & 10'h3fe);

  assign release_gain = release_target - released;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released <= '0;
    end else if (release_gain != '0 && !release_gain[9]) begin
      released <= release_target;
    end
  end

  // A close is registered first and classified (capped, open) one cycle
  // later, off the writer's own paths.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closed_valid <= 1'b0;
      event_valid  <= 1'b0;
    end else begin
      closed_valid <= close | well_end;
      event_valid  <= closed_valid;
    end
  end

  assign closed_clock  = event_clock;
  assign closed_capped = phase == PASS && closed_length > cap;

  always_ff @(posedge closed_clock) begin
    closed          <= close;
    closed_last     <= last_addr;
    closed_length   <= close_length;
    closed_by_end   <= close_by_end;
    closed_well_end <= well_end;
    // The count of a subread closed by the end of read leaves out its last
    // call, to keep the pop decision off this path. No pass follows it, so
    // its strand turn is never used.
    if (rewind_apply) begin
      closed_count   <= spill_count;
      closed_periods <= periods - 2'(spill_borrow);
      closed_odd     <= periods_odd ^ spill_borrow;
    end else begin
      closed_count   <= period_count;
      closed_periods <= periods;
      closed_odd     <= periods_odd;
    end
  end

  // whole periods in n + L + floor(period / 2)
  logic       round_carry;
  logic [2:0] round_periods;
  logic       closed_flip;

  assign round_carry   = closed_count >= round_limit;
  assign round_periods = 3'(closed_periods) + 3'(round_extra) + 3'(round_carry);
  assign closed_flip   = !closed_capped | ((closed_odd ^ round_extra ^ round_carry) & (round_periods >= 3'd2));

  always_ff @(posedge classify_clock) begin
    event_close    <= closed;
    event_last     <= closed_last;
    event_length   <= (phase == TEMPLATE) ? template_kept : closed_length;
    event_flip     <= closed_flip;
    event_open     <= closed_by_end && !closed_capped;
    event_well_end <= closed_well_end;
    event_restart  <= restart;
  end

  // Events on their way to the front control, counted from the writer's
  // input. A hit counts from the cycle it arrives until the event that it
  // closes leaves, and is taken back at the push if its span is empty. An
  // end of read counts from its close.
  logic report_close;
  logic other_event;

  assign report_close = close_marked | (rewind_apply & close);
  assign other_event  = (close | well_end) & !report_close;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closes_pending <= '0;
    end else begin
      closes_pending <= closes_pending + 4'(in_valid & in_hit) - 4'(push_valid & push_hit & push_span_empty)
                      + 4'(other_event) - 4'(event_valid);
    end
  end

  assign release_addr = released;
  assign next_addr    = write_addr;
  assign popped       = pop;
  assign idle         = ~push_valid & (count == '0) & ~flushing;

endmodule
