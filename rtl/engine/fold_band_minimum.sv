// ============================================================================
// fold_band_minimum.sv: lowest-score search over the band, two halves
// ============================================================================

module fold_band_minimum #(
  parameter int CELLS    = 64,
  parameter int TAG_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  issue_valid,
  input  logic                  issue_higher,
  input  logic [TAG_BITS-1:0]   issue_tag,
  input  logic [CELLS*9-1:0]    scores,
  output logic                  sampling,

  output logic                  result_valid,
  output logic [8:0]            result_score,
  output logic [5:0]            result_cell,
  output logic [TAG_BITS-1:0]   result_tag,
  output logic                  busy
);

  localparam logic [8:0] INF = 9'h1ff;

  // The lower 32 cells are searched in the cycle of the issue and the upper
  // 32 in the next, so the scores must hold for both cycles. Ties go to the
  // lower cell index, or to the higher one when issue_higher is set.

  function automatic logic take_high(input logic [8:0] low, input logic [8:0] high, input logic higher);
    take_high = (high < low) | ((high == low) & higher);
  endfunction

  logic [31:0][8:0] leaf_score;

  // Half of the leaves take their select from a second, inverted copy of
  // the sampling register, which synthesis keeps apart, so that neither
  // copy drives more than a few dozen multiplexers.
  logic reading_lower;

  always_comb begin
    for (int leaf = 0; leaf < 32; leaf++) begin
      int   index;
      logic upper;
      upper = (leaf % 16 < 8) ? sampling : !reading_lower;
      index = upper ? leaf + 32 : leaf;
      leaf_score[leaf] = (index < CELLS) ? scores[index*9 +: 9] : INF;
    end
  end

  // ==========================================================================
  // Stage 1: 32 to 16
  // ==========================================================================

  logic                stage1_higher;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [15:0][8:0]    level1_score;
  logic [15:0]         level1_less;
  logic [15:0]         level1_tie;

  // Equal scores leave the first level's score unchanged, so its tie is
  // only recorded here and resolved by the registered tie rule in stage 2.
  always_comb begin
    for (int node = 0; node < 16; node++) begin
      level1_less[node]  = leaf_score[2*node+1] < leaf_score[2*node];
      level1_tie[node]   = leaf_score[2*node+1] == leaf_score[2*node];
      level1_score[node] = level1_less[node] ? leaf_score[2*node+1] : leaf_score[2*node];
    end
  end

  logic       stage1_valid;
  logic       stage1_upper;
  logic [15:0][8:0] stage1_score;
  logic [15:0]      stage1_less;
  logic [15:0]      stage1_tie;
  logic [15:0]      stage1_index;
  logic       stage1_clock;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue_valid | sampling),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_score <= level1_score;
    stage1_less  <= level1_less;
    stage1_tie   <= level1_tie;
    if (!sampling) begin
      stage1_higher <= issue_higher;
      stage1_tag    <= issue_tag;
    end
  end

  // ==========================================================================
  // Stage 2: 16 to 4
  // ==========================================================================

  assign stage1_index = stage1_less | (stage1_tie & {16{stage1_higher}});

  logic [7:0][8:0] level2_score;
  logic [7:0][1:0] level2_index;
  logic [3:0][8:0] level3_score;
  logic [3:0][2:0] level3_index;

  always_comb begin
    for (int node = 0; node < 8; node++) begin
      logic high;
      high = take_high(stage1_score[2*node], stage1_score[2*node+1], stage1_higher);
      level2_score[node] = high ? stage1_score[2*node+1] : stage1_score[2*node];
      level2_index[node] = high ? {1'b1, stage1_index[2*node+1]} : {1'b0, stage1_index[2*node]};
    end
    for (int node = 0; node < 4; node++) begin
      logic high;
      high = take_high(level2_score[2*node], level2_score[2*node+1], stage1_higher);
      level3_score[node] = high ? level2_score[2*node+1] : level2_score[2*node];
      level3_index[node] = high ? {1'b1, level2_index[2*node+1]} : {1'b0, level2_index[2*node]};
    end
  end

  logic                stage2_valid;
  logic                stage2_upper;
  logic                stage2_higher;
  logic [TAG_BITS-1:0] stage2_tag;
  logic [3:0][8:0]     stage2_score;
  logic [3:0][2:0]     stage2_index;
  logic                stage2_clock;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_score  <= level3_score;
    stage2_index  <= level3_index;
    stage2_higher <= stage1_higher;
    stage2_tag    <= stage1_tag;
  end

  // ==========================================================================
  // Stage 3: 4 to 1
  // ==========================================================================

  logic [1:0][8:0] level4_score;
  logic [1:0][3:0] level4_index;
  logic       level5_high;

  always_comb begin
    for (int node = 0; node < 2; node++) begin
      logic high;
      high = take_high(stage2_score[2*node], stage2_score[2*node+1], stage2_higher);
      level4_score[node] = high ? stage2_score[2*node+1] : stage2_score[2*node];
      level4_index[node] = high ? {1'b1, stage2_index[2*node+1]} : {1'b0, stage2_index[2*node]};
    end
  end

  assign level5_high = take_high(level4_score[0], level4_score[1], stage2_higher);

  logic                stage3_valid;
  logic                stage3_upper;
  logic                stage3_higher;
  logic [TAG_BITS-1:0] stage3_tag;
  logic [8:0]          stage3_score;
  logic [4:0]          stage3_index;
  logic                stage3_clock;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_score  <= level5_high ? level4_score[1] : level4_score[0];
    stage3_index  <= level5_high ? {1'b1, level4_index[1]} : {1'b0, level4_index[0]};
    stage3_higher <= stage2_higher;
    stage3_tag    <= stage2_tag;
  end

  // ==========================================================================
  // Stage 4: the two halves
  // ==========================================================================

  logic [8:0] lower_score;
  logic [4:0] lower_index;
  logic       halves_high;
  logic       stage4_clock;

  assign halves_high = take_high(lower_score, stage3_score, stage3_higher);

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    if (stage3_upper) begin
      result_score <= halves_high ? stage3_score : lower_score;
      result_cell  <= halves_high ? {1'b1, stage3_index} : {1'b0, lower_index};
      result_tag   <= stage3_tag;
    end else begin
      lower_score <= stage3_score;
      lower_index <= stage3_index;
    end
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampling      <= 1'b0;
      reading_lower <= 1'b1;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sampling      <= issue_valid & !sampling;
      reading_lower <= !(issue_valid & !sampling);
      stage1_valid <= issue_valid | sampling;
      stage1_upper <= sampling;
      stage2_valid <= stage1_valid;
      stage2_upper <= stage1_upper;
      stage3_valid <= stage2_valid;
      stage3_upper <= stage2_upper;
      result_valid <= stage3_valid & stage3_upper;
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
      assert (reading_lower == !sampling)
        else $error("minimum sampling copy out of step");
    end
  end

  assign busy = sampling | stage1_valid | stage2_valid | stage3_valid | result_valid;

endmodule
