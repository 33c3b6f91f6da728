// ============================================================================
// fold_front_ingress.sv: beat unpacking and call issue to the matcher
// ============================================================================

module fold_front_ingress #(
  parameter int INFLIGHT = 20
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        head_valid,
  output logic        head_pop,
  input  logic [63:0] head_data,

  input  logic        pending_valid,
  output logic        pending_take,
  input  logic [95:0] pending_adapter,
  input  logic [5:0]  pending_length,
  input  logic [3:0]  pending_limit,

  input  logic [9:0]  next_addr,
  input  logic [9:0]  free_addr,
  input  logic        popped,
  input  logic        event_room,
  input  logic        well_room,

  output logic        call_valid,
  output logic [16:0] call_data,
  output logic        call_first,
  output logic        call_last,
  output logic [95:0] adapter,
  output logic [5:0]  length,
  output logic [3:0]  limit,

  output logic        well_valid,
  output logic [26:0] well_tag,
  output logic        busy
);

  logic        second;
  logic        first;
  logic        last;
  logic        issue;
  logic        may_issue;
  logic [4:0]  inflight;
  logic [4:0]  inflight_next;
  logic [9:0]  used;

  // --------------------------------------------------------------------------
  // Call selection
  // --------------------------------------------------------------------------

  assign first = ~second & head_data[35];
  assign last  = head_data[36] & (second | ~head_data[34]);

  // A new well waits until the previous one has left the matcher and the
  // delay queue, so that both run on one latched configuration.
  assign issue = head_valid & may_issue
               & (~first | (inflight == '0 & pending_valid & well_room));

  assign head_pop     = issue & (second | ~head_data[34]);
  assign pending_take = issue & first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second     <= 1'b0;
      call_valid <= 1'b0;
      well_valid <= 1'b0;
    end else begin
      if (issue) begin
        second <= ~second & head_data[34];
      end
      call_valid <= issue;
      well_valid <= issue & first;
    end
  end

  logic call_clock;
  logic well_clock;

  clock_gate u_call_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (call_clock)
  );

  clock_gate u_well_gate (
    .clk         (clk),
    .enable      (issue & first),
    .test_enable (scan_en),
    .gated_clk   (well_clock)
  );

  always_ff @(posedge call_clock) begin
    call_data  <= second ? head_data[33:17] : head_data[16:0];
    call_first <= first;
    call_last  <= last;
  end

  always_ff @(posedge well_clock) begin
    adapter  <= pending_adapter;
    length   <= pending_length;
    limit    <= pending_limit;
    well_tag <= head_data[63:37];
  end

  // --------------------------------------------------------------------------
  // Credit
  // --------------------------------------------------------------------------

  // Calls between issue and the pass buffer are counted against its free
  // space and against the depth of the delay queue.
  assign inflight_next = inflight + 5'(issue) - 5'(popped);
  assign used          = next_addr - free_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inflight  <= '0;
      may_issue <= 1'b0;
    end else begin
      inflight  <= inflight_next;
      may_issue <= (inflight_next < 5'(INFLIGHT)) & event_room
                 & ((11'(used) + 11'(inflight_next)) < 11'd500);
    end
  end

  assign busy = call_valid | (inflight != '0);

endmodule
