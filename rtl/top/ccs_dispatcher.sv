// ============================================================================
// ccs_dispatcher.sv: open-well table and beat routing to the engines
// ============================================================================

module ccs_dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_pop,

  output logic [3:0]  beat_valid,
  input  logic [3:0]  beat_ready,
  output logic [63:0] beat_data,

  output logic [3:0]  well_open,
  output logic        error_fifth_well,
  output logic        error_repeated_start,
  output logic        error_not_open
);

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------

  logic [3:0][26:0] well_tag;
  logic [26:0]      tag;
  logic             start_of_read;
  logic             end_of_read;
  logic [3:0]       hit;
  logic [3:0]       free;
  logic [3:0]       first_free;

  assign tag           = in_data[63:37];
  assign start_of_read = in_data[35];
  assign end_of_read   = in_data[36];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      hit[e] = well_open[e] & (well_tag[e] == tag);
    end
  end

  assign free          = ~well_open;
  assign first_free[0] = free[0];
  assign first_free[1] = free[1] & !free[0];
  assign first_free[2] = free[2] & !(|free[1:0]);
  assign first_free[3] = free[3] & !(|free[2:0]);

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------

  logic fifth_well;
  logic repeated_start;
  logic not_open;
  logic error;
  logic [3:0] route;
  logic stage_ready;
  logic dispatch;

  assign fifth_well     = start_of_read & !(|hit) & (&well_open);
  assign repeated_start = start_of_read & (|hit);
  assign not_open       = !start_of_read & !(|hit);
  assign error          = fifth_well | repeated_start | not_open;
  assign route          = start_of_read ? first_free : hit;

  // Errors leave the head in one cycle even while the output stage is full
  assign in_pop   = in_valid & (error | stage_ready);
  assign dispatch = in_valid & !error & stage_ready;

  // --------------------------------------------------------------------------
  // Table update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      well_open <= 4'b0;
    end else if (dispatch) begin
      for (int e = 0; e < 4; e++) begin
        if (route[e]) begin
          well_open[e] <= !end_of_read;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (dispatch & start_of_read & first_free[e]) begin
        well_tag[e] <= tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_fifth_well     <= 1'b0;
      error_repeated_start <= 1'b0;
      error_not_open       <= 1'b0;
    end else begin
      error_fifth_well     <= in_valid & fifth_well;
      error_repeated_start <= in_valid & repeated_start;
      error_not_open       <= in_valid & not_open;
    end
  end

  // --------------------------------------------------------------------------
  // Output stage towards the engines
  // --------------------------------------------------------------------------

  logic [3:0]  spare_valid;
  logic [63:0] spare_data;
  logic        head_free;

  assign head_free   = !(|beat_valid) | (|(beat_valid & beat_ready));
  assign stage_ready = !(|spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 4'b0;
    end else if (head_free) begin
      beat_valid <= stage_ready ? (dispatch ? route : 4'b0) : spare_valid;
    end
  end

  // The data register takes head_free through a clock gate rather than a
  // multiplexer on every bit, because beat_ready arrives late from the far
  // engines and head_free would otherwise fan out to all 64 bits.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= stage_ready ? in_data : spare_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 4'b0;
    end else if (head_free) begin
      spare_valid <= 4'b0;
    end else if (dispatch) begin
      spare_valid <= route;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
