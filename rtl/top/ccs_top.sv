// ============================================================================
// ccs_top.sv: circular-consensus read folder, top level
// ============================================================================

module ccs_top (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,

  input  logic         trc_in_valid,
  input  logic [255:0] trc_in_data,
  output logic         trc_out_valid,
  output logic [255:0] trc_out_data,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // Two stages on the way to the engines and the top's own logic. The third
  // mirrors the stage inside each engine, so that in_ready stays low until
  // the engines have left reset.
  logic reset_stage1_n;
  logic core_rst_n;
  logic reset_stage3_n;

  always_ff @(posedge clk) begin
    reset_stage1_n <= rst_n;
    core_rst_n     <= reset_stage1_n;
    reset_stage3_n <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Ingress and dispatch
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;
  logic [3:0]  beat_valid;
  logic [3:0]  beat_ready;
  logic [63:0] beat_data;
  logic [3:0]  well_open;
  logic        error_fifth_well;
  logic        error_repeated_start;
  logic        error_not_open;

  ccs_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ready_enable (rst_n & reset_stage3_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .beat_valid   (head_valid),
    .beat_data    (head_data),
    .beat_pop     (head_pop)
  );

  ccs_dispatcher u_dispatcher (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .in_valid             (head_valid),
    .in_data              (head_data),
    .in_pop               (head_pop),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .well_open            (well_open),
    .error_fifth_well     (error_fifth_well),
    .error_repeated_start (error_repeated_start),
    .error_not_open       (error_not_open)
  );

  // --------------------------------------------------------------------------
  // Trace bus
  // --------------------------------------------------------------------------

  logic         trace_valid;
  logic [255:0] trace_data;

  // Station 1 faces the input pins and loads every cycle. Station 2 loads
  // only valid words, through a clock gate enabled from station 1's
  // register, so the output pins hold the last valid word.
  ccs_trace_station #(.GATED(1'b0)) u_station1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (trc_in_valid),
    .in_data   (trc_in_data),
    .out_valid (trace_valid),
    .out_data  (trace_data)
  );

  ccs_trace_station u_station2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (trace_valid),
    .in_data   (trace_data),
    .out_valid (trc_out_valid),
    .out_data  (trc_out_data)
  );

  // --------------------------------------------------------------------------
  // Registers and counters
  // --------------------------------------------------------------------------

  logic [95:0]     cfg_adapter;
  logic [5:0]      cfg_adapter_len;
  logic [3:0]      cfg_adapter_limit;
  logic [3:0]      evt_busy;
  logic [3:0][1:0] evt_calls;
  logic [3:0]      evt_pass;
  logic [3:0]      evt_well;
  logic [3:0]      engine_busy;
  logic [4:0]      counter_index;
  logic [31:0]     counter_value;
  logic            counter_clear;

  ccs_regfile u_regfile (
    .aclk              (aclk),
    .s_axil_aresetn    (s_axil_aresetn),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .core_rst_n        (reset_stage1_n),
    .engine_busy       (engine_busy),
    .well_open         (well_open),
    .counter_index     (counter_index),
    .counter_value     (counter_value),
    .counter_clear     (counter_clear),
    .cfg_adapter       (cfg_adapter),
    .cfg_adapter_len   (cfg_adapter_len),
    .cfg_adapter_limit (cfg_adapter_limit)
  );

  ccs_counters u_counters (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .clear                (counter_clear),
    .evt_busy             (evt_busy),
    .evt_calls            (evt_calls),
    .evt_pass             (evt_pass),
    .evt_well             (evt_well),
    .error_fifth_well     (error_fifth_well),
    .error_repeated_start (error_repeated_start),
    .error_not_open       (error_not_open),
    .engine_busy          (engine_busy),
    .read_index           (counter_index),
    .read_data            (counter_value)
  );

  // --------------------------------------------------------------------------
  // Partition scan stages
  // --------------------------------------------------------------------------

  // Chains 0 to 15 pass through one register each way, placed in the spine
  // beside the partitions' scan pins, because the unbuffered routes from the
  // north pins over the partitions take most of a cycle. The stages are
  // plain flops without reset and stay off the top's own chains.
  logic [15:0] scan_in_stage;
  logic [15:0] scan_out_stage;
  logic [15:0] engine_scan_out;

  always_ff @(posedge clk) begin
    scan_in_stage  <= scan_in[15:0];
    scan_out_stage <= engine_scan_out;
  end

  assign scan_out[15:0] = scan_out_stage;

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  logic [3:0]        rec_valid;
  logic [3:0]        rec_ready;
  logic [3:0][127:0] rec_data;
  logic [3:0]        rec_last;

  fold_engine u_eng0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .beat_valid        (beat_valid[0]),
    .beat_ready        (beat_ready[0]),
    .beat_data         (beat_data),
    .rec_valid         (rec_valid[0]),
    .rec_ready         (rec_ready[0]),
    .rec_data          (rec_data[0]),
    .rec_last          (rec_last[0]),
    .cfg_adapter       (cfg_adapter),
    .cfg_adapter_len   (cfg_adapter_len),
    .cfg_adapter_limit (cfg_adapter_limit),
    .cfg_spare         (16'b0),
    .evt_busy          (evt_busy[0]),
    .evt_calls         (evt_calls[0]),
    .evt_pass          (evt_pass[0]),
    .evt_well          (evt_well[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[3:0]),
    .scan_out          (engine_scan_out[3:0])
  );

  fold_engine u_eng1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .beat_valid        (beat_valid[1]),
    .beat_ready        (beat_ready[1]),
    .beat_data         (beat_data),
    .rec_valid         (rec_valid[1]),
    .rec_ready         (rec_ready[1]),
    .rec_data          (rec_data[1]),
    .rec_last          (rec_last[1]),
    .cfg_adapter       (cfg_adapter),
    .cfg_adapter_len   (cfg_adapter_len),
    .cfg_adapter_limit (cfg_adapter_limit),
    .cfg_spare         (16'b0),
    .evt_busy          (evt_busy[1]),
    .evt_calls         (evt_calls[1]),
    .evt_pass          (evt_pass[1]),
    .evt_well          (evt_well[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[7:4]),
    .scan_out          (engine_scan_out[7:4])
  );

  fold_engine u_eng2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .beat_valid        (beat_valid[2]),
    .beat_ready        (beat_ready[2]),
    .beat_data         (beat_data),
    .rec_valid         (rec_valid[2]),
    .rec_ready         (rec_ready[2]),
    .rec_data          (rec_data[2]),
    .rec_last          (rec_last[2]),
    .cfg_adapter       (cfg_adapter),
    .cfg_adapter_len   (cfg_adapter_len),
    .cfg_adapter_limit (cfg_adapter_limit),
    .cfg_spare         (16'b0),
    .evt_busy          (evt_busy[2]),
    .evt_calls         (evt_calls[2]),
    .evt_pass          (evt_pass[2]),
    .evt_well          (evt_well[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[11:8]),
    .scan_out          (engine_scan_out[11:8])
  );

  fold_engine u_eng3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .beat_valid        (beat_valid[3]),
    .beat_ready        (beat_ready[3]),
    .beat_data         (beat_data),
    .rec_valid         (rec_valid[3]),
    .rec_ready         (rec_ready[3]),
    .rec_data          (rec_data[3]),
    .rec_last          (rec_last[3]),
    .cfg_adapter       (cfg_adapter),
    .cfg_adapter_len   (cfg_adapter_len),
    .cfg_adapter_limit (cfg_adapter_limit),
    .cfg_spare         (16'b0),
    .evt_busy          (evt_busy[3]),
    .evt_calls         (evt_calls[3]),
    .evt_pass          (evt_pass[3]),
    .evt_well          (evt_well[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in_stage[15:12]),
    .scan_out          (engine_scan_out[15:12])
  );

  // The top's own chains are stitched in the flow
  assign scan_out[18:16] = 3'b0;

  // --------------------------------------------------------------------------
  // Packer and stream port
  // --------------------------------------------------------------------------

  logic         packed_valid;
  logic         packed_ready;
  logic [255:0] packed_data;
  logic         packed_half;
  logic         packed_last;

  ccs_packer u_packer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .beat_valid (packed_valid),
    .beat_ready (packed_ready),
    .beat_data  (packed_data),
    .beat_half  (packed_half),
    .beat_last  (packed_last)
  );

  ccs_stream_port u_stream_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (packed_valid),
    .beat_ready    (packed_ready),
    .beat_data     (packed_data),
    .beat_half     (packed_half),
    .beat_last     (packed_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
