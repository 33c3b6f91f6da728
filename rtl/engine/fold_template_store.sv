// ============================================================================
// fold_template_store.sv: template SRAM and strand-ordered base groups
// ============================================================================

module fold_template_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_first,
  input  logic        write_last,
  input  logic        write_half,
  input  logic [1:0]  write_base,

  input  logic        stream_start,
  input  logic        stream_strand,
  input  logic        stream_half,
  input  logic [11:0] stream_length,
  input  logic        stream_stop,

  output logic        tpl_valid,
  input  logic        tpl_ready,
  output logic [31:0] tpl_bases
);

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  // Each half holds one template, 32 two-bit bases to a word, so the next
  // well's template is written while the band still reads the current one.
  logic        base_valid;
  logic        base_first;
  logic        base_last;
  logic        base_half;
  logic [1:0]  base_code;
  logic [61:0] pack;
  logic [4:0]  slot;
  logic [5:0]  write_word;
  logic        store;
  logic [63:0] store_data;
  logic [6:0]  store_address;
  logic [4:0]  slot_at;
  logic [5:0]  word_at;
  logic [63:0] word_image;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    base_first <= write_first;
    base_last  <= write_last;
    base_half  <= write_half;
    base_code  <= write_base;
  end

  assign slot_at = base_first ? 5'd0 : slot;
  assign word_at = base_first ? 6'd0 : write_word;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      if (5'(n) == slot_at) begin
        word_image[2*n +: 2] = base_code;
      end else if (n < 31) begin
        word_image[2*n +: 2] = pack[2*n +: 2];
      end else begin
        word_image[2*n +: 2] = 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store <= 1'b0;
    end else begin
      store <= base_valid & (base_last | (slot_at == 5'd31));
    end
  end

  logic pack_clock;

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (base_valid),
    .test_enable (scan_en),
    .gated_clk   (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    pack          <= word_image[61:0];
    slot          <= slot_at + 1'b1;
    write_word    <= word_at + 6'(slot_at == 5'd31);
    store_data    <= word_image;
    store_address <= {base_half, word_at};
  end

  // --------------------------------------------------------------------------
  // Word fetch
  // --------------------------------------------------------------------------

  logic        running;
  logic        reverse;
  logic        half;
  logic [5:0]  fetch_word;
  logic        fetch;
  logic        fetched;
  logic        fetch_drop;
  logic [63:0] read_data;
  logic [63:0] head_word;
  logic [63:0] next_word;
  logic [1:0]  words;
  logic [1:0]  words_left;
  logic        arrive;
  logic        out_load;
  logic        leave;

  assign arrive     = fetched & ~fetch_drop & running;
  assign words_left = words - 2'(leave);
  assign fetch      = running & ~store & ~stream_start & ~stream_stop
                    & ((words_left + 2'(fetched)) < 2'd2);

  sram_128x64 u_sram (
    .clk        (clk),
    .enable     (store | fetch),
    .write      (store),
    .address    (store ? store_address : {half, fetch_word}),
    .write_data (store_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetched <= 1'b0;
      running <= 1'b0;
    end else begin
      fetched <= fetch;
      if (stream_start) begin
        running <= 1'b1;
      end else if (stream_stop) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_drop <= stream_start | stream_stop;
    if (stream_start) begin
      reverse    <= stream_strand;
      half       <= stream_half;
      fetch_word <= stream_strand ? 6'((stream_length - 1'b1) >> 5) : 6'd0;
    end else if (fetch) begin
      fetch_word <= reverse ? fetch_word - 1'b1 : fetch_word + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Group assembly
  // --------------------------------------------------------------------------

  // A forward group is one half of a word. An odd pass reads the template
  // backwards and complemented, so its group is cut from two words at an
  // offset set by the template length, and a word is used up every second
  // group.
  logic [127:0] window;
  logic [31:0]  group;
  logic [4:0]   offset;
  logic         upper;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      window[2*b +: 2] = (b < 32) ? ~head_word[2*(31 - b) +: 2] : ~next_word[2*(63 - b) +: 2];
    end
    group = reverse ? 32'(window >> ({1'b0, 5'd31 - offset} << 1)) : (upper ? head_word[63:32] : head_word[31:0]);
  end

  assign out_load = running & (words >= (reverse ? 2'd2 : 2'd1)) & (~tpl_valid | tpl_ready);
  assign leave    = out_load & (reverse ? ~offset[4] : upper);

  always_ff @(posedge clk) begin
    if (!reset_n || stream_start || stream_stop) begin
      words     <= '0;
      tpl_valid <= 1'b0;
    end else begin
      words <= words_left + 2'(arrive);
      if (out_load) begin
        tpl_valid <= 1'b1;
      end else if (tpl_ready) begin
        tpl_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      offset <= 5'(stream_length - 1'b1);
      upper  <= 1'b0;
    end else if (out_load) begin
      offset <= offset ^ 5'b10000;
      upper  <= ~upper;
    end
  end

  logic out_clock;
  logic head_clock;
  logic next_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (leave | (arrive & ~words_left[0])),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (arrive & words_left[0]),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge out_clock) begin
    tpl_bases <= group;
  end

  always_ff @(posedge head_clock) begin
    head_word <= (arrive && !words_left[0]) ? read_data : next_word;
  end

  always_ff @(posedge next_clock) begin
    next_word <= read_data;
  end

endmodule
