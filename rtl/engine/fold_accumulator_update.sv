// ============================================================================
// fold_accumulator_update.sv: one booking on one 64-bit record
// ============================================================================

module fold_accumulator_update (
  input  logic [60:0] record,
  input  logic [2:0]  kind,
  input  logic [1:0]  base,
  input  logic [6:0]  pulse,
  input  logic [7:0]  ipd,
  output logic [63:0] updated
);

  localparam logic [2:0] KIND_BASE      = 3'd1;
  localparam logic [2:0] KIND_INSERTION = 3'd2;

  logic [5:0]  count [4];
  logic [4:0]  insertions;
  logic [4:0]  deletions;
  logic [12:0] pulse_sum;
  logic [13:0] ipd_sum;
  logic [7:0]  total;
  logic        halve;

  assign count[0]   = record[5:0];
  assign count[1]   = record[11:6];
  assign count[2]   = record[17:12];
  assign count[3]   = record[23:18];
  assign insertions = record[28:24];
  assign deletions  = record[33:29];
  assign pulse_sum  = record[46:34];
  assign ipd_sum    = record[60:47];

  assign total = {2'd0, count[0]} + {2'd0, count[1]} + {2'd0, count[2]} + {2'd0, count[3]};

  always_comb begin
    if (kind == KIND_BASE) begin
      halve = total >= 8'd63;
    end else if (kind == KIND_INSERTION) begin
      halve = insertions == 5'd31;
    end else begin
      halve = deletions == 5'd31;
    end
  end

  // halving: counts rounded up, sums down
  logic [5:0]  halved_count [4];
  logic [4:0]  halved_insertions;
  logic [4:0]  halved_deletions;
  logic [12:0] halved_pulse_sum;
  logic [13:0] halved_ipd_sum;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      halved_count[index] = halve ? 6'(({1'b0, count[index]} + 7'd1) >> 1) : count[index];
    end
    halved_insertions = halve ? 5'(({1'b0, insertions} + 6'd1) >> 1) : insertions;
    halved_deletions  = halve ? 5'(({1'b0, deletions} + 6'd1) >> 1) : deletions;
    halved_pulse_sum  = halve ? pulse_sum >> 1 : pulse_sum;
    halved_ipd_sum    = halve ? ipd_sum >> 1 : ipd_sum;
  end

  // booking
  logic [5:0]  new_count [4];
  logic [4:0]  new_insertions;
  logic [4:0]  new_deletions;
  logic [12:0] new_pulse_sum;
  logic [13:0] new_ipd_sum;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      new_count[index] = halved_count[index] + {5'd0, (kind == KIND_BASE) & (base == 2'(index))};
    end
    new_insertions = halved_insertions + {4'd0, kind == KIND_INSERTION};
    new_deletions  = halved_deletions + {4'd0, (kind != KIND_BASE) & (kind != KIND_INSERTION)};
    new_pulse_sum  = halved_pulse_sum + ((kind == KIND_BASE) ? {6'd0, pulse} : 13'd0);
    new_ipd_sum    = halved_ipd_sum + ((kind == KIND_BASE) ? {6'd0, ipd} : 14'd0);
  end

  assign updated = {3'd0, new_ipd_sum, new_pulse_sum, new_deletions, new_insertions,
                    new_count[3], new_count[2], new_count[1], new_count[0]};

endmodule
