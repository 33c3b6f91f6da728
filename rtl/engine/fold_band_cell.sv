// ============================================================================
// fold_band_cell.sv: score and pointer of one band cell
// ============================================================================

module fold_band_cell (
  input  logic [8:0] up_score,
  input  logic       up_infinite,
  input  logic [8:0] left_score,
  input  logic       left_infinite,
  input  logic [2:0] diagonal_low,
  input  logic       diagonal_infinite,
  input  logic       mismatch,
  input  logic       valid,
  input  logic       odd_strand,
  output logic [8:0] score,
  output logic [1:0] pointer
);

  localparam logic [8:0] INF = 9'h1ff;

  localparam logic [1:0] NONE     = 2'd0;
  localparam logic [1:0] DIAGONAL = 2'd1;
  localparam logic [1:0] UP       = 2'd2;
  localparam logic [1:0] LEFT     = 2'd3;

  // Finite scores of neighbouring cells in one band differ by at most 2, and
  // the diagonal source by at most 1 from either of the other two, so every
  // comparison below is made on the low three bits. The full diagonal score
  // is rebuilt from the chosen neighbour and that difference.

  logic [2:0] left_minus_up;
  logic       take_up;
  logic [8:0] nearest;
  logic       nearest_infinite;
  logic [2:0] step_from_up;
  logic [2:0] step_from_left;
  logic [2:0] diagonal_step;
  logic       take_diagonal;
  logic [2:0] step;
  logic [8:0] sum;
  logic       infinite;

  // up before left on a tie
  assign left_minus_up = left_score[2:0] - up_score[2:0];
  assign take_up       = up_infinite ? left_infinite : (left_infinite | ($signed(left_minus_up) >= 3'sd0));

  assign nearest          = take_up ? up_score : left_score;
  assign nearest_infinite = take_up ? up_infinite : left_infinite;

  // The diagonal is set against both neighbours at once, and the nearer
  // one's difference is chosen after, so that the comparison of the two
  // neighbours does not lie ahead of it.
  assign step_from_up   = diagonal_low - up_score[2:0] + {2'd0, mismatch};
  assign step_from_left = diagonal_low - left_score[2:0] + {2'd0, mismatch};
  assign diagonal_step  = take_up ? step_from_up : step_from_left;

  // a finite diagonal source always leaves one of the others finite
  function automatic logic diagonal_wins(input logic [2:0] difference, input logic odd);
    diagonal_wins = odd ? ($signed(difference) <= 3'sd1) : ($signed(difference) <= 3'sd0);
  endfunction

  assign take_diagonal = !diagonal_infinite & (take_up ? diagonal_wins(step_from_up, odd_strand)
                                                       : diagonal_wins(step_from_left, odd_strand));

  assign step     = take_diagonal ? diagonal_step : 3'd1;
  assign sum      = nearest + {{6{step[2]}}, step};
  assign infinite = !valid | nearest_infinite;
  assign score    = infinite ? INF : sum;

  always_comb begin
    if (infinite) begin
      pointer = NONE;
    end else if (take_diagonal) begin
      pointer = DIAGONAL;
    end else if (take_up) begin
      pointer = UP;
    end else begin
      pointer = LEFT;
    end
  end

endmodule
