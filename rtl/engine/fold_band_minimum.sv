// ============================================================================
// fold_band_minimum.sv: pipelined lowest-score search over the band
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

  output logic                  result_valid,
  output logic [8:0]            result_score,
  output logic [5:0]            result_cell,
  output logic [TAG_BITS-1:0]   result_tag,
  output logic                  busy
);

  localparam logic [8:0] INF = 9'h1ff;

  // Ties go to the lower cell index, or to the higher one when issue_higher
  // is set. Two tree levels per pipeline stage.

  logic [8:0] leaf_score [64];

  always_comb begin
    for (int leaf = 0; leaf < 64; leaf++) begin
      leaf_score[leaf] = (leaf < CELLS) ? scores[leaf*9 +: 9] : INF;
    end
  end

  // ==========================================================================
  // Stage 1: 64 to 16
  // ==========================================================================

  logic [8:0] level1_score [32];
  logic       level1_index [32];
  logic [8:0] level2_score [16];
  logic [1:0] level2_index [16];

  always_comb begin
    for (int node = 0; node < 32; node++) begin
      logic take_high;
      take_high = (leaf_score[2*node+1] < leaf_score[2*node])
                | ((leaf_score[2*node+1] == leaf_score[2*node]) & issue_higher);
      level1_score[node] = take_high ? leaf_score[2*node+1] : leaf_score[2*node];
      level1_index[node] = take_high;
    end
    for (int node = 0; node < 16; node++) begin
      logic take_high;
      take_high = (level1_score[2*node+1] < level1_score[2*node])
                | ((level1_score[2*node+1] == level1_score[2*node]) & issue_higher);
      level2_score[node] = take_high ? level1_score[2*node+1] : level1_score[2*node];
      level2_index[node] = take_high ? {1'b1, level1_index[2*node+1]} : {1'b0, level1_index[2*node]};
    end
  end

  logic                stage1_valid;
  logic                stage1_higher;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [8:0]          stage1_score [16];
  logic [1:0]          stage1_index [16];
  logic                stage1_clock;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_higher <= issue_higher;
    stage1_tag    <= issue_tag;
    stage1_score  <= level2_score;
    stage1_index  <= level2_index;
  end

  // ==========================================================================
  // Stage 2: 16 to 4
  // ==========================================================================

  logic [8:0] level3_score [8];
  logic [2:0] level3_index [8];
  logic [8:0] level4_score [4];
  logic [3:0] level4_index [4];

  always_comb begin
    for (int node = 0; node < 8; node++) begin
      logic take_high;
      take_high = (stage1_score[2*node+1] < stage1_score[2*node])
                | ((stage1_score[2*node+1] == stage1_score[2*node]) & stage1_higher);
      level3_score[node] = take_high ? stage1_score[2*node+1] : stage1_score[2*node];
      level3_index[node] = take_high ? {1'b1, stage1_index[2*node+1]} : {1'b0, stage1_index[2*node]};
    end
    for (int node = 0; node < 4; node++) begin
      logic take_high;
      take_high = (level3_score[2*node+1] < level3_score[2*node])
                | ((level3_score[2*node+1] == level3_score[2*node]) & stage1_higher);
      level4_score[node] = take_high ? level3_score[2*node+1] : level3_score[2*node];
      level4_index[node] = take_high ? {1'b1, level3_index[2*node+1]} : {1'b0, level3_index[2*node]};
    end
  end

  logic                stage2_valid;
  logic                stage2_higher;
  logic [TAG_BITS-1:0] stage2_tag;
  logic [8:0]          stage2_score [4];
  logic [3:0]          stage2_index [4];
  logic                stage2_clock;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_higher <= stage1_higher;
    stage2_tag    <= stage1_tag;
    stage2_score  <= level4_score;
    stage2_index  <= level4_index;
  end

  // ==========================================================================
  // Stage 3: 4 to 1
  // ==========================================================================

  logic [8:0] level5_score [2];
  logic [4:0] level5_index [2];
  logic [8:0] level6_score;
  logic [5:0] level6_index;

  always_comb begin
    for (int node = 0; node < 2; node++) begin
      logic take_high;
      take_high = (stage2_score[2*node+1] < stage2_score[2*node])
                | ((stage2_score[2*node+1] == stage2_score[2*node]) & stage2_higher);
      level5_score[node] = take_high ? stage2_score[2*node+1] : stage2_score[2*node];
      level5_index[node] = take_high ? {1'b1, stage2_index[2*node+1]} : {1'b0, stage2_index[2*node]};
    end
    begin
      logic take_high;
      take_high = (level5_score[1] < level5_score[0])
                | ((level5_score[1] == level5_score[0]) & stage2_higher);
      level6_score = take_high ? level5_score[1] : level5_score[0];
      level6_index = take_high ? {1'b1, level5_index[1]} : {1'b0, level5_index[0]};
    end
  end

  logic stage3_clock;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    result_tag   <= stage2_tag;
    result_score <= level6_score;
    result_cell  <= level6_index;
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end
  end

  assign busy = stage1_valid | stage2_valid | result_valid;

endmodule
