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
  input  logic [1:0]  write_base,

  input  logic        stream_start,
  input  logic        stream_strand,
  input  logic [11:0] stream_length,
  input  logic        stream_stop,

  output logic        tpl_valid,
  input  logic        tpl_ready,
  output logic [31:0] tpl_bases
);

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  // Bases are kept one-hot, four bits each, sixteen to a word.
  logic        base_valid;
  logic        base_first;
  logic        base_last;
  logic [1:0]  base_code;
  logic [59:0] pack;
  logic [3:0]  nibble;
  logic [6:0]  write_word;
  logic        store;
  logic [63:0] store_data;
  logic [6:0]  store_word;
  logic [3:0]  nibble_at;
  logic [6:0]  word_at;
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
    base_code  <= write_base;
  end

  assign nibble_at = base_first ? 4'd0 : nibble;
  assign word_at   = base_first ? 7'd0 : write_word;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (4'(n) == nibble_at) begin
        word_image[4*n +: 4] = 4'b0001 << base_code;
      end else if (n < 15) begin
        word_image[4*n +: 4] = pack[4*n +: 4];
      end else begin
        word_image[4*n +: 4] = 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store <= 1'b0;
    end else begin
      store <= base_valid & (base_last | (nibble_at == 4'd15));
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
    pack       <= word_image[59:0];
    nibble     <= nibble_at + 1'b1;
    write_word <= word_at + 7'(nibble_at == 4'd15);
    store_data <= word_image;
    store_word <= word_at;
  end

  // --------------------------------------------------------------------------
  // Word fetch
  // --------------------------------------------------------------------------

  logic        running;
  logic        reverse;
  logic [3:0]  shift;
  logic [6:0]  fetch_word;
  logic        fetch;
  logic        fetched;
  logic        fetch_drop;
  logic [63:0] read_data;
  logic [31:0] codes;
  logic [31:0] word_code [2];
  logic [31:0] head_code;
  logic [31:0] next_code;
  logic [1:0]  words;
  logic [1:0]  words_left;
  logic        arrive;
  logic        out_load;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      codes[2*b]     = read_data[4*b+1] | read_data[4*b+3];
      codes[2*b + 1] = read_data[4*b+2] | read_data[4*b+3];
    end
  end

  assign arrive     = fetched & ~fetch_drop & running;
  assign words_left = words - 2'(out_load);
  assign fetch      = running & ~store & ~stream_start & ~stream_stop
                    & ((words_left + 2'(fetched)) < 2'd2);

  sram_128x64 u_sram (
    .clk        (clk),
    .enable     (store | fetch),
    .write      (store),
    .address    (store ? store_word : fetch_word),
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
      shift      <= 4'd0 - stream_length[3:0];
      fetch_word <= stream_strand ? 7'((stream_length - 1'b1) >> 4) : 7'd0;
    end else if (fetch) begin
      fetch_word <= reverse ? fetch_word - 1'b1 : fetch_word + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Group assembly
  // --------------------------------------------------------------------------

  // An odd pass reads the template backwards and complemented, so each
  // group spans two stored words and is aligned by the template length.
  logic [63:0] window;
  logic [31:0] group;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      window[2*b +: 2] = (b < 16) ? ~word_code[0][2*(15 - b) +: 2] : ~word_code[1][2*(31 - b) +: 2];
    end
    group = reverse ? 32'(window >> (6'(shift) << 1)) : word_code[0];
  end

  assign out_load = running & (words >= (reverse ? 2'd2 : 2'd1)) & (~tpl_valid | tpl_ready);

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
    .enable      (out_load | (arrive & ~words_left[0])),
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
    head_code <= (arrive && !words_left[0]) ? codes : next_code;
  end

  always_ff @(posedge next_clock) begin
    next_code <= codes;
  end

  assign word_code[0] = head_code;
  assign word_code[1] = next_code;

endmodule
