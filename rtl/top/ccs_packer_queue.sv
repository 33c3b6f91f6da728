// ============================================================================
// ccs_packer_queue.sv: two-bank SRAM beat queue of the packer
// ============================================================================

module ccs_packer_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_half,
  input  logic         write_last,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [255:0] read_data,
  output logic         read_half,
  output logic         read_last,
  output logic         commit
);

  // Pointers count beats: bit 0 is the bank, bits 8:1 the address and bit 9
  // tells a full queue from an empty one.
  logic [9:0] write_pointer;
  logic [9:0] fetch_pointer;
  logic [9:0] commit_pointer;

  // --------------------------------------------------------------------------
  // Word format
  // --------------------------------------------------------------------------

  // Bits 123:122 of every record are zero, so the half and last flags of a
  // beat travel there in its lower record and are cleared on the way out.
  logic [255:0] write_word;

  assign write_word = {write_data[255:124], write_last, write_half, write_data[121:0]};

  // --------------------------------------------------------------------------
  // Read and write scheduling
  // --------------------------------------------------------------------------

  logic         stage_valid;
  logic [255:0] stage_word;
  logic         fetch_available;
  logic         read_drop;
  logic         read_issue;
  logic         write_issue;
  logic         write_direct;
  logic         stage_load;
  logic         same_bank;

  assign same_bank = fetch_pointer[0] == write_pointer[0];

  // A beat that reaches a full stream port is dropped and fetched again from
  // the queue, which still holds it until commit.
  assign read_drop = read_valid & !read_ready;
  assign commit    = read_valid & read_ready;

  // The staged beat always writes, and a read to its bank waits one cycle
  assign read_issue = fetch_available & read_ready & !(stage_valid & same_bank);

  // A new beat that meets a read in its bank is staged
  assign write_direct = write_valid & !stage_valid & !(read_issue & same_bank);
  assign write_issue  = stage_valid | write_direct;
  assign stage_load   = write_valid & (stage_valid | (read_issue & same_bank));

  // Staging register
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= write_word;
  end

  // Pointers. fetch_available is registered to keep the pointer compare off
  // the SRAM enable path.
  logic [9:0] write_pointer_next;
  logic [9:0] fetch_pointer_next;

  assign write_pointer_next = write_pointer + {9'b0, write_issue};
  assign fetch_pointer_next = read_drop ? commit_pointer : fetch_pointer + {9'b0, read_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer   <= 10'd0;
      fetch_pointer   <= 10'd0;
      commit_pointer  <= 10'd0;
      fetch_available <= 1'b0;
    end else begin
      write_pointer   <= write_pointer_next;
      fetch_pointer   <= fetch_pointer_next;
      commit_pointer  <= commit_pointer + {9'b0, commit};
      fetch_available <= fetch_pointer_next != write_pointer_next;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][7:0]    bank_address;
  logic [255:0]       bank_write_data;
  logic [1:0][255:0]  bank_read_data;

  assign bank_write_data = stage_valid ? stage_word : write_word;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]   = write_issue & (write_pointer[0] == 1'(b));
      bank_enable[b]  = bank_write[b] | (read_issue & (fetch_pointer[0] == 1'(b)));
      bank_address[b] = bank_write[b] ? write_pointer[8:1] : fetch_pointer[8:1];
    end
  end

  sram_256x256 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  sram_256x256 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  logic         read_pending;
  logic         read_bank;
  logic [255:0] read_word;
  logic         read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_valid   <= read_pending & !read_drop;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= fetch_pointer[0];
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= bank_read_data[read_bank];
  end

  assign read_data = {read_word[255:124], 2'b00, read_word[121:0]};
  assign read_half = read_word[122];
  assign read_last = read_word[123];

endmodule
