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

  // Both the halved and the plain record are booked, and the halving
  // decision only selects between them, so that the count sum runs in
  // parallel with the sum adders.
  logic [5:0]  booked_count [4];
  logic [5:0]  halved_count [4];
  logic [4:0]  booked_insertions;
  logic [4:0]  halved_insertions;
  logic [4:0]  booked_deletions;
  logic [4:0]  halved_deletions;
  logic [12:0] pulse_add;
  logic [13:0] ipd_add;
  logic [12:0] booked_pulse_sum;
  logic [12:0] halved_pulse_sum;
  logic [13:0] booked_ipd_sum;
  logic [13:0] halved_ipd_sum;

  assign pulse_add = (kind == KIND_BASE) ? {6'd0, pulse} : 13'd0;
  assign ipd_add   = (kind == KIND_BASE) ? {6'd0, ipd} : 14'd0;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic increment;
      increment = (kind == KIND_BASE) & (base == 2'(index));
      booked_count[index] = count[index] + {5'd0, increment};
      halved_count[index] = 6'(({1'b0, count[index]} + 7'd1) >> 1) + {5'd0, increment};
    end
  end

  assign booked_insertions = insertions + {4'd0, kind == KIND_INSERTION};
  assign halved_insertions = 5'(({1'b0, insertions} + 6'd1) >> 1) + {4'd0, kind == KIND_INSERTION};
  assign booked_deletions  = deletions + {4'd0, (kind != KIND_BASE) & (kind != KIND_INSERTION)};
  assign halved_deletions  = 5'(({1'b0, deletions} + 6'd1) >> 1) + {4'd0, (kind != KIND_BASE) & (kind != KIND_INSERTION)};
  assign booked_pulse_sum  = pulse_sum + pulse_add;
  assign halved_pulse_sum  = (pulse_sum >> 1) + pulse_add;
  assign booked_ipd_sum    = ipd_sum + ipd_add;
  assign halved_ipd_sum    = (ipd_sum >> 1) + ipd_add;

  assign updated = halve
    ? {3'd0, halved_ipd_sum, halved_pulse_sum, halved_deletions, halved_insertions,
       halved_count[3], halved_count[2], halved_count[1], halved_count[0]}
    : {3'd0, booked_ipd_sum, booked_pulse_sum, booked_deletions, booked_insertions,
       booked_count[3], booked_count[2], booked_count[1], booked_count[0]};

endmodule
