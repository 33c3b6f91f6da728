// ============================================================================
// ccs_regfile.sv: AXI4-Lite register file on aclk
// ============================================================================

module ccs_regfile (
  input  logic        aclk,
  input  logic        s_axil_aresetn,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        core_rst_n,
  input  logic [3:0]  engine_busy,
  input  logic [3:0]  well_open,
  output logic [4:0]  counter_index,
  input  logic [31:0] counter_value,
  output logic        counter_clear,

  output logic [95:0] cfg_adapter,
  output logic [5:0]  cfg_adapter_len,
  output logic [3:0]  cfg_adapter_limit
);

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [9:0] ID_WORD           = 10'h000;
  localparam logic [9:0] CONTROL_WORD      = 10'h001;
  localparam logic [9:0] STATUS_WORD       = 10'h002;
  localparam logic [9:0] ENGINE_CFG_WORD   = 10'h003;
  localparam logic [9:0] ADAPTER0_WORD     = 10'h004;
  localparam logic [9:0] ADAPTER1_WORD     = 10'h005;
  localparam logic [9:0] ADAPTER2_WORD     = 10'h006;
  localparam logic [9:0] ERROR_FIRST_WORD  = 10'h008;
  localparam logic [9:0] ERROR_LAST_WORD   = 10'h00a;
  localparam logic [9:0] ENGINE_FIRST_WORD = 10'h040;
  localparam logic [9:0] ENGINE_LAST_WORD  = 10'h04f;
  localparam logic [31:0] ID_VALUE         = 32'h4343_5301;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  logic        read_take;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic        response_owed;
  logic        write_now;
  logic        rvalid_next;
  logic        bvalid_next;
  logic        address_held_next;
  logic        data_held_next;
  logic        response_owed_next;
  logic        idle_next;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign read_take    = s_axil_arvalid & s_axil_arready;
  assign address_take = s_axil_awvalid & s_axil_awready;
  assign data_take    = s_axil_wvalid & s_axil_wready;

  // A write takes effect on the edge after its address and data are both
  // in. A read taken on the same edge has already sampled its data, so it
  // is served first, and the write response waits for the read response.
  assign write_now = address_held & data_held;

  assign rvalid_next        = read_take | (s_axil_rvalid & !s_axil_rready);
  assign bvalid_next        = (s_axil_bvalid & !s_axil_bready)
                            | (!s_axil_bvalid & (write_now | response_owed) & !rvalid_next);
  assign response_owed_next = (write_now | response_owed) & !bvalid_next;
  assign address_held_next  = (address_held & !write_now) | address_take;
  assign data_held_next     = (data_held & !write_now) | data_take;
  assign idle_next          = !rvalid_next & !bvalid_next & !response_owed_next;

  always_ff @(posedge aclk) begin
    if (!s_axil_aresetn) begin
      s_axil_rvalid  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      response_owed  <= 1'b0;
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      s_axil_rvalid  <= rvalid_next;
      s_axil_bvalid  <= bvalid_next;
      response_owed  <= response_owed_next;
      address_held   <= address_held_next;
      data_held      <= data_held_next;
      s_axil_arready <= idle_next & !(address_held_next & data_held_next);
      s_axil_awready <= idle_next & !address_held_next;
      s_axil_wready  <= idle_next & !data_held_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_take) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (data_take) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!s_axil_aresetn) begin
      cfg_adapter       <= 96'b0;
      cfg_adapter_len   <= 6'b0;
      cfg_adapter_limit <= 4'b0;
    end else if (write_now) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b] & (write_word == ADAPTER0_WORD)) begin
          cfg_adapter[8*b +: 8] <= write_data[8*b +: 8];
        end
        if (write_strobe[b] & (write_word == ADAPTER1_WORD)) begin
          cfg_adapter[32 + 8*b +: 8] <= write_data[8*b +: 8];
        end
        if (write_strobe[b] & (write_word == ADAPTER2_WORD)) begin
          cfg_adapter[64 + 8*b +: 8] <= write_data[8*b +: 8];
        end
      end
      if (write_strobe[0] & (write_word == ENGINE_CFG_WORD)) begin
        cfg_adapter_len <= write_data[5:0];
      end
      if (write_strobe[1] & (write_word == ENGINE_CFG_WORD)) begin
        cfg_adapter_limit <= write_data[11:8];
      end
    end
  end

  // The clear is taken straight from the held write, so the counters clear
  // at both clk edges of the aclk cycle that follows the write's acceptance.
  assign counter_clear = write_now & (write_word == CONTROL_WORD) & write_strobe[0] & write_data[0];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [9:0]  read_word;
  logic        counter_selected;
  logic [31:0] status;
  logic [31:0] read_value;

  assign read_word = s_axil_araddr[11:2];

  assign counter_selected = ((read_word >= ERROR_FIRST_WORD) & (read_word <= ERROR_LAST_WORD))
                          | ((read_word >= ENGINE_FIRST_WORD) & (read_word <= ENGINE_LAST_WORD));

  // Engine counters take indices 0 to 15 and the error counters 16 to 18
  assign counter_index = read_word[6] ? {1'b0, read_word[3:0]} : {3'b100, read_word[1:0]};

  logic [2:0] open_count;

  assign open_count = {2'b0, well_open[0]} + {2'b0, well_open[1]}
                    + {2'b0, well_open[2]} + {2'b0, well_open[3]};
  assign status     = {20'b0, 1'b0, open_count, well_open, engine_busy};

  always_comb begin
    read_value = 32'b0;
    if (counter_selected) begin
      read_value = counter_value;
    end
    case (read_word)
      ID_WORD:         read_value = ID_VALUE;
      STATUS_WORD:     read_value = status;
      ENGINE_CFG_WORD: read_value = {20'b0, cfg_adapter_limit, 2'b0, cfg_adapter_len};
      ADAPTER0_WORD:   read_value = cfg_adapter[31:0];
      ADAPTER1_WORD:   read_value = cfg_adapter[63:32];
      ADAPTER2_WORD:   read_value = cfg_adapter[95:64];
      default:         ;
    endcase
  end

  // Values from the core domain read as zero from the first clk edge that
  // samples rst_n low, because the counters clear only after the reset has
  // passed its two register stages. The registered copy keeps the pin off
  // the read data path.
  always_ff @(posedge aclk) begin
    if (read_take) begin
      if (!core_rst_n & (counter_selected | (read_word == STATUS_WORD))) begin
        s_axil_rdata <= 32'b0;
      end else begin
        s_axil_rdata <= read_value;
      end
    end
  end

endmodule
