// ============================================================================
// ccs_packer.sv: record grant and pairing into stream beats
// ============================================================================

module ccs_packer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        rec_valid,
  output logic [3:0]        rec_ready,
  input  logic [3:0][127:0] rec_data,
  input  logic [3:0]        rec_last,

  output logic              beat_valid,
  input  logic              beat_ready,
  output logic [255:0]      beat_data,
  output logic              beat_half,
  output logic              beat_last
);

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  logic         active;
  logic [1:0]   engine;
  logic [3:0]   select;
  logic         take;
  logic [127:0] record;
  logic         record_last;
  logic         release_grant;
  logic [3:0]   candidates;
  logic         found;
  logic [1:0]   pick;
  logic [1:0]   turn;
  logic         grant;
  logic         active_next;
  logic [1:0]   engine_next;
  logic         room;

  assign take          = |(rec_valid & rec_ready);
  assign release_grant = take & record_last;

  // The record multiplexer takes a one-hot select register of its own,
  // because the decode of engine over the four record buses was too slow.
  // select is high wherever rec_ready is, so every record taken is selected.
  always_comb begin
    record      = 128'b0;
    record_last = 1'b0;
    for (int e = 0; e < 4; e++) begin
      record      = record | ({128{select[e]}} & rec_data[e]);
      record_last = record_last | (select[e] & rec_last[e]);
    end
  end

  // The engine that is just releasing still shows rec_valid for its last
  // record, so it is left out until the next cycle.
  always_comb begin
    candidates = rec_valid;
    if (release_grant) begin
      candidates[engine] = 1'b0;
    end
  end

  always_comb begin
    found = 1'b0;
    pick  = engine;
    for (int step = 1; step <= 4; step++) begin
      turn = engine + 2'(step);
      if (!found & candidates[turn]) begin
        found = 1'b1;
        pick  = turn;
      end
    end
  end

  assign grant       = (!active | release_grant) & found;
  assign active_next = grant | (active & !release_grant);
  assign engine_next = grant ? pick : engine;

  // engine holds the last one granted, and its reset value makes engine 0
  // the first in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      engine    <= 2'd3;
      select    <= 4'b0;
      rec_ready <= 4'b0;
    end else begin
      active <= active_next;
      engine <= engine_next;
      for (int e = 0; e < 4; e++) begin
        select[e]    <= active_next & (engine_next == 2'(e));
        rec_ready[e] <= active_next & room & (engine_next == 2'(e));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue occupancy
  // --------------------------------------------------------------------------

  // Counts every beat that the queue still owns, the open half beat
  // included. rec_ready is a register, so one record may arrive in the cycle
  // after it is computed and another in the cycle after that, and room
  // keeps two beats of margin below the 512 beats of the two banks.
  logic [9:0] occupancy;
  logic       pair_open;
  logic       commit;

  assign room = occupancy <= 10'd510;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 10'd0;
    end else begin
      occupancy <= occupancy + {9'b0, take & !pair_open} - {9'b0, commit};
    end
  end

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------

  logic         record_clk;
  logic         low_clk;
  logic [127:0] low_record;
  logic         write_valid;
  logic [255:0] write_data;
  logic         write_half;
  logic         write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_open   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= take & (pair_open | record_last);
      if (take) begin
        pair_open <= !pair_open & !record_last;
      end
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (!pair_open & (|rec_ready)),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_record <= record;
  end

  // The beat register loads whenever a record can arrive, and its content
  // counts only with write_valid.
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (|rec_ready),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    write_data[127:0]   <= pair_open ? low_record : record;
    write_data[255:128] <= pair_open ? record : 128'b0;
    write_half          <= !pair_open;
    write_last          <= record_last;
  end

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  ccs_packer_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_half  (write_half),
    .write_last  (write_last),
    .read_valid  (beat_valid),
    .read_ready  (beat_ready),
    .read_data   (beat_data),
    .read_half   (beat_half),
    .read_last   (beat_last),
    .commit      (commit)
  );

endmodule
