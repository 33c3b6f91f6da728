// ============================================================================
// ccs_packer_tb.sv: unit bench of the packer and the stream port
// ============================================================================

`timescale 1ns/1ps

module ccs_packer_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [3:0]        rec_valid = 4'b0;
  logic [3:0]        rec_ready;
  logic [3:0][127:0] rec_data = '0;
  logic [3:0]        rec_last = 4'b0;
  logic              packed_valid;
  logic              packed_ready;
  logic [255:0]      packed_data;
  logic              packed_half;
  logic              packed_last;
  logic              m_axis_tvalid;
  logic              m_axis_tready = 1'b0;
  logic [255:0]      m_axis_tdata;
  logic [31:0]       m_axis_tkeep;
  logic              m_axis_tlast;

  always #5 clk = !clk;

  ccs_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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
    .core_rst_n    (rst_n),
    .scan_en       (1'b0),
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

  int errors = 0;

  // Inputs change one time unit after the edge, outputs are sampled mid-cycle
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // Records carry engine, packet and index, a type in bits 127:124 and zero in
  // bits 123:108, as the record formats require.
  function automatic logic [127:0] make_record(int engine, int packet, int index, int length);
    logic [127:0] word;
    logic [31:0]  mix;
    mix  = 32'(engine * 32'h9e37_79b9) ^ 32'(packet * 32'h85eb_ca6b) ^ 32'(index * 32'hc2b2_ae35);
    word = '0;
    word[127:124] = (index == 0) ? 4'ha : 4'h1;
    word[107:96]  = 12'(length);
    word[95:64]   = mix;
    word[63:32]   = ~mix;
    word[31:16]   = 16'(packet);
    word[15:2]    = 14'(index);
    word[1:0]     = 2'(engine);
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Scenario settings
  // --------------------------------------------------------------------------

  int packet_count [4];
  int max_length = 8;
  int gap_percent = 50;
  int hole_percent = 20;
  int stall_percent = 0;
  int stall_hold = 0;
  bit engines_done [4];
  int sent_packets [4];
  int sent_records = 0;

  // --------------------------------------------------------------------------
  // Engine models
  // --------------------------------------------------------------------------

  // Each engine offers whole packets and may drop rec_valid between records
  task automatic engine_model(int engine, int seed);
    int length;
    int first;
    bit ready_seen;
    first = sent_packets[engine];
    for (int packet = first; packet < first + packet_count[engine]; packet++) begin
      length = 1 + int'(32'(seed + $urandom()) % 32'(max_length));
      while (($urandom() % 100) < 32'(gap_percent)) begin
        next_cycle();
      end
      for (int index = 0; index < length; index++) begin
        if (index > 0) begin
          while (($urandom() % 100) < 32'(hole_percent)) begin
            rec_valid[engine] = 1'b0;
            next_cycle();
          end
        end
        rec_valid[engine] = 1'b1;
        rec_data[engine]  = make_record(engine, packet, index, length);
        rec_last[engine]  = (index == length - 1);
        do begin
          @(negedge clk);
          ready_seen = rec_ready[engine];
          next_cycle();
        end while (!ready_seen);
        sent_records++;
      end
      rec_valid[engine] = 1'b0;
      sent_packets[engine]++;
    end
    engines_done[engine] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Stream consumer and checker
  // --------------------------------------------------------------------------

  int next_packet [4];
  int received_packets = 0;
  int received_records = 0;
  int received_beats = 0;
  logic [127:0] packet_records [$];
  int stall_left = 0;

  task automatic check_packet();
    int engine;
    int packet;
    int length;
    engine = int'(packet_records[0][1:0]);
    packet = next_packet[engine];
    length = int'(packet_records[0][107:96]);
    if (packet_records[0][127:124] != 4'ha) begin
      fail($sformatf("packet does not start with a header: %h", packet_records[0]));
    end
    if (packet_records.size() != length) begin
      fail($sformatf("engine %0d packet %0d has %0d records, expected %0d",
                     engine, packet, packet_records.size(), length));
    end
    for (int index = 0; index < packet_records.size(); index++) begin
      if (packet_records[index] !== make_record(engine, packet, index, length)) begin
        fail($sformatf("engine %0d packet %0d record %0d: got %h expected %h", engine, packet,
                       index, packet_records[index], make_record(engine, packet, index, length)));
      end
    end
    next_packet[engine]++;
    received_packets++;
    packet_records.delete();
  endtask

  initial begin
    bit valid_seen;
    bit ready_seen;
    bit last_seen;
    forever begin
      @(negedge clk);
      valid_seen = m_axis_tvalid;
      ready_seen = m_axis_tready;
      if (valid_seen & ready_seen) begin
        received_beats++;
        packet_records.push_back(m_axis_tdata[127:0]);
        received_records++;
        if (m_axis_tkeep == 32'hffff_ffff) begin
          packet_records.push_back(m_axis_tdata[255:128]);
          received_records++;
        end else if (m_axis_tkeep == 32'h0000_ffff) begin
          if (!m_axis_tlast) begin
            fail("half beat without tlast");
          end
          if (m_axis_tdata[255:128] != '0) begin
            fail("half beat with a non-zero upper record");
          end
        end else begin
          fail($sformatf("tkeep %h", m_axis_tkeep));
        end
      end
      last_seen  = m_axis_tlast;
      next_cycle();
      if (valid_seen & ready_seen & last_seen) begin
        check_packet();
      end
      if (stall_left > 0) begin
        stall_left--;
        m_axis_tready = 1'b0;
      end else if (($urandom() % 100) < 32'(stall_percent)) begin
        stall_left    = stall_hold;
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Protocol monitors
  // --------------------------------------------------------------------------

  int stage_loads = 0;
  int read_drops = 0;
  int blocked_reads = 0;
  int full_cycles = 0;
  int max_occupancy = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n) begin
        if (u_packer.u_queue.stage_load) begin
          stage_loads++;
        end
        if (u_packer.u_queue.read_drop) begin
          read_drops++;
        end
        if (u_packer.u_queue.stage_valid & u_packer.u_queue.same_bank
            & u_packer.u_queue.fetch_available) begin
          blocked_reads++;
        end
        if (u_packer.active & !u_packer.room) begin
          full_cycles++;
        end
        if (int'(u_packer.occupancy) > max_occupancy) begin
          max_occupancy = int'(u_packer.occupancy);
        end
        if (u_packer.occupancy > 10'd512) begin
          fail("occupancy above 512 beats");
        end
        if (10'(u_packer.u_queue.write_pointer - u_packer.u_queue.commit_pointer) > 10'd512) begin
          fail("queue holds more than 512 beats");
        end
      end
    end
  end

  // Grant rule: round robin from the engine after the last one granted, among
  // the engines with rec_valid high, held until the rec_last record is taken
  bit holder_active = 1'b0;
  int holder = 3;

  initial begin
    logic [3:0] valid_seen;
    logic [3:0] ready_seen;
    logic [3:0] last_seen;
    logic [3:0] candidates;
    bit         release_now;
    forever begin
      @(negedge clk);
      valid_seen = rec_valid;
      ready_seen = rec_ready;
      last_seen  = rec_last;
      if (!rst_n) begin
        holder_active = 1'b0;
        holder        = 3;
      end else begin
        if ($countones(ready_seen) > 1) begin
          fail("rec_ready is not one-hot");
        end
        if ((ready_seen != 4'b0) && (!holder_active || !ready_seen[holder])) begin
          fail($sformatf("rec_ready %b without a grant", ready_seen));
        end
        release_now = holder_active & valid_seen[holder] & ready_seen[holder] & last_seen[holder];
        candidates  = valid_seen;
        if (release_now) begin
          candidates[holder] = 1'b0;
        end
        if ((!holder_active || release_now) && (candidates != 4'b0)) begin
          for (int step = 1; step <= 4; step++) begin
            if (candidates[(holder + step) % 4]) begin
              holder = (holder + step) % 4;
              break;
            end
          end
          holder_active = 1'b1;
        end else if (release_now) begin
          holder_active = 1'b0;
        end
      end
      next_cycle();
    end
  end

  // Once valid, a stream beat holds until it is taken
  logic         axis_valid_before;
  logic         axis_ready_before;
  logic [255:0] axis_data_before;

  initial begin
    forever begin
      @(negedge clk);
      axis_valid_before = m_axis_tvalid;
      axis_ready_before = m_axis_tready;
      axis_data_before  = m_axis_tdata;
      @(negedge clk);
      if (rst_n && axis_valid_before && !axis_ready_before) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid dropped before the beat was taken");
        end else if (m_axis_tdata !== axis_data_before) begin
          fail("m_axis_tdata changed while waiting for tready");
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  task automatic run_scenario(string name, int packets, int length, int gap, int hole,
                              int stall, int hold, int seed);
    int start_records;
    int start_time;
    int watchdog;
    for (int e = 0; e < 4; e++) begin
      packet_count[e] = packets;
      engines_done[e] = 1'b0;
    end
    max_length    = length;
    gap_percent   = gap;
    hole_percent  = hole;
    stall_percent = stall;
    stall_hold    = hold;
    start_records = received_records;
    start_time    = int'($time);
    fork
      engine_model(0, seed + 1);
      engine_model(1, seed + 2);
      engine_model(2, seed + 3);
      engine_model(3, seed + 4);
    join_none
    watchdog = 0;
    while (!(engines_done[0] & engines_done[1] & engines_done[2] & engines_done[3]
             & (received_records == sent_records) & (packet_records.size() == 0))) begin
      next_cycle();
      watchdog++;
      if (watchdog > 400000) begin
        fail($sformatf("%s: timed out with %0d of %0d records", name, received_records, sent_records));
        break;
      end
    end
    $display("%-28s records %6d, cycles %6d, stage loads %5d, drops %5d, blocked reads %5d, full %5d, peak %3d",
             name, received_records - start_records, (int'($time) - start_time) / 10,
             stage_loads, read_drops, blocked_reads, full_cycles, max_occupancy);
  endtask

  int base_stage_loads;
  int base_drops;
  int base_full;
  int burst_cycles;
  int burst_beats;

  initial begin
    repeat (4) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    run_scenario("no backpressure", 40, 8, 30, 10, 0, 0, 100);
    run_scenario("random backpressure", 60, 12, 20, 20, 30, 0, 200);
    run_scenario("bursty backpressure", 60, 12, 10, 5, 10, 12, 300);

    run_scenario("one-record packets", 300, 1, 0, 0, 0, 0, 400);

    base_stage_loads = stage_loads;
    run_scenario("one-record packets, stalls", 300, 1, 0, 0, 5, 6, 450);
    if (stage_loads == base_stage_loads) begin
      fail("back-to-back half beats never met a bank conflict");
    end

    base_drops = read_drops;
    run_scenario("alternating tready", 80, 9, 0, 0, 50, 1, 500);
    if (read_drops == base_drops) begin
      fail("no beat was dropped and fetched again");
    end

    // Fill the queue behind a long stall, then drain it at full rate
    base_full = full_cycles;
    stall_percent = 0;
    fork
      begin
        stall_left    = 4000;
        m_axis_tready = 1'b0;
      end
    join
    run_scenario("full queue", 120, 16, 0, 0, 0, 0, 600);
    if (full_cycles == base_full) begin
      fail("the queue never filled");
    end
    if (max_occupancy < 509) begin
      fail($sformatf("peak occupancy %0d, the queue was not used to its depth", max_occupancy));
    end

    // Drain rate: a stalled queue must leave at one beat per cycle
    for (int e = 0; e < 4; e++) begin
      packet_count[e] = 60;
      engines_done[e] = 1'b0;
    end
    max_length   = 16;
    gap_percent  = 0;
    hole_percent = 0;
    stall_left   = 3000;
    fork
      engine_model(0, 701);
      engine_model(1, 702);
      engine_model(2, 703);
      engine_model(3, 704);
    join_none
    wait (stall_left == 0);
    burst_beats  = received_beats;
    burst_cycles = 0;
    repeat (300) begin
      next_cycle();
      burst_cycles++;
    end
    burst_beats = received_beats - burst_beats;
    $display("drain after stall            %0d beats in %0d cycles", burst_beats, burst_cycles);
    if (burst_beats < burst_cycles - 4) begin
      fail("the queue does not drain at one beat per cycle");
    end
    wait (engines_done[0] & engines_done[1] & engines_done[2] & engines_done[3]
          & (received_records == sent_records));
    next_cycle();

    // Core reset in mid-traffic: the stream goes idle and restarts cleanly
    for (int e = 0; e < 4; e++) begin
      packet_count[e] = 20;
      engines_done[e] = 1'b0;
    end
    stall_percent = 0;
    fork
      engine_model(0, 801);
      engine_model(1, 802);
      engine_model(2, 803);
      engine_model(3, 804);
    join_none
    repeat (37) next_cycle();
    rst_n = 1'b0;
    next_cycle();
    if (m_axis_tvalid | (rec_ready != 4'b0)) begin
      fail("outputs not idle after the first reset edge");
    end
    repeat (7) begin
      next_cycle();
      #1;
      if (m_axis_tvalid | (rec_ready != 4'b0)) begin
        fail("outputs not idle during reset");
      end
    end
    disable fork;
    rec_valid = 4'b0;
    next_cycle();
    rst_n = 1'b1;
    packet_records.delete();
    for (int e = 0; e < 4; e++) begin
      next_packet[e]  = 0;
      sent_packets[e] = 0;
    end
    sent_records     = 0;
    received_records = 0;
    repeat (4) next_cycle();
    if (u_packer.occupancy != 10'd0 || m_axis_tvalid) begin
      fail("state left over after reset");
    end
    run_scenario("after reset", 30, 8, 20, 10, 20, 2, 900);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
