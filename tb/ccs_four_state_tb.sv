// ============================================================================
// ccs_four_state_tb.sv: unknown control outputs after each reset
// ============================================================================

`timescale 1ns / 1ps

module ccs_four_state_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam integer RunCycles    = 40000;
  localparam integer WaitCycles   = 4000;
  localparam integer AxiCycles    = 200;
  localparam integer ReportLimit  = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg          clk            = 1'b0;
  reg          aclk           = 1'b0;
  reg          rst_n          = 1'b1;
  reg          s_axil_aresetn = 1'b1;

  reg          in_valid       = 1'b0;
  wire         in_ready;
  reg  [63:0]  in_data        = 64'd0;

  reg          trc_in_valid   = 1'b0;
  reg  [255:0] trc_in_data    = 256'd0;
  wire         trc_out_valid;
  wire [255:0] trc_out_data;

  wire         m_axis_tvalid;
  reg          m_axis_tready  = 1'b1;
  wire [255:0] m_axis_tdata;
  wire [31:0]  m_axis_tkeep;
  wire         m_axis_tlast;

  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [11:0]  s_axil_awaddr  = 12'd0;
  reg          s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  reg  [31:0]  s_axil_wdata   = 32'd0;
  reg  [3:0]   s_axil_wstrb   = 4'd0;
  wire         s_axil_bvalid;
  reg          s_axil_bready  = 1'b0;
  wire [1:0]   s_axil_bresp;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  reg  [11:0]  s_axil_araddr  = 12'd0;
  wire         s_axil_rvalid;
  reg          s_axil_rready  = 1'b0;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;

  reg          scan_en        = 1'b0;
  reg  [18:0]  scan_in        = 19'd0;
  wire [18:0]  scan_out;

  ccs_top dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .trc_in_valid   (trc_in_valid),
    .trc_in_data    (trc_in_data),
    .trc_out_valid  (trc_out_valid),
    .trc_out_data   (trc_out_data),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // 909 ps, with aclk rising on every second rising edge of clk
  always begin
    #0.455 clk = 1'b1;
    aclk = ~aclk;
    #0.454 clk = 1'b0;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  integer cycle         = 0;
  integer error_count   = 0;
  reg     check_idle    = 1'b0;
  reg     check_all     = 1'b0;
  integer stream_beats  = 0;
  integer packets       = 0;
  integer axi_transfers = 0;

  task report(input [8*64-1:0] text);
    begin
      error_count = error_count + 1;
      if (error_count <= ReportLimit)
        $display("ERROR cycle %0d: %0s", cycle, text);
    end
  endtask

  // The outputs that a reset holds idle are known from its first sampled
  // edge, every control output from the end of the first reset on.
  localparam integer Outputs = 12;

  reg [8*16-1:0] output_name [0:Outputs-1];
  integer        first_unknown [0:Outputs-1];
  reg            output_known [0:Outputs-1];
  integer        index;

  initial begin
    output_name[0]  = "in_ready";
    output_name[1]  = "m_axis_tvalid";
    output_name[2]  = "trc_out_valid";
    output_name[3]  = "s_axil_awready";
    output_name[4]  = "s_axil_wready";
    output_name[5]  = "s_axil_bvalid";
    output_name[6]  = "s_axil_arready";
    output_name[7]  = "s_axil_rvalid";
    output_name[8]  = "m_axis_tlast";
    output_name[9]  = "m_axis_tkeep";
    output_name[10] = "s_axil_bresp";
    output_name[11] = "s_axil_rresp";
    for (index = 0; index < Outputs; index = index + 1)
      first_unknown[index] = -1;
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    output_known[0]  = ^in_ready !== 1'bx;
    output_known[1]  = ^m_axis_tvalid !== 1'bx;
    output_known[2]  = ^trc_out_valid !== 1'bx;
    output_known[3]  = ^s_axil_awready !== 1'bx;
    output_known[4]  = ^s_axil_wready !== 1'bx;
    output_known[5]  = ^s_axil_bvalid !== 1'bx;
    output_known[6]  = ^s_axil_arready !== 1'bx;
    output_known[7]  = ^s_axil_rvalid !== 1'bx;
    output_known[8]  = ^m_axis_tlast !== 1'bx;
    output_known[9]  = ^m_axis_tkeep !== 1'bx;
    output_known[10] = ^s_axil_bresp !== 1'bx;
    output_known[11] = ^s_axil_rresp !== 1'bx;
    for (index = 0; index < Outputs; index = index + 1) begin
      if (!output_known[index] && (check_all || (check_idle && index < 8))) begin
        if (first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          $display("ERROR cycle %0d: %0s is unknown", cycle, output_name[index]);
        end
        error_count = error_count + 1;
      end
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      stream_beats = stream_beats + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1)
      packets = packets + 1;
    if (cycle >= RunCycles) begin
      report("watchdog: the run is still going");
      finish_run;
    end
  end

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  integer seed = 32'h5eed1234;

  always @(posedge clk) begin
    #0.2;
    m_axis_tready = ($random(seed) & 3) != 0;
    trc_in_valid  = $random(seed);
    trc_in_data   = {$random(seed), $random(seed), $random(seed), $random(seed),
                     $random(seed), $random(seed), $random(seed), $random(seed)};
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task core_reset(input integer cycles);
    begin
      @(posedge clk) #0.2;
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #0.2 rst_n = 1'b1;
    end
  endtask

  task axi_reset(input integer cycles);
    begin
      @(posedge aclk) #0.2;
      s_axil_aresetn = 1'b0;
      repeat (cycles) @(posedge aclk);
      #0.2 s_axil_aresetn = 1'b1;
    end
  endtask

  task both_resets(input integer cycles);
    begin
      @(posedge aclk) #0.2;
      rst_n          = 1'b0;
      s_axil_aresetn = 1'b0;
      repeat (cycles) @(posedge clk);
      #0.2;
      rst_n          = 1'b1;
      s_axil_aresetn = 1'b1;
    end
  endtask

  // ==========================================================================
  // Ingress
  // ==========================================================================

  // Calls have a seed of their own, so that the wells do not depend on the
  // design's timing.
  integer call_seed = 32'h0ca11ed5;

  function [16:0] random_call(input integer draw);
    random_call = {draw[15:8], 7'd1 + draw[22:16] % 7'd120, draw[1:0]};
  endfunction

  task send_beat(input [63:0] beat);
    integer waited;
    begin
      @(posedge clk) #0.2;
      in_valid = 1'b1;
      in_data  = beat;
      waited   = 0;
      @(negedge clk);
      // an unknown in_ready has been reported, and waiting on it is no use
      while (in_ready === 1'b0 && waited < WaitCycles) begin
        waited = waited + 1;
        @(negedge clk);
      end
      if (waited >= WaitCycles)
        report("in_ready stayed low");
      @(posedge clk) #0.2;
      in_valid = 1'b0;
    end
  endtask

  function [63:0] call_beat(input [26:0] tag, input integer sent, input integer calls);
    reg [16:0] first;
    reg [16:0] second;
    begin
      first     = random_call($random(call_seed));
      second    = sent + 1 < calls ? random_call($random(call_seed)) : 17'd0;
      call_beat = {tag, sent + 2 >= calls, sent == 0, sent + 1 < calls, second, first};
    end
  endfunction

  // a well of random calls that a four-base adapter cuts into short passes
  task send_well(input [26:0] tag, input integer calls);
    integer sent;
    begin
      for (sent = 0; sent < calls; sent = sent + 2)
        send_beat(call_beat(tag, sent, calls));
    end
  endtask

  // three such wells of 40, 31 and 24 calls, interleaved beat by beat
  task send_wells(input [26:0] tag_base);
    integer sent;
    integer well;
    integer calls;
    reg [26:0] tag;
    begin
      for (sent = 0; sent < 40; sent = sent + 2)
        for (well = 0; well < 3; well = well + 1) begin
          calls = well == 0 ? 40 : well == 1 ? 31 : 24;
          tag   = tag_base + well;
          if (sent < calls)
            send_beat(call_beat(tag, sent, calls));
        end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite
  // ==========================================================================

  task axi_write(input [11:0] address, input [31:0] value);
    reg     address_done;
    reg     data_done;
    integer waited;
    begin
      @(posedge aclk) #0.2;
      s_axil_awaddr  = address;
      s_axil_wdata   = value;
      s_axil_wstrb   = 4'hf;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      s_axil_bready  = 1'b1;
      address_done   = 1'b0;
      data_done      = 1'b0;
      waited         = 0;
      while (s_axil_aresetn && waited < AxiCycles && !(address_done && data_done && s_axil_bvalid === 1'b1)) begin
        @(negedge clk);
        if (!aclk) begin
          if (s_axil_awvalid && s_axil_awready === 1'b1)
            address_done = 1'b1;
          if (s_axil_wvalid && s_axil_wready === 1'b1)
            data_done = 1'b1;
          waited = waited + 1;
          if (!(address_done && data_done && s_axil_bvalid === 1'b1)) begin
            @(posedge aclk) #0.2;
            s_axil_awvalid = !address_done;
            s_axil_wvalid  = !data_done;
          end
        end
      end
      @(posedge aclk) #0.2;
      if (s_axil_aresetn && waited >= AxiCycles)
        report("AXI4-Lite write not complete");
      else if (s_axil_aresetn)
        axi_transfers = axi_transfers + 1;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
    end
  endtask

  task axi_read(input [11:0] address);
    reg     address_done;
    integer waited;
    begin
      @(posedge aclk) #0.2;
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = 1'b1;
      address_done   = 1'b0;
      waited         = 0;
      while (s_axil_aresetn && waited < AxiCycles && !(address_done && s_axil_rvalid === 1'b1)) begin
        @(negedge clk);
        if (!aclk) begin
          if (s_axil_arvalid && s_axil_arready === 1'b1)
            address_done = 1'b1;
          waited = waited + 1;
          if (!(address_done && s_axil_rvalid === 1'b1)) begin
            @(posedge aclk) #0.2;
            s_axil_arvalid = !address_done;
          end
        end
      end
      @(posedge aclk) #0.2;
      if (s_axil_aresetn && waited >= AxiCycles)
        report("AXI4-Lite read not complete");
      else if (s_axil_aresetn)
        axi_transfers = axi_transfers + 1;
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
    end
  endtask

  task configure;
    begin
      axi_write(12'h010, 32'h0000_00e4);
      axi_write(12'h00c, 32'h0000_0104);
      axi_read(12'h000);
      axi_read(12'h00c);
    end
  endtask

  // ==========================================================================
  // Normal traffic after a reset
  // ==========================================================================

  integer beats_before;
  integer packets_before;
  integer transfers_before;
  integer phase = 0;

  // Each of the three wells, sent whole, leaves as one packet.
  task traffic(input [26:0] tag_base);
    integer waited;
    begin
      beats_before     = stream_beats;
      packets_before   = packets;
      transfers_before = axi_transfers;
      configure;
      send_wells(tag_base);
      axi_read(12'h008);
      axi_read(12'h104);
      waited = 0;
      while (packets < packets_before + 3 && waited < WaitCycles && m_axis_tvalid !== 1'bx) begin
        @(negedge clk);
        waited = waited + 1;
      end
      phase = phase + 1;
      if (packets < packets_before + 3)
        report("too few packets after the reset");
      if (axi_transfers < transfers_before + 6)
        report("too few AXI4-Lite transfers after the reset");
      $display("four_state: phase %0d, %0d packets in %0d stream beats, %0d AXI4-Lite transfers, cycle %0d",
               phase, packets - packets_before, stream_beats - beats_before, axi_transfers - transfers_before,
               cycle);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task finish_run;
    begin
      for (index = 0; index < Outputs; index = index + 1)
        if (first_unknown[index] < 0)
          $display("four_state: %0s never unknown", output_name[index]);
        else
          $display("four_state: %0s unknown from cycle %0d", output_name[index], first_unknown[index]);
      if (error_count == 0)
        $display("FOUR-STATE PASS");
      else
        $display("FOUR-STATE FAIL (%0d errors)", error_count);
      $finish;
    end
  endtask

  initial begin
    // both resets from power-up, at their minimum lengths
    repeat (2) @(posedge clk);
    fork
      both_resets(8);
      begin
        @(negedge rst_n);
        repeat (2) @(negedge clk);
        check_idle = 1'b1;
      end
    join
    @(negedge clk);
    check_all = 1'b1;
    traffic(27'h0100);

    // core reset alone in mid-traffic
    fork
      send_well(27'h0200, 60);
      begin
        repeat (12) @(posedge clk);
        core_reset(8);
      end
    join
    traffic(27'h0300);

    // AXI4-Lite reset alone during a read
    fork
      axi_read(12'h100);
      begin
        @(posedge aclk);
        axi_reset(4);
      end
    join
    traffic(27'h0400);

    // both resets in mid-traffic
    fork
      send_well(27'h0500, 60);
      begin
        repeat (20) @(posedge clk);
        both_resets(8);
      end
    join
    traffic(27'h0600);

    finish_run;
  end

endmodule
