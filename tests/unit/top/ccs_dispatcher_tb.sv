// ============================================================================
// ccs_dispatcher_tb.sv: unit bench of the ingress port and dispatcher
// ============================================================================

`timescale 1ns/1ps

module ccs_dispatcher_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ready_enable = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;
  logic [3:0]  beat_valid;
  logic [3:0]  beat_ready = 4'b0;
  logic [63:0] beat_data;
  logic [3:0]  well_open;
  logic        error_fifth_well;
  logic        error_repeated_start;
  logic        error_not_open;

  always #5 clk = !clk;

  ccs_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (ready_enable),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .beat_valid   (head_valid),
    .beat_data    (head_data),
    .beat_pop     (head_pop)
  );

  ccs_dispatcher u_dispatcher (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // Inputs change one time unit after the edge, outputs are sampled mid-cycle
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  function automatic logic [63:0] make_beat(int tag, bit start, bit finish, int serial);
    logic [63:0] beat;
    beat        = '0;
    beat[63:37] = 27'(tag);
    beat[36]    = finish;
    beat[35]    = start;
    beat[34]    = serial[0];
    beat[33:0]  = 34'(serial * 32'h9e37_79b9);
    return beat;
  endfunction

  // --------------------------------------------------------------------------
  // Reference table, applied to beats in link order as they are accepted
  // --------------------------------------------------------------------------

  bit          model_open [4];
  int          model_tag [4];
  logic [63:0] expected [4][$];
  int          expected_fifth = 0;
  int          expected_repeated = 0;
  int          expected_not_open = 0;

  task automatic model_beat(logic [63:0] beat);
    int  tag;
    bit  start;
    bit  finish;
    int  hit;
    int  engine;
    tag    = int'(beat[63:37]);
    start  = beat[35];
    finish = beat[36];
    hit    = -1;
    for (int e = 0; e < 4; e++) begin
      if (model_open[e] && model_tag[e] == tag) begin
        hit = e;
      end
    end
    if (start && hit >= 0) begin
      expected_repeated++;
    end else if (start) begin
      engine = -1;
      for (int e = 3; e >= 0; e--) begin
        if (!model_open[e]) begin
          engine = e;
        end
      end
      if (engine < 0) begin
        expected_fifth++;
      end else begin
        expected[engine].push_back(beat);
        model_open[engine] = !finish;
        model_tag[engine]  = tag;
      end
    end else if (hit < 0) begin
      expected_not_open++;
    end else begin
      expected[hit].push_back(beat);
      model_open[hit] = !finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Link driver
  // --------------------------------------------------------------------------

  logic [63:0] link_queue [$];
  int          idle_percent = 0;
  int          accepted = 0;

  initial begin
    bit ready_seen;
    forever begin
      if (link_queue.size() > 0 && ($urandom() % 100) >= 32'(idle_percent)) begin
        in_valid = 1'b1;
        in_data  = link_queue[0];
        @(negedge clk);
        ready_seen = in_ready;
        next_cycle();
        if (ready_seen) begin
          model_beat(link_queue.pop_front());
          accepted++;
        end
      end else begin
        in_valid = 1'b0;
        in_data  = 64'(int'($urandom()));
        next_cycle();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine models and checks
  // --------------------------------------------------------------------------

  int stall_percent [4];
  int received [4];
  int seen_fifth = 0;
  int seen_repeated = 0;
  int seen_not_open = 0;

  initial begin
    logic [3:0]  valid_seen;
    logic [3:0]  ready_seen;
    logic [63:0] data_seen;
    forever begin
      @(negedge clk);
      valid_seen = beat_valid;
      ready_seen = beat_ready;
      data_seen  = beat_data;
      if (rst_n) begin
        if ($countones(valid_seen) > 1) begin
          fail($sformatf("beat_valid %b is not one-hot", valid_seen));
        end
        seen_fifth    += int'(error_fifth_well);
        seen_repeated += int'(error_repeated_start);
        seen_not_open += int'(error_not_open);
      end
      next_cycle();
      for (int e = 0; e < 4; e++) begin
        if (valid_seen[e] & ready_seen[e]) begin
          received[e]++;
          if (expected[e].size() == 0) begin
            fail($sformatf("engine %0d got an unexpected beat %h", e, data_seen));
          end else if (expected[e].pop_front() !== data_seen) begin
            fail($sformatf("engine %0d got beat %h out of order or wrong", e, data_seen));
          end
        end
        beat_ready[e] = ($urandom() % 100) >= 32'(stall_percent[e]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  // Wells from a small tag pool, so that every protocol error occurs
  bit gen_open [int];
  int serial = 0;

  task automatic add_traffic(int beats, int tag_pool, int error_percent);
    int tag;
    int open_count;
    for (int n = 0; n < beats; n++) begin
      tag = int'($urandom() % 32'(tag_pool));
      open_count = 0;
      foreach (gen_open[t]) begin
        open_count += int'(gen_open[t]);
      end
      serial++;
      if (!gen_open.exists(tag)) begin
        gen_open[tag] = 1'b0;
      end
      if (gen_open[tag]) begin
        if (($urandom() % 100) < 32'(error_percent)) begin
          link_queue.push_back(make_beat(tag, 1'b1, 1'b0, serial));
        end else begin
          link_queue.push_back(make_beat(tag, 1'b0, ($urandom() % 8) == 0, serial));
          gen_open[tag] = !link_queue[$][36];
        end
      end else if (($urandom() % 100) < 32'(error_percent)) begin
        link_queue.push_back(make_beat(tag, 1'b0, $urandom() % 2 == 0, serial));
      end else begin
        link_queue.push_back(make_beat(tag, 1'b1, ($urandom() % 10) == 0, serial));
        gen_open[tag] = (open_count < 4) && !link_queue[$][36];
      end
    end
  endtask

  task automatic drain(string name);
    int watchdog;
    watchdog = 0;
    while (link_queue.size() > 0 || head_valid || beat_valid != 4'b0) begin
      next_cycle();
      watchdog++;
      if (watchdog > 200000) begin
        fail($sformatf("%s: link did not drain", name));
        break;
      end
    end
    repeat (2) next_cycle();
    for (int e = 0; e < 4; e++) begin
      if (expected[e].size() != 0) begin
        fail($sformatf("%s: engine %0d is missing %0d beats", name, e, expected[e].size()));
      end
      if (well_open[e] != model_open[e]) begin
        fail($sformatf("%s: well_open[%0d] is %b, expected %b", name, e, well_open[e], model_open[e]));
      end
    end
    if (seen_fifth != expected_fifth || seen_repeated != expected_repeated
        || seen_not_open != expected_not_open) begin
      fail($sformatf("%s: errors %0d/%0d/%0d, expected %0d/%0d/%0d", name, seen_fifth, seen_repeated,
                     seen_not_open, expected_fifth, expected_repeated, expected_not_open));
    end
    $display("%-30s accepted %6d, to engines %5d %5d %5d %5d, errors %4d %4d %4d", name, accepted,
             received[0], received[1], received[2], received[3], seen_fifth, seen_repeated, seen_not_open);
  endtask

  task automatic set_stalls(int percent);
    for (int e = 0; e < 4; e++) begin
      stall_percent[e] = percent;
    end
  endtask

  int start_accepted;
  int start_cycle;
  int cycles;

  initial begin
    set_stalls(0);

    // in_ready follows ready_enable and the reset
    repeat (3) next_cycle();
    @(negedge clk);
    if (in_ready) begin
      fail("in_ready high in reset");
    end
    rst_n = 1'b1;
    next_cycle();
    @(negedge clk);
    if (in_ready) begin
      fail("in_ready high before ready_enable");
    end
    next_cycle();
    ready_enable = 1'b1;
    next_cycle();
    @(negedge clk);
    if (!in_ready) begin
      fail("in_ready low one cycle after ready_enable");
    end

    // Four wells, one beat per cycle, engines always ready
    for (int tag = 0; tag < 4; tag++) begin
      serial++;
      link_queue.push_back(make_beat(100 + tag, 1'b1, 1'b0, serial));
    end
    for (int n = 0; n < 400; n++) begin
      serial++;
      link_queue.push_back(make_beat(100 + n % 4, 1'b0, n >= 396, serial));
    end
    next_cycle();
    start_accepted = accepted;
    start_cycle    = int'($time / 10);
    drain("interleaved, full rate");
    cycles = int'($time / 10) - start_cycle;
    if (accepted - start_accepted != 404 || cycles > 404 + 12) begin
      fail($sformatf("404 beats took %0d cycles", cycles));
    end

    // Engine choice: the lowest free engine takes a new well
    set_stalls(100);
    serial++;
    link_queue.push_back(make_beat(7, 1'b1, 1'b0, serial));
    serial++;
    link_queue.push_back(make_beat(8, 1'b1, 1'b0, serial));
    serial++;
    link_queue.push_back(make_beat(7, 1'b0, 1'b1, serial));
    serial++;
    link_queue.push_back(make_beat(9, 1'b1, 1'b0, serial));
    repeat (30) next_cycle();
    if (well_open != 4'b0011 || beat_valid != 4'b0001) begin
      fail($sformatf("well_open %b, beat_valid %b after the engine-choice beats", well_open, beat_valid));
    end
    set_stalls(0);
    drain("engine choice");
    if (received[0] < 3 || well_open != 4'b0011) begin
      fail("well 9 did not take engine 0 after well 7 closed");
    end
    serial++;
    link_queue.push_back(make_beat(8, 1'b0, 1'b1, serial));
    serial++;
    link_queue.push_back(make_beat(9, 1'b0, 1'b1, serial));
    drain("close");

    // Ten back-to-back errors of each kind pass at one per cycle, with every
    // engine stalled and four wells open
    set_stalls(100);
    for (int tag = 0; tag < 4; tag++) begin
      serial++;
      link_queue.push_back(make_beat(200 + tag, 1'b1, 1'b0, serial));
    end
    repeat (20) next_cycle();
    set_stalls(0);
    repeat (20) next_cycle();
    set_stalls(100);
    for (int n = 0; n < 10; n++) begin
      serial++;
      link_queue.push_back(make_beat(300 + n, 1'b1, 1'b0, serial));
    end
    for (int n = 0; n < 10; n++) begin
      serial++;
      link_queue.push_back(make_beat(200 + n % 4, 1'b1, 1'b0, serial));
    end
    for (int n = 0; n < 10; n++) begin
      serial++;
      link_queue.push_back(make_beat(300 + n, 1'b0, 1'b0, serial));
    end
    start_accepted = accepted;
    start_cycle    = int'($time / 10);
    while (link_queue.size() > 0 && int'($time / 10) - start_cycle < 100) begin
      next_cycle();
    end
    cycles = int'($time / 10) - start_cycle;
    if (accepted - start_accepted != 30 || cycles > 32) begin
      fail($sformatf("30 errors took %0d cycles with stalled engines", cycles));
    end
    set_stalls(0);
    for (int tag = 0; tag < 4; tag++) begin
      serial++;
      link_queue.push_back(make_beat(200 + tag, 1'b0, 1'b1, serial));
    end
    drain("back-to-back errors");
    foreach (gen_open[t]) begin
      gen_open[t] = 1'b0;
    end

    // Random traffic with every error and engine stalls
    set_stalls(0);
    idle_percent = 10;
    add_traffic(3000, 6, 5);
    drain("random, no stalls");
    set_stalls(60);
    add_traffic(3000, 7, 10);
    drain("random, stalls");
    stall_percent[0] = 95;
    stall_percent[1] = 0;
    stall_percent[2] = 30;
    stall_percent[3] = 80;
    idle_percent = 0;
    add_traffic(3000, 5, 3);
    drain("random, uneven stalls");

    // A core reset empties the table and the stages
    set_stalls(100);
    add_traffic(40, 6, 0);
    repeat (30) next_cycle();
    rst_n        = 1'b0;
    ready_enable = 1'b0;
    link_queue.delete();
    repeat (8) next_cycle();
    @(negedge clk);
    if (in_ready || head_valid || beat_valid != 4'b0 || well_open != 4'b0) begin
      fail("state left after reset");
    end
    for (int e = 0; e < 4; e++) begin
      model_open[e] = 1'b0;
      expected[e].delete();
    end
    foreach (gen_open[t]) begin
      gen_open[t] = 1'b0;
    end
    next_cycle();
    rst_n        = 1'b1;
    ready_enable = 1'b1;
    set_stalls(20);
    add_traffic(1000, 6, 5);
    drain("after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
