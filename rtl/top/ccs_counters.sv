// ============================================================================
// ccs_counters.sv: engine event and protocol error counters
// ============================================================================

module ccs_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,

  input  logic [3:0]      evt_busy,
  input  logic [3:0][1:0] evt_calls,
  input  logic [3:0]      evt_pass,
  input  logic [3:0]      evt_well,
  input  logic            error_fifth_well,
  input  logic            error_repeated_start,
  input  logic            error_not_open,

  output logic [3:0]      engine_busy,
  input  logic [4:0]      read_index,
  output logic [31:0]     read_data
);

  // --------------------------------------------------------------------------
  // Event registers at the spine
  // --------------------------------------------------------------------------

  logic [3:0][1:0] engine_calls;
  logic [3:0]      engine_pass;
  logic [3:0]      engine_well;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy  <= 4'b0;
      engine_calls <= '0;
      engine_pass  <= 4'b0;
      engine_well  <= 4'b0;
    end else begin
      engine_busy  <= evt_busy;
      engine_calls <= evt_calls;
      engine_pass  <= evt_pass;
      engine_well  <= evt_well;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Index 4e+k holds engine e (k: busy, calls, passes, wells), 16 to 18 the
  // fifth-well, repeated start-of-read and well-not-open errors
  logic [18:0][31:0] count;
  logic [18:0][1:0]  increment;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      increment[4*e]   = {1'b0, engine_busy[e]};
      increment[4*e+1] = engine_calls[e];
      increment[4*e+2] = {1'b0, engine_pass[e]};
      increment[4*e+3] = {1'b0, engine_well[e]};
    end
    increment[16] = {1'b0, error_fifth_well};
    increment[17] = {1'b0, error_repeated_start};
    increment[18] = {1'b0, error_not_open};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 19; i++) begin
      if (!rst_n | clear) begin
        count[i] <= 32'b0;
      end else begin
        count[i] <= count[i] + {30'b0, increment[i]};
      end
    end
  end

  // Read select
  always_comb begin
    read_data = 32'b0;
    for (int i = 0; i < 19; i++) begin
      if (read_index == 5'(i)) begin
        read_data = count[i];
      end
    end
  end

endmodule
