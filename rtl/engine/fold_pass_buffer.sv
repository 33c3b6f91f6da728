// ============================================================================
// fold_pass_buffer.sv: pass buffer SRAM with its port arbitration
// ============================================================================

module fold_pass_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [33:0] write_data,

  input  logic        fix_valid,
  input  logic [7:0]  fix_address,
  output logic        fix_grant,
  output logic        fix_return,
  output logic [16:0] fix_data,

  input  logic        row_start,
  input  logic [9:0]  row_start_addr,
  input  logic [9:0]  row_limit,
  input  logic        row_limit_final,
  output logic        row_valid,
  input  logic        row_ready,
  output logic [16:0] row_call,
  output logic [9:0]  row_addr,

  input  logic        drain_start,
  input  logic [9:0]  drain_start_addr,
  input  logic [9:0]  drain_limit,
  input  logic        drain_limit_final,
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [16:0] drain_call,
  output logic [9:0]  drain_addr,

  input  logic        walk_start,
  input  logic [9:0]  walk_start_addr,
  output logic        walk_valid,
  input  logic        walk_ready,
  output logic [16:0] walk_call,
  output logic [9:0]  walk_addr
);

  localparam logic [1:0] ROW   = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] WALK  = 2'd2;
  localparam logic [1:0] FIX   = 2'd3;

  logic [2:0]  request;
  logic [7:0]  request_word [3];
  logic [2:0]  grant;
  logic [1:0]  last;
  logic        read;
  logic [1:0]  read_user;
  logic [7:0]  address;
  logic [33:0] read_data;
  logic        read_q;
  logic [1:0]  user_q;
  logic        return_valid;
  logic [1:0]  return_user;
  logic [33:0] return_data;

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Writes come first and the word repair read next. The three streams
  // share the remaining cycles in turn after the one served last.
  always_comb begin
    logic [1:0] order [3];
    case (last)
      ROW:     order = '{DRAIN, WALK, ROW};
      DRAIN:   order = '{WALK, ROW, DRAIN};
      default: order = '{ROW, DRAIN, WALK};
    endcase
    grant     = '0;
    read_user = FIX;
    if (!write_valid && !fix_valid) begin
      for (int k = 2; k >= 0; k--) begin
        if (request[order[k]]) begin
          read_user = order[k];
        end
      end
      if (read_user != FIX) begin
        grant[read_user] = 1'b1;
      end
    end
  end

  assign fix_grant = ~write_valid & fix_valid;
  assign read      = fix_grant | (grant != '0);

  always_comb begin
    if (write_valid) begin
      address = write_address;
    end else if (fix_valid) begin
      address = fix_address;
    end else begin
      address = request_word[read_user];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= WALK;
    end else if (grant != '0) begin
      last <= read_user;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM and read return
  // --------------------------------------------------------------------------

  sram_256x34 u_sram (
    .clk        (clk),
    .enable     (write_valid | read),
    .write      (write_valid),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q       <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_q       <= read;
      return_valid <= read_q;
    end
  end

  logic return_clock;

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge clk) begin
    user_q <= fix_grant ? FIX : read_user;
  end

  // SRAM read data is captured before it fans out to the streams
  always_ff @(posedge return_clock) begin
    return_user <= user_q;
    return_data <= read_data;
  end

  assign fix_return = return_valid & (return_user == FIX);
  assign fix_data   = return_data[16:0];

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  fold_pass_buffer_reader #(.DESCENDING(1'b0)) u_row (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (row_start),
    .start_addr   (row_start_addr),
    .limit        (row_limit),
    .limit_final  (row_limit_final),
    .request      (request[ROW]),
    .request_word (request_word[ROW]),
    .grant        (grant[ROW]),
    .return_valid (return_valid & (return_user == ROW)),
    .return_data  (return_data),
    .out_valid    (row_valid),
    .out_ready    (row_ready),
    .out_call     (row_call),
    .out_addr     (row_addr)
  );

  fold_pass_buffer_reader #(.DESCENDING(1'b0)) u_drain (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (drain_start),
    .start_addr   (drain_start_addr),
    .limit        (drain_limit),
    .limit_final  (drain_limit_final),
    .request      (request[DRAIN]),
    .request_word (request_word[DRAIN]),
    .grant        (grant[DRAIN]),
    .return_valid (return_valid & (return_user == DRAIN)),
    .return_data  (return_data),
    .out_valid    (drain_valid),
    .out_ready    (drain_ready),
    .out_call     (drain_call),
    .out_addr     (drain_addr)
  );

  // the walker asks only for calls that the band has already taken
  fold_pass_buffer_reader #(.DESCENDING(1'b1)) u_walk (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (walk_start),
    .start_addr   (walk_start_addr),
    .limit        (walk_start_addr),
    .limit_final  (1'b1),
    .request      (request[WALK]),
    .request_word (request_word[WALK]),
    .grant        (grant[WALK]),
    .return_valid (return_valid & (return_user == WALK)),
    .return_data  (return_data),
    .out_valid    (walk_valid),
    .out_ready    (walk_ready),
    .out_call     (walk_call),
    .out_addr     (walk_addr)
  );

endmodule
