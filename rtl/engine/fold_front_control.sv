// ============================================================================
// fold_front_control.sv: subread and pass control of the fold engine
// ============================================================================

module fold_front_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // subread events and release pointer
  input  logic        event_valid,
  input  logic        event_close,
  input  logic [9:0]  event_last,
  input  logic [11:0] event_length,
  input  logic        event_flip,
  input  logic        event_open,
  input  logic        event_well_end,
  input  logic        event_restart,
  input  logic [9:0]  release_addr,
  input  logic [3:0]  closes_pending,
  output logic        event_room,

  // wells
  input  logic        well_valid,
  input  logic [26:0] well_tag,
  output logic        well_room,

  // pass buffer streams
  output logic        drain_start,
  output logic [9:0]  drain_start_addr,
  output logic [9:0]  drain_limit,
  output logic        drain_limit_final,
  input  logic        drain_offer,
  output logic        drain_ready,
  input  logic [16:0] drain_call,
  input  logic [9:0]  drain_addr,

  output logic        rows_start,
  output logic [9:0]  rows_start_addr,
  output logic [9:0]  rows_limit,
  output logic        rows_limit_final,
  input  logic        rows_offer,
  output logic        rows_ready,
  input  logic [1:0]  rows_base,
  input  logic [9:0]  rows_addr,

  output logic        walk_start,
  output logic [9:0]  walk_start_addr,
  input  logic        walk_valid,
  output logic        walk_ready,
  input  logic [16:0] walk_call,

  output logic [9:0]  free_addr,

  // template store
  output logic        store_valid,
  output logic        store_first,
  output logic        store_last,
  output logic [1:0]  store_base,
  output logic        store_half,
  output logic        stream_start,
  output logic        stream_strand,
  output logic        stream_half,
  output logic [11:0] stream_length,
  output logic        stream_stop,

  // band
  output logic        pass_valid,
  input  logic        pass_ready,
  output logic        pass_well_end,
  output logic        pass_strand,
  output logic [11:0] pass_template_length,
  input  logic        tpl_restart,
  output logic        row_valid,
  input  logic        row_ready,
  output logic [1:0]  row_base,
  output logic        row_last,
  output logic        row_open,
  output logic        row_drop,

  // walker
  input  logic        call_range_valid,
  output logic        call_range_ready,
  input  logic [11:0] call_range_top,
  input  logic [8:0]  call_range_count,
  output logic        call_valid,
  input  logic        call_ready,
  output logic [16:0] call_data,

  // accumulator
  output logic        init_valid,
  input  logic        init_ready,
  output logic        init_end,
  output logic [16:0] init_call,
  output logic        init_cut,
  output logic [26:0] init_tag,
  output logic        stage_valid,
  input  logic        stage_ready,
  output logic [16:0] stage_call,
  output logic        stage_subread_end,
  output logic        stage_well_end,

  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    TEMPLATE     = 3'd1,
    TEMPLATE_END = 3'd2,
    PASS_START   = 3'd3,
    PASS_ROWS    = 3'd4,
    RESTART      = 3'd5,
    CUT          = 3'd6,
    EMPTY        = 3'd7
  } state_t;

  localparam int EVENTS = 8;

  function automatic logic at_or_after(input logic [11:0] a, input logic [11:0] b);
    return (a - b) < 12'd2048;
  endfunction

  function automatic logic newer(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] gap;
    gap = a - b;
    return (gap != '0) & ~gap[9];
  endfunction

  // --------------------------------------------------------------------------
  // Event queue
  // --------------------------------------------------------------------------

  logic [26:0] event_entry [EVENTS];
  logic [2:0]  event_push_ptr;
  logic [2:0]  event_pop_ptr;
  logic [3:0]  event_count;
  logic        event_pop;
  logic        event_pop_two;
  logic [26:0] head;
  logic        head_valid;
  logic        second_valid;
  logic        head_close;
  logic [9:0]  head_last;
  logic [9:0]  head_after;
  logic [11:0] head_length;
  logic        head_flip;
  logic        head_open;
  logic        head_well_end;
  logic        head_restart;
  logic        second_close;
  logic [9:0]  released;
  logic [9:0]  released_early;

  // The head and the entry behind it are read into registers. They are
  // taken as valid only after a cycle without a push or a pop, which costs
  // one cycle per subread and keeps the queue's multiplexer off the paths.
  // The address after the head's last call and both valid flags are
  // registered with it.
  logic       head_fresh;
  logic       second_close_q;
  logic       head_closed;
  logic       head_next_valid;
  logic [9:0] subread_limit;

  always_ff @(posedge clk) begin
    head           <= event_entry[event_pop_ptr];
    head_after     <= event_entry[event_pop_ptr][24:15] + 1'b1;
    second_close_q <= event_entry[event_pop_ptr + 1'b1][25];
  end

  // calls leave only while the head register is current
  logic drain_valid;
  logic rows_valid;
  logic drain_pull;

  assign drain_valid = drain_offer & head_fresh;
  assign rows_valid  = rows_offer & head_fresh;
  assign drain_ready = drain_pull & head_fresh;
  assign head_close    = head[25];
  assign head_last     = head[24:15];
  assign head_length   = head[14:3];
  assign head_flip     = head[2];
  assign head_open     = head[1];
  assign head_well_end = head[0];
  assign head_restart  = head[26];
  assign second_close  = second_close_q;

  // The count holds every event of the calls that have reached the writer.
  // The eight calls issued since it was read bring at most five more: hits
  // come at least two calls apart (three for an adapter of two bases or
  // more), the last call can add one, and the end of read takes an event
  // of its own only behind an adapter of two bases or more.
  assign event_room = (5'(event_count) + 5'(closes_pending)) <= 5'(EVENTS - 5);

  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_valid && event_push_ptr == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [26:0] value;

    always_ff @(posedge entry_clock) begin
      value <= {event_restart, event_close, event_last, event_length, event_flip, event_open, event_well_end};
    end

    assign event_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_push_ptr <= '0;
      event_pop_ptr  <= '0;
      event_count    <= '0;
      released_early <= '0;
      released       <= '0;
      head_fresh     <= 1'b0;
      head_valid     <= 1'b0;
      second_valid   <= 1'b0;
      head_closed    <= 1'b0;
      subread_limit  <= '0;
    end else begin
      event_push_ptr <= event_push_ptr + 3'(event_valid);
      event_pop_ptr  <= event_pop_ptr + 3'(event_pop) + 3'(event_pop_two);
      event_count    <= event_count + 4'(event_valid) - 4'(event_pop) - 4'(event_pop_two);
      // late, so that a subread's end is in the head register before its last call is released
      released_early <= release_addr;
      released       <= released_early;
      head_fresh     <= ~(event_valid | event_pop | event_pop_two);
      head_valid     <= head_next_valid;
      second_valid   <= ~(event_valid | event_pop | event_pop_two) & (event_count > 4'd1);
      // the streams' limit is registered from the entry that becomes the head
      head_closed    <= head_next_valid & event_entry[event_pop_ptr][25];
      if (head_next_valid & event_entry[event_pop_ptr][25]) begin
        subread_limit <= event_entry[event_pop_ptr][24:15] + 1'b1;
      end else begin
        subread_limit <= released_early;
      end
    end
  end

  assign head_next_valid = ~(event_valid | event_pop | event_pop_two) & (event_count != '0);

  // The assertions are checked from the end of the first reset on, since
  // the counts are undefined before it (gate-level runs start with every
  // register unknown). Both hold by the bound on events in flight above.
  logic reset_seen = 1'b0;
  logic checked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checked = reset_seen & reset_n;

  always_ff @(posedge clk) begin
    if (checked) begin
      assert ((5'(event_count) + 5'(event_valid)) <= 5'(EVENTS) + 5'(event_pop) + 5'(event_pop_two))
        else $error("subread event queue overflow");
      assert (closes_pending <= 4'(EVENTS))
        else $error("subread events in flight beyond the queue's margin");
    end
  end

  // --------------------------------------------------------------------------
  // Wells
  // --------------------------------------------------------------------------

  logic [26:0] tag_entry [2];
  logic        tag_write;
  logic        tag_read;
  logic [1:0]  tag_count;
  logic        tag_take;

  assign well_room = tag_count != 2'd2;

  for (genvar i = 0; i < 2; i++) begin : g_tag
    logic tag_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (well_valid && tag_write == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    logic [26:0] value;

    always_ff @(posedge tag_clock) begin
      value <= well_tag;
    end

    assign tag_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_write <= 1'b0;
      tag_read  <= 1'b0;
      tag_count <= '0;
    end else begin
      tag_write <= tag_write ^ well_valid;
      tag_read  <= tag_read ^ tag_take;
      tag_count <= tag_count + 2'(well_valid) - 2'(tag_take);
    end
  end

  // --------------------------------------------------------------------------
  // Subread sequence
  // --------------------------------------------------------------------------

  state_t      state;
  state_t      state_next;
  logic [9:0]  next_start;
  logic [11:0] position;
  logic [11:0] length;
  logic        strand;
  logic        cut;
  logic        awaiting_restart;
  logic [11:0] row_number;
  logic [26:0] tag;

  logic        drain_take;
  logic        drain_end;
  logic        pass_offer;
  logic        well_owed;
  logic [1:0]  owed;
  logic        half;
  logic        init_offer;
  logic        init_end_offer;
  logic        init_cut_offer;
  logic        init_accept;
  logic        stage_offer;
  logic        stage_accept;
  logic        init_clock;
  logic        stage_clock;
  logic        rows_end;
  logic        rows_take;
  logic        pass_take;
  logic        pass_exists;
  logic        well_known_end;
  logic        well_goes_on;
  logic        restart_take;
  logic        fold_start;

  assign drain_end = head_closed & (drain_addr == head_last);
  assign rows_end  = head_closed & (rows_addr == head_last);

  // a cut subread's last call waits until it is known whether the well ends
  assign well_known_end = head_well_end | (second_valid & ~second_close);
  assign well_goes_on   = (second_valid & second_close) | newer(released, head_after);

  // The release pointer can run past a well end that is not yet in the head
  // register, so an open pass is offered only while the head is current.
  assign pass_exists = head_closed | (head_fresh & newer(released, next_start));

  assign restart_take = (state == PASS_ROWS) & rows_take & rows_end & head_restart;
  assign fold_start   = tag_take | restart_take;

  always_comb begin
    state_next    = state;
    tag_take      = 1'b0;
    event_pop     = 1'b0;
    event_pop_two = 1'b0;
    drain_start   = 1'b0;
    drain_pull   = 1'b0;
    rows_start    = 1'b0;
    init_offer     = 1'b0;
    init_end_offer = 1'b0;
    init_cut_offer = cut;
    stage_offer    = 1'b0;
    pass_offer    = 1'b0;
    well_owed     = 1'b0;
    stream_start  = 1'b0;
    store_valid   = 1'b0;
    drain_take    = 1'b0;

    case (state)
      IDLE: begin
        if (tag_count != '0 && owed != 2'd2) begin
          tag_take    = 1'b1;
          drain_start = 1'b1;
          state_next  = TEMPLATE;
        end
      end

      TEMPLATE: begin
        if (position == 12'd2048 && drain_valid) begin
          state_next = TEMPLATE_END;
        end else if (head_valid && (!head_close || position == head_length)) begin
          state_next = TEMPLATE_END;
        end else begin
          init_offer  = drain_valid;
          drain_pull = init_accept;
          drain_take  = drain_valid & init_accept;
          store_valid = drain_take;
        end
      end

      TEMPLATE_END: begin
        init_offer     = 1'b1;
        init_end_offer = 1'b1;
        if (init_accept) begin
          if (cut) begin
            state_next = CUT;
          end else begin
            event_pop  = 1'b1;
            well_owed  = head_well_end;
            state_next = head_well_end ? IDLE : PASS_START;
          end
        end
      end

      PASS_START: begin
        if (head_valid && !head_close) begin
          event_pop  = 1'b1;
          well_owed  = 1'b1;
          state_next = IDLE;
        end else if (pass_exists && !awaiting_restart && owed == '0) begin
          pass_offer = 1'b1;
          if (pass_ready) begin
            stream_start = 1'b1;
            rows_start   = 1'b1;
            state_next   = PASS_ROWS;
          end
        end
      end

      PASS_ROWS: begin
        if (rows_take && rows_end) begin
          event_pop = 1'b1;
          if (head_restart) begin
            well_owed  = 1'b1;
            state_next = head_well_end ? EMPTY : RESTART;
          end else begin
            well_owed  = head_well_end;
            state_next = head_well_end ? IDLE : PASS_START;
          end
        end
      end

      // The fold restarts from the next subread, as a new well with the
      // same tag, after the dropped one.
      RESTART: begin
        drain_start = 1'b1;
        state_next  = TEMPLATE;
      end

      EMPTY: begin
        init_offer     = 1'b1;
        init_end_offer = 1'b1;
        if (init_accept) begin
          well_owed  = 1'b1;
          state_next = IDLE;
        end
      end

      default: begin
        if (drain_valid && (!drain_end || well_known_end || well_goes_on)) begin
          stage_offer = 1'b1;
          drain_pull = stage_accept;
          drain_take  = stage_accept;
          if (stage_accept && drain_end) begin
            event_pop = 1'b1;
            if (well_known_end) begin
              event_pop_two = !head_well_end;
              state_next    = IDLE;
            end else begin
              drain_start = 1'b1;
            end
          end
        end else if (head_valid && !head_close) begin
          event_pop  = 1'b1;
          state_next = IDLE;
        end
      end
    endcase
  end

  // A well's end goes to the band after its last pass, while the next
  // well's template is already written into the other half of the store.
  assign pass_well_end = owed != '0;
  assign pass_valid    = (pass_well_end & ~awaiting_restart) | pass_offer;
  assign pass_take     = pass_valid & pass_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= IDLE;
      next_start       <= '0;
      awaiting_restart <= 1'b0;
      row_number       <= '0;
      owed             <= '0;
      half             <= 1'b0;
    end else begin
      state <= state_next;
      if (fold_start) begin
        half <= ~half;
      end
      if (event_pop && head_close) begin
        next_start <= head_after;
      end
      owed <= owed + 2'(well_owed) - 2'(pass_take & pass_well_end);
      if (pass_take && !pass_well_end) begin
        awaiting_restart <= 1'b1;
      end else if (tpl_restart) begin
        awaiting_restart <= 1'b0;
      end
      if (rows_take) begin
        row_number <= row_number + 1'b1;
      end
    end
  end

  logic well_clock;

  clock_gate u_well_gate (
    .clk         (clk),
    .enable      (tag_take),
    .test_enable (scan_en),
    .gated_clk   (well_clock)
  );

  always_ff @(posedge well_clock) begin
    tag <= tag_entry[tag_read];
  end

  always_ff @(posedge clk) begin
    if (fold_start) begin
      position <= '0;
      cut      <= 1'b0;
    end else if (drain_take && state == TEMPLATE) begin
      position <= position + 1'b1;
    end
    if (state == TEMPLATE && position == 12'd2048 && drain_valid) begin
      cut <= 1'b1;
    end
    if (state == TEMPLATE && head_valid && head_close && position == head_length) begin
      length <= head_length;
    end
    if (fold_start) begin
      strand <= 1'b1;
    end else if (state == PASS_ROWS && rows_take && rows_end && head_flip) begin
      strand <= ~strand;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs to the units
  // --------------------------------------------------------------------------

  assign drain_start_addr = (state == CUT) ? head_after : next_start;
  assign drain_limit      = subread_limit;
  assign rows_start_addr  = next_start;
  assign rows_limit       = subread_limit;
  assign rows_limit_final  = head_closed;
  assign drain_limit_final = head_closed;

  // --------------------------------------------------------------------------
  // Accumulator outputs
  // --------------------------------------------------------------------------

  assign init_accept  = ~init_valid | init_ready;
  assign stage_accept = ~stage_valid | stage_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_valid  <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (init_accept) begin
        init_valid <= init_offer;
      end
      if (stage_accept) begin
        stage_valid <= stage_offer;
      end
    end
  end

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_offer & init_accept),
    .test_enable (scan_en),
    .gated_clk   (init_clock)
  );

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_offer & stage_accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge init_clock) begin
    init_end  <= init_end_offer;
    init_call <= drain_call;
    init_cut  <= init_cut_offer;
    init_tag  <= tag;
  end

  always_ff @(posedge stage_clock) begin
    stage_call        <= drain_call;
    stage_subread_end <= drain_end;
    stage_well_end    <= drain_end & well_known_end;
  end


  assign store_first = position == '0;
  assign store_last  = head_valid & head_close & (position + 1'b1 == head_length);
  assign store_base  = drain_call[1:0];


  assign pass_strand          = strand;
  assign pass_template_length = length;
  assign stream_strand        = strand;
  assign stream_half          = half;
  assign store_half           = half;
  assign stream_length        = length;
  assign stream_stop          = tpl_restart;

  assign row_valid  = (state == PASS_ROWS) & rows_valid;
  assign rows_ready = (state == PASS_ROWS) & row_ready & head_fresh;
  assign rows_take  = row_valid & row_ready;
  assign row_base   = rows_base;
  assign row_last   = rows_end;
  assign row_open   = head_open & rows_end;
  assign row_drop   = head_restart & rows_end;

  // --------------------------------------------------------------------------
  // Walker calls
  // --------------------------------------------------------------------------

  // Rows of one well's passes are contiguous in the pass buffer, so a call
  // number maps to an address by one offset per well. Two wells can be in
  // flight between the band and the walker.
  logic [11:0] well_first [2];
  logic [9:0]  well_offset [2];
  logic        oldest;
  logic [1:0]  offset_count;
  logic        first_pass;
  logic        offset_push;
  logic        offset_pop;
  logic        push_slot;
  logic [8:0]  remaining;
  logic [11:0] freed;
  logic [11:0] range_top;
  logic        range_take;
  logic        use_second;
  logic        freed_second;

  assign offset_push  = pass_take & ~pass_well_end & first_pass;
  assign offset_pop   = range_take & use_second;
  assign push_slot    = (oldest ^ offset_pop) ^ ((offset_count - 2'(offset_pop)) != '0);

  assign use_second   = (offset_count == 2'd2) & at_or_after(call_range_top, well_first[~oldest]);
  assign freed_second = (offset_count == 2'd2) & at_or_after(freed, well_first[~oldest]);

  assign call_range_ready = remaining == '0;
  assign range_take       = call_range_valid & call_range_ready & (call_range_count != '0);
  assign walk_start       = range_take;
  // both sums are formed while the well of the range is decided
  logic [9:0] range_addr_oldest;
  logic [9:0] range_addr_second;

  assign range_addr_oldest = call_range_top[9:0] + well_offset[oldest];
  assign range_addr_second = call_range_top[9:0] + well_offset[~oldest];
  assign walk_start_addr   = use_second ? range_addr_second : range_addr_oldest;

  assign call_valid = walk_valid & (remaining != '0);
  assign walk_ready = call_ready & (remaining != '0);
  assign call_data  = walk_call;

  always_ff @(posedge clk) begin
    if (fold_start) begin
      first_pass <= 1'b1;
    end else if (pass_take && !pass_well_end) begin
      first_pass <= 1'b0;
    end
    if (range_take) begin
      range_top <= call_range_top;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_offset
    logic offset_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (offset_push && push_slot == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (offset_clock)
    );

    logic [21:0] value;

    always_ff @(posedge offset_clock) begin
      value <= {row_number, next_start - row_number[9:0]};
    end

    assign well_first[i]  = value[21:10];
    assign well_offset[i] = value[9:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest       <= 1'b0;
      offset_count <= '0;
      remaining    <= '0;
      freed        <= '0;
    end else begin
      oldest       <= oldest ^ offset_pop;
      offset_count <= offset_count + 2'(offset_push) - 2'(offset_pop);
      if (range_take) begin
        remaining <= call_range_count;
      end else if (call_valid && call_ready) begin
        remaining <= remaining - 1'b1;
        if (remaining == 9'd1) begin
          freed <= range_top + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free pointer
  // --------------------------------------------------------------------------

  logic [9:0] front_oldest;

  always_comb begin
    case (state)
      IDLE, PASS_START, RESTART, EMPTY: front_oldest = next_start;
      PASS_ROWS:                        front_oldest = rows_addr;
      default:                          front_oldest = drain_addr;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_addr <= '0;
    end else if (freed != row_number) begin
      free_addr <= freed[9:0] + well_offset[oldest ^ freed_second];
    end else begin
      free_addr <= front_oldest;
    end
  end

  assign busy = (state != IDLE) | (owed != '0) | (tag_count != '0) | head_valid | (remaining != '0)
              | (freed != row_number);

endmodule
