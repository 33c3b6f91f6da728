// ============================================================================
// fold_accumulator_update.sv: one booking on one 64-bit record
// ============================================================================

module fold_accumulator_update (
  input  logic [60:0] record,
  input  logic [13:0] partials,
  input  logic        base,
  input  logic        insertion,
  input  logic        deletion,
  input  logic [3:0]  count,
  input  logic [6:0]  pulse,
  input  logic [7:0]  ipd,
  output logic [60:0] updated,
  output logic        halve,
  output logic [5:0]  new_total
);

  logic [5:0]  base_count [4];
  logic [4:0]  insertions;
  logic [4:0]  deletions;
  logic [12:0] pulse_sum;
  logic [13:0] ipd_sum;
  logic [5:0]  total;

  assign base_count[0] = record[5:0];
  assign base_count[1] = record[11:6];
  assign base_count[2] = record[17:12];
  assign base_count[3] = record[23:18];
  assign insertions    = record[28:24];
  assign deletions     = record[33:29];
  assign pulse_sum     = record[46:34];
  assign ipd_sum       = record[60:47];

  // a record never holds more than 63 base calls
  assign total = 6'(partials[6:0] + partials[13:7]);
  assign halve = (base & (total == 6'd63)) | (insertion & (insertions == 5'd31)) | (deletion & (deletions == 5'd31));

  // both the halved and the plain record are booked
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

  assign pulse_add = base ? {6'd0, pulse} : 13'd0;
  assign ipd_add   = base ? {6'd0, ipd} : 14'd0;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      booked_count[index] = base_count[index] + {5'd0, count[index]};
      halved_count[index] = 6'(({1'b0, base_count[index]} + 7'd1) >> 1) + {5'd0, count[index]};
    end
  end

  assign booked_insertions = insertions + {4'd0, insertion};
  assign halved_insertions = 5'(({1'b0, insertions} + 6'd1) >> 1) + {4'd0, insertion};
  assign booked_deletions  = deletions + {4'd0, deletion};
  assign halved_deletions  = 5'(({1'b0, deletions} + 6'd1) >> 1) + {4'd0, deletion};
  assign booked_pulse_sum  = pulse_sum + pulse_add;
  assign halved_pulse_sum  = (pulse_sum >> 1) + pulse_add;
  assign booked_ipd_sum    = ipd_sum + ipd_add;
  assign halved_ipd_sum    = (ipd_sum >> 1) + ipd_add;

  // The select is written as AND-OR rather than a multiplexer, because
  // synthesis otherwise shares one adder between the two sums and puts the
  // halving decision ahead of its carry chain.
  logic [60:0] booked;
  logic [60:0] halved;

  assign booked = {booked_ipd_sum, booked_pulse_sum, booked_deletions, booked_insertions,
                   booked_count[3], booked_count[2], booked_count[1], booked_count[0]};
  assign halved = {halved_ipd_sum, halved_pulse_sum, halved_deletions, halved_insertions,
                   halved_count[3], halved_count[2], halved_count[1], halved_count[0]};

  assign updated = ({61{halve}} & halved) | ({61{!halve}} & booked);

  // halving rounds every count up, so the total gains half the odd counts
  logic [2:0] odd_counts;
  logic [6:0] halved_total;

  assign odd_counts   = {2'd0, base_count[0][0]} + {2'd0, base_count[1][0]}
                      + {2'd0, base_count[2][0]} + {2'd0, base_count[3][0]};
  assign halved_total = ({1'b0, total} + {4'd0, odd_counts}) >> 1;
  assign new_total    = (({6{halve}} & halved_total[5:0]) | ({6{!halve}} & total)) + {5'd0, base};

endmodule
