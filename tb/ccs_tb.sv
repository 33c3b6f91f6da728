// ============================================================================
// ccs_tb.sv: self-checking top-level testbench of ccs_top
// ============================================================================

`timescale 1ns / 1ps

module ccs_tb;

  // ==========================================================================
  // Limits and operations
  // ==========================================================================

  localparam int StimWords    = 1 << 18;
  localparam int StartCycles  = 16;
  localparam int StallCycles  = 50000;
  localparam int AxiCycles    = 1000;
  localparam int RunCycles    = 4000000;
  localparam int QuietCycles  = 1000;
  localparam int ErrorLimit   = 20;
  localparam int ReportLimit  = 10;
  localparam int FigureLimit  = 2100;

  localparam logic [7:0] OpEnd       = 8'h00;
  localparam logic [7:0] OpBeat      = 8'h01;
  localparam logic [7:0] OpIdle      = 8'h02;
  localparam logic [7:0] OpWrite     = 8'h03;
  localparam logic [7:0] OpRead      = 8'h04;
  localparam logic [7:0] OpCoreReset = 8'h05;
  localparam logic [7:0] OpAxiReset  = 8'h06;
  localparam logic [7:0] OpDrain     = 8'h07;
  localparam logic [7:0] OpReady     = 8'h08;
  localparam logic [7:0] OpBothReset = 8'h09;
  localparam logic [7:0] OpReadReset = 8'h0a;
  localparam logic [7:0] OpRandom    = 8'h0b;
  localparam logic [7:0] OpMeasure   = 8'h0c;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         aclk           = 1'b0;
  logic         drive_strobe   = 1'b0;
  logic         rst_n          = 1'b0;
  logic         s_axil_aresetn = 1'b0;

  logic         in_valid       = 1'b0;
  logic         in_ready;
  logic [63:0]  in_data        = '0;

  logic         trc_in_valid;
  logic [255:0] trc_in_data;
  logic         trc_out_valid;
  logic [255:0] trc_out_data;

  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b1;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en        = 1'b0;
  logic [18:0]  scan_in        = '0;
  logic [18:0]  scan_out;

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
  // Checkers
  // ==========================================================================

  logic random_start  = 1'b0;
  logic final_check   = 1'b0;
  logic counter_clear = 1'b0;
  int   stream_errors;
  logic stream_broken;
  int   stream_outstanding;
  int   stream_required_left;
  int   stream_quiet_cycles;
  int   stream_beats;
  int   engine_holds [4];
  bit   engine_took [4];
  bit   engine_open [4];
  bit   random_epoch;
  int   trace_errors;
  int   trace_words;

  ccs_tb_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .random_start  (random_start),
    .final_check   (final_check),
    .counter_clear (counter_clear),
    .errors        (stream_errors),
    .broken        (stream_broken),
    .outstanding   (stream_outstanding),
    .required_left (stream_required_left),
    .quiet_cycles  (stream_quiet_cycles),
    .beats         (stream_beats),
    .engine_holds  (engine_holds),
    .engine_took   (engine_took),
    .engine_open   (engine_open),
    .random_traffic(random_epoch)
  );

  ccs_tb_trace u_trace (
    .clk           (clk),
    .drive_strobe  (drive_strobe),
    .rst_n         (rst_n),
    .trc_in_valid  (trc_in_valid),
    .trc_in_data   (trc_in_data),
    .trc_out_valid (trc_out_valid),
    .trc_out_data  (trc_out_data),
    .errors        (trace_errors),
    .words         (trace_words)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        test_name      = "";
  logic [95:0]  stim_memory [0:StimWords-1];
  int           stim_count     = 0;
  bit           stim_broken    = 1'b0;
  int           error_count    = 0;
  longint       cycle          = 0;
  int           stall          = 0;
  bit           progress       = 1'b0;
  bit           ending         = 1'b0;
  int           ending_count   = 0;

  function automatic void report(input string text);
    error_count++;
    if (error_count <= ReportLimit)
      $display("ERROR [%t] %s", $realtime, text);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // aclk toggles on every rising edge of clk, so both rise together and
  // aclk has exactly twice the period. Inputs change a quarter period after
  // the rising edge and are sampled at the falling edge, clear of both edges
  // in RTL and in zero-delay netlists.
  initial begin : clock_generator
    real period_ns;
    int  period_ps;
    int  high_ps;
    int  drive_ps;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("ERROR the run has no +period_ns=X");
      $display("BENCH FAIL");
      $error("no clock period");
      $finish;
    end
    period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps   = period_ps / 2;
    drive_ps  = high_ps / 2;

    forever begin
      clk  = 1'b1;
      aclk = ~aclk;
      #(drive_ps * 1ps);
      drive_strobe = 1'b1;
      #((high_ps - drive_ps) * 1ps);
      clk          = 1'b0;
      drive_strobe = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin : load_stimulus
    string        path;
    int           file;
    int           scanned;
    logic [95:0]  word_count;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    path = {"tests/cases/", test_name, "/stim.hex"};
    file = $fopen(path, "r");
    if (test_name == "" || file == 0) begin
      $display("ERROR cannot open %s (select the case with +test=NAME)", path);
      stim_broken = 1'b1;
    end
    else begin
      scanned = $fscanf(file, "%h", word_count);
      $fclose(file);
      if (scanned != 1) begin
        $display("ERROR %s has no word count in word 0", path);
        stim_broken = 1'b1;
      end
      else if (word_count > StimWords - 1) begin
        $display("ERROR %s holds %0d commands, the bench has room for %0d", path, word_count, StimWords - 1);
        stim_broken = 1'b1;
      end
      else begin
        $readmemh(path, stim_memory);
        stim_count = int'(word_count);
        $display("ccs_tb: %0d commands loaded", stim_count);
      end
    end
    if (stim_broken)
      error_count++;
  end

  // ==========================================================================
  // Next values of the inputs
  // ==========================================================================

  logic         next_rst_n      = 1'b0;
  logic         next_aresetn    = 1'b0;
  logic         next_in_valid   = 1'b0;
  logic [63:0]  next_in_data    = '0;
  logic         next_tready     = 1'b1;
  logic         next_awvalid    = 1'b0;
  logic [11:0]  next_awaddr     = '0;
  logic         next_wvalid     = 1'b0;
  logic [31:0]  next_wdata      = '0;
  logic [3:0]   next_wstrb      = '0;
  logic         next_bready     = 1'b0;
  logic         next_arvalid    = 1'b0;
  logic [11:0]  next_araddr     = '0;
  logic         next_rready     = 1'b0;

  always @(posedge drive_strobe) begin
    rst_n          = next_rst_n;
    s_axil_aresetn = next_aresetn;
    in_valid       = next_in_valid;
    in_data        = next_in_data;
    m_axis_tready  = next_tready;
    s_axil_awvalid = next_awvalid;
    s_axil_awaddr  = next_awaddr;
    s_axil_wvalid  = next_wvalid;
    s_axil_wdata   = next_wdata;
    s_axil_wstrb   = next_wstrb;
    s_axil_bready  = next_bready;
    s_axil_arvalid = next_arvalid;
    s_axil_araddr  = next_araddr;
    s_axil_rready  = next_rready;
  end

  // ==========================================================================
  // Ingress and core reset rules
  // ==========================================================================

  logic         reset_previous  = 1'b1;
  int           ready_window    = 0;
  bit           beat_accepted   = 1'b0;
  logic [31:0]  garbage_state   = 32'h1d872b41;

  longint       first_beat_cycle = -1;
  longint       last_beat_cycle  = -1;
  longint       measured_calls   = 0;
  bit           measuring        = 1'b1;
  longint       beats_accepted   = 0;
  longint       stalled_cycles   = 0;
  longint       stalled_run      = 0;
  longint       stalled_longest  = 0;

  function automatic void check_ingress();
    beat_accepted = in_valid && in_ready;

    // link stalls inside the figure's interval
    if (measuring && first_beat_cycle >= 0 && in_valid && !in_ready) begin
      stalled_cycles++;
      stalled_run++;
      if (stalled_run > stalled_longest)
        stalled_longest = stalled_run;
    end
    else
      stalled_run = 0;

    if (!reset_previous && in_ready)
      report("in_ready high after a clk edge that sampled rst_n low");

    if (ready_window > 0) begin
      if (in_ready)
        ready_window = 0;
      else begin
        ready_window--;
        if (ready_window == 0)
          report("in_ready still low four clk cycles after rst_n rose");
      end
    end
    if (!rst_n)
      ready_window = 0;
    else if (!reset_previous)
      ready_window = 4;

    reset_previous = rst_n;
  endfunction

  // ==========================================================================
  // AXI4-Lite master and rules
  // ==========================================================================

  logic [31:0]  axi_state         = 32'h6b8b4567;
  bit           axi_busy          = 1'b0;
  bit           axi_is_read       = 1'b0;
  bit           axi_checked       = 1'b0;
  logic [11:0]  axi_address       = '0;
  logic [31:0]  axi_data          = '0;
  logic [3:0]   axi_strobes       = '0;
  logic [31:0]  axi_mask          = '0;
  bit           address_done      = 1'b0;
  bit           data_done         = 1'b0;
  int           address_delay     = 0;
  int           data_delay        = 0;
  int           axi_wait          = 0;
  logic         aresetn_previous  = 1'b1;
  bit           axi_first_cycle   = 1'b0;
  bit           axi_reset_seen    = 1'b0;
  bit           b_stall           = 1'b0;
  logic [1:0]   b_stall_resp      = '0;
  bit           r_stall           = 1'b0;
  logic [31:0]  r_stall_data      = '0;
  logic [1:0]   r_stall_resp      = '0;
  int           axi_transfers     = 0;
  int           axi_abandoned     = 0;
  logic [31:0]  axi_read_value    = '0;

  function automatic logic [31:0] axi_random();
    axi_state = xorshift(axi_state);
    return axi_state;
  endfunction

  function automatic void axi_drive();
    logic [31:0] draw;
    if (address_delay > 0)
      address_delay--;
    if (data_delay > 0)
      data_delay--;

    next_awvalid = axi_busy && !axi_is_read && !address_done && address_delay == 0;
    next_wvalid  = axi_busy && !axi_is_read && !data_done && data_delay == 0;
    next_arvalid = axi_busy && axi_is_read && !address_done && address_delay == 0;

    draw         = axi_random();
    next_bready  = draw[1:0] != 2'b00;
    next_rready  = draw[3:2] != 2'b00;

    draw         = axi_random();
    next_awaddr  = next_awvalid ? axi_address : draw[11:0];
    next_araddr  = next_arvalid ? axi_address : draw[23:12];
    next_wstrb   = next_wvalid ? axi_strobes : draw[27:24];
    next_wdata   = next_wvalid ? axi_data : axi_random();
  endfunction

  // Called at an aclk sample, so the valids rise in the next aclk cycle.
  function automatic void axi_start(input bit is_read, input logic [11:0] address,
                                    input logic [31:0] value, input logic [3:0] strobes,
                                    input logic [31:0] mask, input bit checked);
    logic [31:0] draw;
    axi_busy      = 1'b1;
    axi_is_read   = is_read;
    axi_checked   = checked;
    axi_address   = address;
    axi_data      = value;
    axi_strobes   = strobes;
    axi_mask      = mask;
    address_done  = 1'b0;
    data_done     = 1'b0;
    axi_wait      = 0;
    address_delay = 0;
    data_delay    = 0;

    // offset the write channels by a cycle now and then, but never on the
    // first access after a reset, which must complete as offered
    draw = axi_random();
    if (!is_read && !axi_first_cycle && draw[2:0] == 3'd6)
      address_delay = 1;
    if (!is_read && !axi_first_cycle && draw[2:0] == 3'd7)
      data_delay = 1;
    address_delay++;
    data_delay++;
    axi_drive();
  endfunction

  function automatic void axi_step();
    bit reset_now;
    bit write_open;
    bit read_open;
    reset_now  = !s_axil_aresetn;
    write_open = axi_busy && !axi_is_read && address_done && data_done;
    read_open  = axi_busy && axi_is_read && address_done;

    // outputs held idle in reset, readies up in the first cycle after it
    if (!aresetn_previous) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        report($sformatf("AXI4-Lite outputs active after an aclk edge that sampled s_axil_aresetn low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    else begin
      if (axi_first_cycle && (!s_axil_arready || (!s_axil_arvalid && !(s_axil_awready && s_axil_wready))))
        report($sformatf("AXI4-Lite readies low in the first aclk cycle after reset (awready %b wready %b arready %b)",
                         s_axil_awready, s_axil_wready, s_axil_arready));
      if (s_axil_bvalid && !write_open)
        report("s_axil_bvalid with no write waiting for its response");
      if (s_axil_rvalid && !read_open)
        report("s_axil_rvalid with no read waiting for its data");
      if (s_axil_bvalid && s_axil_bresp != 2'b00)
        report($sformatf("s_axil_bresp %0d, not OKAY", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp != 2'b00)
        report($sformatf("s_axil_rresp %0d, not OKAY", s_axil_rresp));
      if (b_stall && (!s_axil_bvalid || s_axil_bresp != b_stall_resp))
        report("write response changed while bvalid was high and bready low");
      if (r_stall && (!s_axil_rvalid || s_axil_rdata != r_stall_data || s_axil_rresp != r_stall_resp))
        report("read data changed while rvalid was high and rready low");
    end

    axi_first_cycle = !aresetn_previous && !reset_now && axi_reset_seen;
    b_stall         = !reset_now && aresetn_previous && s_axil_bvalid && !s_axil_bready;
    b_stall_resp    = s_axil_bresp;
    r_stall         = !reset_now && aresetn_previous && s_axil_rvalid && !s_axil_rready;
    r_stall_data    = s_axil_rdata;
    r_stall_resp    = s_axil_rresp;
    aresetn_previous = !reset_now;

    // the bench resets with the slave and forgets its transfer
    if (reset_now) begin
      axi_reset_seen = 1'b1;
      if (axi_busy)
        axi_abandoned++;
      axi_busy = 1'b0;
      axi_drive();
      return;
    end

    // handshakes at this edge
    if (axi_busy) begin
      axi_wait++;
      if (axi_wait > AxiCycles) begin
        report($sformatf("AXI4-Lite %s of 0x%03x not complete after %0d aclk cycles",
                         axi_is_read ? "read" : "write", axi_address, AxiCycles));
        axi_busy = 1'b0;
      end
      else if (axi_is_read) begin
        if (read_open && s_axil_rvalid && s_axil_rready) begin
          axi_read_value = s_axil_rdata;
          if (axi_checked && ((s_axil_rdata ^ axi_data) & axi_mask) != 32'h0)
            report($sformatf("READ 0x%03x returned %08x, the model gives %08x in the bits %08x",
                             axi_address, s_axil_rdata, axi_data, axi_mask));
          axi_busy = 1'b0;
          axi_transfers++;
          progress = 1'b1;
        end
        if (s_axil_arvalid && s_axil_arready)
          address_done = 1'b1;
      end
      else begin
        if (write_open && s_axil_bvalid && s_axil_bready) begin
          if (axi_address[11:2] == 10'h001 && axi_strobes[0] && axi_data[0])
            counter_clear <= 1'b1;
          axi_busy = 1'b0;
          axi_transfers++;
          progress = 1'b1;
        end
        if (s_axil_awvalid && s_axil_awready)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          data_done = 1'b1;
      end
    end
    axi_drive();
  endfunction

  // ==========================================================================
  // Command sequencer
  // ==========================================================================

  int           pc              = 1;
  bit           started         = 1'b0;
  logic [7:0]   op              = OpEnd;
  logic [23:0]  argument        = '0;
  logic [63:0]  data            = '0;
  int           phase           = 0;
  int           count           = 0;
  int           delay           = 0;
  int           ready_percent   = 0;
  logic [31:0]  ready_state     = 32'h1;
  logic [31:0]  random_state    = 32'h1;
  logic [26:0]  random_tags [6];
  bit           random_pending  = 1'b0;
  logic [63:0]  random_beat     = '0;
  bit           axi_sample      = 1'b0;

  function automatic void fetch();
    logic [95:0] word;
    word     = (pc <= stim_count) ? stim_memory[pc] : 96'h0;
    op       = word[95:88];
    argument = word[87:64];
    data     = word[63:0];
    phase    = 0;
    count    = 0;
    delay    = 0;
    started  = 1'b1;
  endfunction

  function automatic void count_beat();
    if (!measuring)
      return;
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    measured_calls += in_data[34] ? 2 : 1;
  endfunction

  function automatic void random_traffic();
    logic [31:0] draw;
    if (random_pending && beat_accepted)
      random_pending = 1'b0;
    random_state = xorshift(random_state);
    draw = random_state;
    if (!random_pending && draw[1:0] != 2'b00) begin
      random_state = xorshift(random_state);
      random_beat  = {random_tags[draw[4:2] % 6], draw[7:5] == 3'd0, draw[10:8] == 3'd0,
                      draw[11], draw[28:12], random_state[16:0]};
      random_pending = 1'b1;
    end
    if (random_pending) begin
      next_in_valid = 1'b1;
      next_in_data  = random_beat;
    end
    if (axi_sample && !axi_busy && draw[31:30] == 2'b00)
      axi_start(1'b1, {3'b000, draw[29], draw[25:20], 2'b00}, '0, '0, '0, 1'b0);
  endfunction

  // Returns 1 when the command has finished at this sample, so that the next
  // one drives the coming cycle.
  function automatic bit run_command();
    case (op)
      OpBeat: begin
        if (phase == 0) begin
          count = int'(argument);
          phase = 1;
        end
        if (phase == 1) begin
          progress = 1'b1;
          if (count > 0) begin
            count--;
            return 1'b0;
          end
          phase = 2;
        end
        else if (beat_accepted) begin
          count_beat();
          return 1'b1;
        end
        next_in_valid = 1'b1;
        next_in_data  = data;
        return 1'b0;
      end

      OpIdle: begin
        if (phase == 0) begin
          count = int'(argument);
          phase = 1;
        end
        progress = 1'b1;
        if (count > 0) begin
          count--;
          return 1'b0;
        end
        return 1'b1;
      end

      OpWrite, OpRead: begin
        if (phase == 0) begin
          if (!axi_sample || axi_busy)
            return 1'b0;
          if (op == OpWrite)
            axi_start(1'b0, argument[11:0], data[31:0], data[35:32], '0, 1'b0);
          else
            axi_start(1'b1, argument[11:0], data[31:0], '0, data[63:32], 1'b1);
          phase = 1;
          return 1'b0;
        end
        return !axi_busy;
      end

      OpCoreReset: begin
        progress = 1'b1;
        if (phase == 0) begin
          next_rst_n = 1'b0;
          count      = int'(argument);
          phase      = 1;
        end
        else if (phase == 1) begin
          if (count > 1)
            count--;
          else begin
            next_rst_n = 1'b1;
            phase      = 2;
          end
        end
        else
          return 1'b1;
        return 1'b0;
      end

      OpAxiReset: begin
        progress = 1'b1;
        if (!axi_sample)
          return 1'b0;
        if (phase == 0) begin
          next_aresetn = 1'b0;
          count        = int'(argument);
          phase        = 1;
        end
        else if (phase == 1) begin
          if (count > 1)
            count--;
          else begin
            next_aresetn = 1'b1;
            phase        = 2;
          end
        end
        else
          return 1'b1;
        return 1'b0;
      end

      OpBothReset: begin
        progress = 1'b1;
        if (phase == 0) begin
          if (!axi_sample)
            return 1'b0;
          next_rst_n   = 1'b0;
          next_aresetn = 1'b0;
          count        = int'(argument);
          phase        = 1;
        end
        else if (phase == 1) begin
          if (count > 1)
            count--;
          else begin
            next_rst_n   = 1'b1;
            next_aresetn = 1'b1;
            phase        = 2;
          end
        end
        else
          return 1'b1;
        return 1'b0;
      end

      OpReadReset: begin
        progress = 1'b1;
        if (phase == 0) begin
          if (!axi_sample || axi_busy)
            return 1'b0;
          axi_start(1'b1, argument[11:0], '0, '0, '0, 1'b0);
          delay = int'(argument[23:16]);
          phase = 1;
        end
        if (phase == 1) begin
          if (delay > 0)
            delay--;
          else begin
            if (data[0])
              next_rst_n = 1'b0;
            if (data[1])
              next_aresetn = 1'b0;
            count = int'(data[15:8]);
            phase = 2;
          end
        end
        else if (phase == 2) begin
          if (count > 1)
            count--;
          else begin
            next_rst_n   = 1'b1;
            next_aresetn = 1'b1;
            phase        = 3;
          end
        end
        else
          return !axi_busy;
        return 1'b0;
      end

      OpReady: begin
        ready_percent = int'(argument);
        ready_state   = (data[31:0] == 32'h0) ? 32'h1 : data[31:0];
        return 1'b1;
      end

      OpDrain: begin
        if (phase == 0) begin
          phase = 1;
          return 1'b0;
        end
        return stream_outstanding == 0;
      end

      OpRandom: begin
        progress = 1'b1;
        if (phase == 0) begin
          random_state = (data[31:0] == 32'h0) ? 32'h1 : data[31:0];
          for (int index = 0; index < 6; index++) begin
            random_state       = xorshift(random_state);
            random_tags[index] = random_state[26:0];
          end
          random_pending = 1'b0;
          random_start  <= 1'b1;
          count          = int'(argument);
          phase          = 1;
        end
        if (phase == 1) begin
          if (count > 0) begin
            count--;
            random_traffic();
            return 1'b0;
          end
          phase = 2;
        end
        return !axi_busy;
      end

      // The figure's interval restarts at the next beat, or ends.
      OpMeasure: begin
        measuring = argument[0];
        if (measuring) begin
          first_beat_cycle = -1;
          last_beat_cycle  = -1;
          measured_calls   = 0;
          stalled_cycles   = 0;
          stalled_run      = 0;
          stalled_longest  = 0;
        end
        return 1'b1;
      end

      OpEnd: begin
        if (phase == 0) begin
          if (stream_required_left != 0 || stream_quiet_cycles < QuietCycles)
            return 1'b0;
          phase = 1;
          count = 0;
        end
        if (phase == 1) begin
          if (!axi_sample || axi_busy)
            return 1'b0;
          if (count > 0)
            busy_reads[count - 1] = axi_read_value;
          if (count < 8) begin
            axi_start(1'b1, 12'h100 + 12'(16 * (count % 4)), '0, '0, '0, 1'b0);
            count++;
            return 1'b0;
          end
          check_busy();
          final_check <= 1'b1;
          count        = 3;
          phase        = 2;
        end
        else begin
          progress = 1'b1;
          count--;
          if (count == 0)
            finish_run();
        end
        return 1'b0;
      end

      default: begin
        report($sformatf("stim.hex command %0d has the unknown operation %02x", pc, op));
        return 1'b1;
      end
    endcase
  endfunction

  // ENG*_BUSY has no exact model value, but an engine that never took a
  // well since the last core reset counts nothing, an engine holds each
  // well at least from its start-of-read beat to its end-of-read beat, and
  // an idle engine stops counting. Each engine is read twice, after the
  // stream has been quiet.
  logic [31:0]  busy_reads [8];

  function automatic void check_busy();
    if (random_epoch)
      return;
    for (int engine = 0; engine < 4; engine++) begin
      logic [31:0] first;
      logic [31:0] second;
      first  = busy_reads[engine];
      second = busy_reads[engine + 4];
      if (!engine_took[engine] && first != 32'h0)
        report($sformatf("ENG%0d_BUSY reads %0d, but the engine took no well since the core reset", engine, first));
      if (engine_took[engine] && longint'(first) < longint'(engine_holds[engine]))
        report($sformatf("ENG%0d_BUSY reads %0d, fewer than the %0d cycles from start to end of read of its wells",
                         engine, first, engine_holds[engine]));
      if (!engine_open[engine] && second != first)
        report($sformatf("ENG%0d_BUSY moved from %0d to %0d while the engine was idle", engine, first, second));
    end
  endfunction

  function automatic void sequence_step();
    next_in_valid = 1'b0;
    garbage_state = xorshift(garbage_state);
    next_in_data  = {garbage_state, xorshift(garbage_state ^ 32'h9e3779b9)};
    for (int guard = 0; guard < 64; guard++) begin
      if (!started)
        fetch();
      if (!run_command())
        break;
      started  = 1'b0;
      progress = 1'b1;
      pc++;
    end
  endfunction

  // ==========================================================================
  // Start, watchdog and verdict
  // ==========================================================================

  // The drain run's figure shows the cost of a lone last well and has no
  // target, so only the sustained runs and the equal wells are held to it.
  function automatic void finish_run();
    int     total;
    string  figure_name;
    bit     figure_held;
    longint figure;
    figure_name = "";
    figure_held = 1'b1;
    if (test_name == "workload" || test_name == "inserts400" || test_name == "inserts2000")
      figure_name = "cycles_per_kbase";
    else if (test_name == "drain") begin
      figure_name = "drain_cycles_per_kbase";
      figure_held = 1'b0;
    end
    else if (test_name == "hazards")
      figure_name = "equal_ends_cycles_per_kbase";
    $display("ccs_tb: %0d clk cycles, %0d beats in, %0d stream beats, %0d trace words, %0d AXI4-Lite transfers (%0d cut by a reset)",
             cycle, beats_accepted, stream_beats, trace_words, axi_transfers, axi_abandoned);
    if (figure_name != "" && measured_calls > 0) begin
      figure = (4000 * (last_beat_cycle - first_beat_cycle + 1) + measured_calls / 2) / measured_calls;
      $display("ccs_tb: link stalled in %0d of %0d cycles of the figure's interval, at most %0d in a row",
               stalled_cycles, last_beat_cycle - first_beat_cycle + 1, stalled_longest);
      $display("FIGURE %s %0d", figure_name, figure);
      if (figure_held && figure > FigureLimit)
        report($sformatf("%s is %0d, above the target of %0d", figure_name, figure, FigureLimit));
    end
    total = error_count + stream_errors + trace_errors;
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors in case %s", total, test_name);
      $finish;
    end
  endfunction

  function automatic void start_ending(input string reason);
    if (ending)
      return;
    if (reason != "")
      report(reason);
    ending       = 1'b1;
    ending_count = 3;
    final_check <= 1'b1;
  endfunction

  // Every check and decision happens here, on the values that the coming
  // rising edge will take.
  always @(negedge clk) begin
    cycle++;
    axi_sample   = !aclk;
    progress     = 1'b0;
    random_start  <= 1'b0;
    final_check   <= 1'b0;
    counter_clear <= 1'b0;

    check_ingress();
    if (beat_accepted)
      beats_accepted++;

    if (axi_sample)
      axi_step();

    if (ending) begin
      ending_count--;
      if (ending_count == 0)
        finish_run();
    end
    else if (stim_broken || stream_broken)
      start_ending("");
    else if (cycle <= StartCycles) begin
      if (cycle == StartCycles) begin
        next_rst_n   = 1'b1;
        next_aresetn = 1'b1;
      end
    end
    else
      sequence_step();

    if (ready_percent == 0)
      next_tready = 1'b1;
    else begin
      ready_state = xorshift(ready_state);
      next_tready = (ready_state % 100) >= ready_percent;
    end

    if (progress || beat_accepted || stream_quiet_cycles == 0)
      stall = 0;
    else
      stall++;
    if (!ending && stall >= StallCycles)
      start_ending($sformatf("watchdog: nothing moved for %0d clk cycles in command %0d (operation %02x)",
                             StallCycles, pc, op));
    if (!ending && cycle >= RunCycles)
      start_ending($sformatf("watchdog: the case is still running after %0d clk cycles", RunCycles));
    if (!ending && error_count + stream_errors + trace_errors >= ErrorLimit)
      start_ending("");
  end

endmodule
