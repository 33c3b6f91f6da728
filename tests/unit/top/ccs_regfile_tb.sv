// ============================================================================
// ccs_regfile_tb.sv: unit bench of the register file and counters
// ============================================================================

`timescale 1ns/1ps

module ccs_regfile_tb;

  logic            clk = 1'b0;
  logic            aclk = 1'b0;
  logic            aresetn = 1'b0;
  logic            core_rst_n = 1'b0;
  logic            reset_stage1_n = 1'b0;
  logic            reset_stage2_n = 1'b0;

  logic            awvalid = 1'b0;
  logic            awready;
  logic [11:0]     awaddr = '0;
  logic            wvalid = 1'b0;
  logic            wready;
  logic [31:0]     wdata = '0;
  logic [3:0]      wstrb = '0;
  logic            bvalid;
  logic            bready = 1'b0;
  logic [1:0]      bresp;
  logic            arvalid = 1'b0;
  logic            arready;
  logic [11:0]     araddr = '0;
  logic            rvalid;
  logic            rready = 1'b0;
  logic [31:0]     rdata;
  logic [1:0]      rresp;

  logic [3:0]      evt_busy = '0;
  logic [3:0][1:0] evt_calls = '0;
  logic [3:0]      evt_pass = '0;
  logic [3:0]      evt_well = '0;
  logic            error_fifth_well = 1'b0;
  logic            error_repeated_start = 1'b0;
  logic            error_not_open = 1'b0;
  logic [3:0]      well_open = '0;
  logic [3:0]      engine_busy;
  logic [4:0]      counter_index;
  logic [31:0]     counter_value;
  logic            counter_clear;
  logic [95:0]     cfg_adapter;
  logic [5:0]      cfg_adapter_len;
  logic [3:0]      cfg_adapter_limit;

  // aclk rises with every second rising edge of clk
  initial begin
    forever begin
      #5;
      clk  = 1'b1;
      aclk = !aclk;
      #5;
      clk  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_stage1_n <= core_rst_n;
    reset_stage2_n <= reset_stage1_n;
  end

  ccs_regfile u_regfile (
    .aclk              (aclk),
    .s_axil_aresetn    (aresetn),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_awaddr     (awaddr),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_bresp      (bresp),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_araddr     (araddr),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .core_rst_n        (core_rst_n),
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
    .rst_n                (reset_stage2_n),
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

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  task automatic next_acycle();
    @(posedge aclk);
    #1;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // aclk falls on a clk rising edge, so the aclk side is sampled on the last
  // clk falling edge before each aclk rising edge
  task automatic aclk_sample();
    @(negedge clk);
    if (aclk) begin
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shadow of the registers
  // --------------------------------------------------------------------------

  logic [95:0] shadow_adapter = '0;
  logic [5:0]  shadow_len = '0;
  logic [3:0]  shadow_limit = '0;
  realtime     clear_edge = -1.0;

  // A write takes effect at the aclk edge after its acceptance edge
  typedef struct {
    realtime     effect;
    logic [9:0]  word;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_t;

  write_t pending_writes [$];

  task automatic apply_writes(realtime upto);
    while (pending_writes.size() > 0 && pending_writes[0].effect <= upto) begin
      write_t w;
      w = pending_writes.pop_front();
      for (int b = 0; b < 4; b++) begin
        if (w.strobe[b]) begin
          case (w.word)
            10'h004: shadow_adapter[8*b +: 8]      = w.data[8*b +: 8];
            10'h005: shadow_adapter[32 + 8*b +: 8] = w.data[8*b +: 8];
            10'h006: shadow_adapter[64 + 8*b +: 8] = w.data[8*b +: 8];
            default: ;
          endcase
        end
      end
      if (w.word == 10'h003 && w.strobe[0]) begin
        shadow_len = w.data[5:0];
      end
      if (w.word == 10'h003 && w.strobe[1]) begin
        shadow_limit = w.data[11:8];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shadow of the counters
  // --------------------------------------------------------------------------

  // shadow_count and shadow_increment hold the state after the last clk edge
  logic [31:0]      shadow_count [19];
  logic [18:0][1:0] shadow_increment;

  initial begin
    logic [18:0][1:0] increment_in;
    bit               reset_in;
    for (int i = 0; i < 19; i++) begin
      shadow_count[i] = '0;
    end
    shadow_increment = '0;
    forever begin
      @(negedge clk);
      reset_in = !reset_stage2_n;
      for (int e = 0; e < 4; e++) begin
        increment_in[4*e]   = {1'b0, evt_busy[e]};
        increment_in[4*e+1] = evt_calls[e];
        increment_in[4*e+2] = {1'b0, evt_pass[e]};
        increment_in[4*e+3] = {1'b0, evt_well[e]};
      end
      increment_in[16] = {1'b0, error_fifth_well};
      increment_in[17] = {1'b0, error_repeated_start};
      increment_in[18] = {1'b0, error_not_open};
      @(posedge clk);
      #2;
      // Engine events pass the spine registers, and the dispatcher's error
      // strobes come from registers already
      shadow_increment[18:16] = increment_in[18:16];
      for (int i = 0; i < 19; i++) begin
        if (reset_in || ($realtime - 2.0 > clear_edge && $realtime - 2.0 <= clear_edge + 20.0)) begin
          shadow_count[i] = '0;
        end else begin
          shadow_count[i] = shadow_count[i] + 32'(shadow_increment[i]);
        end
      end
      shadow_increment = reset_in ? '0 : increment_in;
    end
  end

  function automatic logic [31:0] expected_value(logic [11:0] address);
    logic [9:0] word;
    logic [3:0] busy;
    bit         core_reset;
    word       = address[11:2];
    busy       = {shadow_increment[12][0], shadow_increment[8][0], shadow_increment[4][0],
                  shadow_increment[0][0]};
    core_reset = !core_rst_n;
    if (word == 10'h000) begin
      return 32'h4343_5301;
    end else if (word == 10'h002) begin
      if (core_reset) begin
        return '0;
      end
      return {20'b0, 1'b0, 3'($countones(well_open)), well_open, busy};
    end else if (word == 10'h003) begin
      return {20'b0, shadow_limit, 2'b0, shadow_len};
    end else if (word >= 10'h004 && word <= 10'h006) begin
      return shadow_adapter[32 * (int'(word) - 4) +: 32];
    end else if (word >= 10'h008 && word <= 10'h00a) begin
      return core_reset ? '0 : shadow_count[16 + int'(word) - 8];
    end else if (word >= 10'h040 && word <= 10'h04f) begin
      return core_reset ? '0 : shadow_count[int'(word) - 'h40];
    end
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  realtime     address_time;
  realtime     data_time;
  logic [31:0] expected_reads [$];
  logic [11:0] expected_addresses [$];
  int          reads_done = 0;
  int          writes_done = 0;
  int          response_percent = 100;

  task automatic send_address(logic [11:0] address, int delay);
    bit ready_seen;
    repeat (delay) next_acycle();
    awvalid = 1'b1;
    awaddr  = address;
    do begin
      aclk_sample();
      ready_seen = awready;
      next_acycle();
    end while (!ready_seen);
    address_time = $realtime - 1.0;
    awvalid      = 1'b0;
    awaddr       = 12'($urandom());
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strobe, int delay);
    bit ready_seen;
    repeat (delay) next_acycle();
    wvalid = 1'b1;
    wdata  = data;
    wstrb  = strobe;
    do begin
      aclk_sample();
      ready_seen = wready;
      next_acycle();
    end while (!ready_seen);
    data_time = $realtime - 1.0;
    wvalid    = 1'b0;
    wdata     = $urandom();
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                       int address_delay = 0, int data_delay = 0);
    write_t  w;
    realtime accepted;
    int      done;
    done = writes_done;
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
    accepted = (address_time > data_time) ? address_time : data_time;
    w.effect = accepted + 20.0;
    w.word   = address[11:2];
    w.data   = data;
    w.strobe = strobe;
    pending_writes.push_back(w);
    if (address[11:2] == 10'h001 && strobe[0] && data[0]) begin
      clear_edge = accepted;
    end
    wait (writes_done > done);
  endtask

  task automatic read(logic [11:0] address, int delay = 0);
    bit ready_seen;
    int done;
    done = reads_done;
    repeat (delay) next_acycle();
    arvalid = 1'b1;
    araddr  = address;
    do begin
      aclk_sample();
      ready_seen = arready;
      if (ready_seen) begin
        apply_writes($realtime);
        expected_reads.push_back(expected_value(address));
        expected_addresses.push_back(address);
      end
      next_acycle();
    end while (!ready_seen);
    arvalid = 1'b0;
    araddr  = 12'($urandom());
    wait (reads_done > done);
  endtask

  // --------------------------------------------------------------------------
  // Responses and slave-side checks
  // --------------------------------------------------------------------------

  initial begin
    bit          rvalid_seen;
    bit          rready_seen;
    bit          bvalid_seen;
    bit          bready_seen;
    logic [31:0] rdata_seen;
    forever begin
      aclk_sample();
      rvalid_seen = rvalid;
      rready_seen = rready;
      bvalid_seen = bvalid;
      bready_seen = bready;
      rdata_seen  = rdata;
      apply_writes($realtime);
      if (aresetn) begin
        if (cfg_adapter !== shadow_adapter || cfg_adapter_len !== shadow_len
            || cfg_adapter_limit !== shadow_limit) begin
          fail($sformatf("cfg bus %h %0d %0d, expected %h %0d %0d", cfg_adapter, cfg_adapter_len,
                         cfg_adapter_limit, shadow_adapter, shadow_len, shadow_limit));
        end
        if (rvalid && bvalid) begin
          fail("read and write responses out together");
        end
        if (rvalid && rresp != 2'b00 || bvalid && bresp != 2'b00) begin
          fail("response not OKAY");
        end
      end
      next_acycle();
      if (rvalid_seen & rready_seen) begin
        reads_done++;
        if (expected_reads.size() == 0) begin
          fail("read response without a request");
        end else begin
          logic [31:0] expect_data;
          logic [11:0] expect_address;
          expect_data    = expected_reads.pop_front();
          expect_address = (expected_addresses.size() > 0) ? expected_addresses.pop_front() : 12'hfff;
          if (rdata_seen !== expect_data) begin
            fail($sformatf("read of %h: data %h, expected %h", expect_address, rdata_seen, expect_data));
          end
        end
      end
      if (bvalid_seen & bready_seen) begin
        writes_done++;
      end
      rready = ($urandom() % 100) < 32'(response_percent);
      bready = ($urandom() % 100) < 32'(response_percent);
    end
  end

  // Once valid, a response holds until it is taken
  initial begin
    bit          rvalid_seen;
    bit          rready_seen;
    bit          bvalid_seen;
    bit          bready_seen;
    logic [31:0] rdata_seen;
    rvalid_seen = 1'b0;
    bvalid_seen = 1'b0;
    forever begin
      aclk_sample();
      if (aresetn && rvalid_seen && !rready_seen && (!rvalid || rdata !== rdata_seen)) begin
        fail("rvalid or rdata changed before the read response was taken");
      end
      if (aresetn && bvalid_seen && !bready_seen && !bvalid) begin
        fail("bvalid dropped before the write response was taken");
      end
      rvalid_seen = rvalid;
      rready_seen = rready;
      bvalid_seen = bvalid;
      bready_seen = bready;
      rdata_seen  = rdata;
    end
  end

  // Cases that the tests must reach
  int same_edge_cases = 0;
  int owed_responses = 0;
  int clear_with_events = 0;

  initial begin
    forever begin
      aclk_sample();
      if (u_regfile.read_take & u_regfile.address_take & u_regfile.data_take) begin
        same_edge_cases++;
      end
      if (u_regfile.response_owed) begin
        owed_responses++;
      end
      if (counter_clear & (evt_calls != '0)) begin
        clear_with_events++;
      end
    end
  end

  // Held-idle outputs while aresetn is low
  initial begin
    bit reset_sampled;
    reset_sampled = 1'b1;
    forever begin
      aclk_sample();
      if (reset_sampled && (awready | wready | arready | bvalid | rvalid)) begin
        fail("AXI4-Lite ready or valid high after an edge that sampled the reset");
      end
      reset_sampled = !aresetn;
    end
  end

  // --------------------------------------------------------------------------
  // Event drivers
  // --------------------------------------------------------------------------

  bit events_on = 1'b0;

  initial begin
    forever begin
      next_cycle();
      if (events_on) begin
        evt_busy             = 4'($urandom());
        for (int e = 0; e < 4; e++) begin
          evt_calls[e] = 2'($urandom() % 3);
        end
        evt_pass             = 4'($urandom() & $urandom());
        evt_well             = 4'($urandom() & $urandom() & $urandom());
        error_fifth_well     = ($urandom() % 4) == 0;
        error_repeated_start = ($urandom() % 4) == 0;
        error_not_open       = ($urandom() % 4) == 0;
        well_open            = 4'($urandom());
      end else begin
        evt_busy             = '0;
        evt_calls            = '0;
        evt_pass             = '0;
        evt_well             = '0;
        error_fifth_well     = 1'b0;
        error_repeated_start = 1'b0;
        error_not_open       = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  logic [11:0] mapped [] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018,
                             12'h020, 12'h024, 12'h028, 12'h100, 12'h104, 12'h108, 12'h10c,
                             12'h114, 12'h124, 12'h138, 12'h13c};
  logic [11:0] unmapped [] = '{12'h01c, 12'h02c, 12'h030, 12'h03c, 12'h040, 12'h0fc,
                               12'h140, 12'h200, 12'h300, 12'h800, 12'hffc};

  function automatic logic [11:0] any_address();
    case ($urandom() % 4)
      0:       return unmapped[$urandom() % unmapped.size()] | 12'($urandom() % 4);
      1:       return 12'h00c | 12'($urandom() % 4);
      default: return mapped[$urandom() % mapped.size()];
    endcase
  endfunction

  initial begin
    // Reset: readies rise in the first aclk cycle, and a read offered then completes
    repeat (3) next_acycle();
    core_rst_n = 1'b1;
    aresetn    = 1'b1;
    next_acycle();
    arvalid    = 1'b1;
    araddr     = 12'h000;
    aclk_sample();
    if (!arready || !awready || !wready) begin
      fail("ready outputs not high in the first aclk cycle after reset");
    end
    expected_reads.push_back(32'h4343_5301);
    next_acycle();
    arvalid = 1'b0;
    rready = 1'b1;
    wait (reads_done == 1);

    // Reset values and the map
    foreach (mapped[i]) begin
      read(mapped[i]);
    end
    foreach (unmapped[i]) begin
      read(unmapped[i]);
    end

    // Full writes, byte strobes, reserved and unused fields
    write(12'h010, 32'h1234_5678, 4'hf);
    write(12'h014, 32'h9abc_def0, 4'hf);
    write(12'h018, 32'h0fed_cba9, 4'hf);
    write(12'h00c, 32'hffff_ffff, 4'hf);
    read(12'h00c);
    write(12'h014, 32'h5555_aaaa, 4'b0101);
    write(12'h018, 32'h7777_1111, 4'b1000);
    write(12'h00c, 32'h0000_0a15, 4'b0001);
    write(12'h00c, 32'h0000_0315, 4'b0010);
    for (int address = 12'h000; address < 12'h020; address += 4) begin
      read(12'(address));
    end

    // Unmapped and unaligned addresses: writes change nothing
    foreach (unmapped[i]) begin
      write(unmapped[i], $urandom(), 4'hf);
    end
    write(12'h011, 32'hcafe_f00d, 4'hf);
    write(12'h00e, 32'h0000_0721, 4'h3);
    for (int address = 12'h000; address < 12'h020; address += 4) begin
      read(12'(address) | 12'($urandom() % 4));
    end

    // Address and data in either order, with gaps, and responses held back
    response_percent = 40;
    write(12'h010, 32'h0102_0304, 4'hf, 3, 0);
    write(12'h010, 32'h0506_0708, 4'hf, 0, 4);
    write(12'h014, 32'h090a_0b0c, 4'hf, 2, 2);
    read(12'h010, 0);
    read(12'h014, 0);

    // Address, data and read offered together: the read is served first
    repeat (10) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [3:0]  strobe;
      address = (($urandom() % 2) == 0) ? 12'h010 : 12'h00c;
      data    = $urandom();
      strobe  = 4'($urandom());
      fork
        write(address, data, strobe, 0, 0);
        read(address, 0);
      join
      read(address, 0);
    end
    fork
      write(12'h018, 32'h2468_ace0, 4'hf, 0, 1);
      read(12'h018, 0);
    join
    fork
      write(12'h018, 32'h1357_9bdf, 4'hf, 1, 0);
      read(12'h018, 1);
    join

    // Random traffic of every kind
    repeat (300) begin
      bit          do_write;
      bit          do_read;
      logic [11:0] write_address;
      logic [11:0] read_address;
      logic [31:0] data;
      logic [3:0]  strobe;
      int          delays [3];
      do_write      = ($urandom() % 3) != 0;
      do_read       = !do_write || (($urandom() % 2) == 0);
      write_address = any_address();
      read_address  = any_address();
      data          = $urandom();
      strobe        = 4'($urandom());
      foreach (delays[i]) begin
        delays[i] = int'($urandom() % 3);
      end
      fork
        begin
          if (do_write) begin
            write(write_address, data, strobe, delays[0], delays[1]);
          end
        end
        begin
          if (do_read) begin
            read(read_address, delays[2]);
          end
        end
      join
    end
    response_percent = 100;

    // Counters with events running, read at every phase
    events_on = 1'b1;
    repeat (200) begin
      read(mapped[7 + ($urandom() % 11)], int'($urandom() % 2));
      if (($urandom() % 8) == 0) begin
        read(12'h008);
      end
      if (($urandom() % 8) == 0) begin
        read(unmapped[$urandom() % unmapped.size()]);
      end
    end

    // Clear through CONTROL, without and with strobe 0
    write(12'h004, 32'h0000_0001, 4'b1110);
    read(12'h104);
    repeat (20) begin
      write(12'h004, 32'h0000_0001, 4'b0001);
      read(mapped[7 + ($urandom() % 11)], int'($urandom() % 2));
      read(12'h004);
    end
    write(12'h004, 32'hffff_fffe, 4'hf);
    read(12'h100);

    // A core reset: counters and status read as zero, registers kept
    fork
      begin
        repeat (3) next_cycle();
        core_rst_n = 1'b0;
        repeat (8) next_cycle();
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) begin
          read(mapped[7 + ($urandom() % 11)]);
          read(12'h008);
        end
      end
    join
    repeat (30) begin
      read(mapped[($urandom() % mapped.size())]);
    end

    // An AXI4-Lite reset in mid-write abandons it and clears the registers
    events_on = 1'b1;
    awvalid = 1'b1;
    awaddr  = 12'h010;
    next_acycle();
    next_acycle();
    aresetn = 1'b0;
    awvalid = 1'b0;
    pending_writes.delete();
    expected_reads.delete();
    expected_addresses.delete();
    repeat (4) next_acycle();
    shadow_adapter = '0;
    shadow_len     = '0;
    shadow_limit   = '0;
    aresetn        = 1'b1;
    next_acycle();
    reads_done  = 0;
    writes_done = 0;
    for (int i = 0; i < mapped.size(); i++) begin
      read(mapped[i]);
    end
    write(12'h00c, 32'h0000_0830, 4'h3);
    read(12'h00c);

    events_on = 1'b0;
    $display("address, data and read on one edge %0d, responses held behind a read %0d, clears with events %0d",
             same_edge_cases, owed_responses, clear_with_events);
    if (same_edge_cases == 0 || owed_responses == 0 || clear_with_events == 0) begin
      fail("a required case was not reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
