// ============================================================================
// ccs_tb_stream.sv: stream port checker against the model's packets
// ============================================================================

module ccs_tb_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [255:0] m_axis_tdata,
  input  logic [31:0]  m_axis_tkeep,
  input  logic         m_axis_tlast,
  input  logic         in_valid,
  input  logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         random_start,
  input  logic         final_check,
  input  logic         counter_clear,
  output int           errors,
  output logic         broken,
  output int           outstanding,
  output int           required_left,
  output int           quiet_cycles,
  output int           beats,
  output int           engine_holds [4],
  output bit           engine_took [4],
  output bit           engine_open [4],
  output bit           random_traffic
);

  localparam int ExpectWords  = 1 << 18;
  localparam int PacketLimit  = 1 << 16;
  localparam int RecordLimit  = 4096;
  localparam int ReportLimit  = 10;

  // --------------------------------------------------------------------------
  // Packets from the model
  // --------------------------------------------------------------------------

  logic [135:0] expect_memory [0:ExpectWords-1];
  int           packet_count                 = 0;
  int           optional_count               = 0;
  int           packet_first  [PacketLimit];
  int           packet_length [PacketLimit];
  bit           packet_optional [PacketLimit];
  bit           packet_arrived  [PacketLimit];
  int           packet_next   [PacketLimit];
  int           packet_well   [PacketLimit];
  int           key_first [logic [37:0]];
  int           key_last  [logic [37:0]];

  // the packets of one well follow each other, the last one flagged
  int           well_count                   = 0;
  int           well_first    [PacketLimit];
  int           well_size     [PacketLimit];
  logic [26:0]  well_tag      [PacketLimit];
  bit           well_closed                  = 1'b1;

  int           error_count    = 0;
  bit           load_broken    = 1'b0;
  int           left_count     = 0;
  int           waiting_count  = 0;

  function automatic void report(input string text);
    error_count++;
    if (error_count <= ReportLimit)
      $display("ERROR [%t] stream: %s", $realtime, text);
  endfunction

  function automatic void load_fault(input string text);
    $display("ERROR stream: %s", text);
    error_count++;
    load_broken = 1'b1;
  endfunction

  function automatic logic [37:0] key_of(input logic [127:0] header);
    return {header[26:0], header[39:29]};
  endfunction

  function automatic void add_packet(input int first, input int length, input bit optional);
    logic [127:0] header;
    logic [37:0]  key;
    header = expect_memory[first][127:0];
    key    = key_of(header);
    packet_first[packet_count]    = first;
    packet_length[packet_count]   = length;
    packet_optional[packet_count] = optional;
    packet_arrived[packet_count]  = 1'b0;
    packet_next[packet_count]     = -1;
    if (key_first.exists(key))
      packet_next[key_last[key]] = packet_count;
    else
      key_first[key] = packet_count;
    key_last[key] = packet_count;
    if (optional)
      optional_count++;
    else
      left_count++;
    if (well_closed || well_tag[well_count - 1] != header[26:0]) begin
      well_first[well_count] = packet_count;
      well_size[well_count]  = 0;
      well_tag[well_count]   = header[26:0];
      well_count++;
    end
    well_size[well_count - 1]++;
    well_closed                = header[28];
    packet_well[packet_count]  = well_count - 1;
    packet_count++;
  endfunction

  initial begin
    string        name;
    string        path;
    int           file;
    int           scanned;
    logic [135:0] word_count;
    int           first;
    bit           open;

    errors         = 0;
    broken         = 1'b0;
    engine_holds   = '{4{0}};
    engine_took    = '{4{1'b0}};
    engine_open    = '{4{1'b0}};
    random_traffic = 1'b0;
    outstanding   = 0;
    required_left = 0;
    quiet_cycles  = 0;
    beats         = 0;

    if (!$value$plusargs("test=%s", name))
      name = "";
    path = {"tests/cases/", name, "/expect.hex"};
    file = $fopen(path, "r");
    if (name == "" || file == 0)
      load_fault($sformatf("cannot open %s", path));
    else begin
      scanned = $fscanf(file, "%h", word_count);
      $fclose(file);
      if (scanned != 1)
        load_fault($sformatf("%s has no word count in word 0", path));
      else if (word_count > ExpectWords - 1)
        load_fault($sformatf("%s holds %0d words, the bench has room for %0d",
                             path, word_count, ExpectWords - 1));
    end

    if (!load_broken) begin
      $readmemh(path, expect_memory);
      open  = 1'b0;
      first = 0;
      for (int index = 1; index <= int'(word_count) && !load_broken; index++) begin
        logic [135:0] word;
        word = expect_memory[index];
        if (word[135:132] != 4'h0 || word[130] != 1'b0)
          load_fault($sformatf("%s word %0d has reserved bits set", path, index));
        else if (word[129]) begin
          if (open)
            load_fault($sformatf("%s word %0d opens a packet before the last one closed", path, index));
          else if (word[127:124] != 4'ha)
            load_fault($sformatf("%s word %0d opens a packet with no header", path, index));
          open  = 1'b1;
          first = index;
        end
        else if (!open)
          load_fault($sformatf("%s word %0d lies outside a packet", path, index));
        if (!load_broken && word[128]) begin
          if (int'(expect_memory[first][51:40]) != index - first)
            load_fault($sformatf("%s word %0d: the header counts %0d records, the packet has %0d",
                                 path, first, expect_memory[first][51:40], index - first));
          else if (packet_count == PacketLimit)
            load_fault($sformatf("%s has more than %0d packets", path, PacketLimit));
          else
            add_packet(first, index - first + 1, expect_memory[first][131]);
          open = 1'b0;
        end
      end
      if (!load_broken && open)
        load_fault($sformatf("%s ends inside a packet", path));
      if (!load_broken)
        $display("ccs_tb: %0d records in %0d packets (%0d optional) loaded",
                 word_count, packet_count, optional_count);
    end

    errors        = error_count;
    broken        = load_broken;
    required_left = left_count;
  end

  // --------------------------------------------------------------------------
  // Packet in progress
  // --------------------------------------------------------------------------

  logic [127:0] received [RecordLimit];
  bit           in_packet         = 1'b0;
  int           received_count    = 0;
  int           received_total    = 0;
  bit           unchecked         = 1'b0;
  bit           judged            = 1'b0;
  logic         reset_previous    = 1'b1;
  bit           stall_pending     = 1'b0;
  logic [255:0] stall_data        = '0;
  logic [31:0]  stall_keep        = '0;
  logic         stall_last        = 1'b0;
  int           beat_count        = 0;
  int           idle_count        = 0;
  int           received_packets  = 0;
  int           dropped_packets   = 0;
  int           ignored_packets   = 0;
  int           listed_wells      = 0;
  logic [26:0]  open_tag [4];
  bit           open_slot [4]     = '{4{1'b0}};
  int           hold_tally [4]    = '{4{0}};
  longint       open_cycle [4]    = '{4{0}};
  longint       sample_count      = 0;
  bit           took_well [4]     = '{4{1'b0}};

  function automatic bit same_records(input int packet);
    if (packet_length[packet] != received_count)
      return 1'b0;
    for (int index = 0; index < received_count; index++)
      if (expect_memory[packet_first[packet] + index][127:0] != received[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void arrive(input int packet);
    packet_arrived[packet] = 1'b1;
    if (!packet_optional[packet]) begin
      left_count--;
      if (packet_well[packet] < listed_wells)
        waiting_count--;
    end
  endfunction

  function automatic void describe_difference(input int packet);
    int differing;
    int shown;
    differing = 0;
    shown     = 0;
    if (packet_length[packet] != received_count)
      report($sformatf("packet tag %07x piece %0d has %0d records, the model gives %0d",
                       received[0][26:0], received[0][39:29], received_count, packet_length[packet]));
    for (int index = 0; index < received_count && index < packet_length[packet]; index++) begin
      logic [127:0] wanted;
      wanted = expect_memory[packet_first[packet] + index][127:0];
      if (wanted != received[index]) begin
        differing++;
        if (shown < 3) begin
          shown++;
          report($sformatf("packet tag %07x piece %0d record %0d: model %032x, received %032x",
                           received[0][26:0], received[0][39:29], index, wanted, received[index]));
        end
      end
    end
    if (differing > shown)
      $display("ERROR [%t] stream: packet tag %07x piece %0d differs in %0d records in all",
               $realtime, received[0][26:0], received[0][39:29], differing);
  endfunction

  // The first candidate that matches exactly wins, so a tag that was reused
  // after a core reset can match either its optional or its required packet.
  // A packet that differs still takes its closest candidate, so that a DRAIN
  // goes on and later packets are checked.
  function automatic void close_packet();
    logic [37:0] key;
    int          candidate;
    int          closest;
    key     = key_of(received[0]);
    closest = -1;
    received_packets++;
    if (key_first.exists(key)) begin
      candidate = key_first[key];
      while (candidate >= 0) begin
        if (!packet_arrived[candidate]) begin
          if (same_records(candidate)) begin
            arrive(candidate);
            return;
          end
          if (closest < 0 || (packet_optional[closest] && !packet_optional[candidate]))
            closest = candidate;
        end
        candidate = packet_next[candidate];
      end
    end
    if (unchecked)
      ignored_packets++;
    else if (closest >= 0) begin
      describe_difference(closest);
      arrive(closest);
    end
    else if (key_first.exists(key))
      report($sformatf("packet tag %07x piece %0d arrived again", received[0][26:0], received[0][39:29]));
    else
      report($sformatf("packet tag %07x piece %0d, header %032x, matches no packet of the model",
                       received[0][26:0], received[0][39:29], received[0]));
  endfunction

  function automatic void take_beat();
    int  remaining;
    bit  last_beat;
    bit  half_beat;

    if (!in_packet) begin
      if (m_axis_tdata[127:124] != 4'ha) begin
        report($sformatf("packet opens with record %032x, which is no header", m_axis_tdata[127:0]));
        return;
      end
      in_packet      = 1'b1;
      received_count = 0;
      received_total = int'(m_axis_tdata[51:40]) + 1;
    end

    remaining = received_total - received_count;
    last_beat = remaining <= 2;
    half_beat = remaining == 1;
    received[received_count] = m_axis_tdata[127:0];
    if (!half_beat)
      received[received_count + 1] = m_axis_tdata[255:128];

    if (half_beat && m_axis_tkeep != 32'h0000ffff)
      report($sformatf("half beat of tag %07x has tkeep %08x", received[0][26:0], m_axis_tkeep));
    if (!half_beat && m_axis_tkeep != 32'hffffffff)
      report($sformatf("full beat of tag %07x has tkeep %08x", received[0][26:0], m_axis_tkeep));
    if (half_beat && m_axis_tdata[255:128] != '0)
      report($sformatf("half beat of tag %07x has upper half %032x", received[0][26:0], m_axis_tdata[255:128]));
    if (m_axis_tlast != last_beat)
      report($sformatf("tlast %b on beat %0d of tag %07x, whose header counts %0d records",
                       m_axis_tlast, received_count / 2, received[0][26:0], received_total));

    received_count += half_beat ? 1 : 2;
    if (last_beat) begin
      in_packet = 1'b0;
      close_packet();
    end
  endfunction

  // A well's packets are listed once its end-of-read beat is in, as the
  // model lists them. Protocol errors are replayed so that their beats
  // close nothing. A well takes the lowest free engine, so the slot of the
  // replayed table is the engine.
  function automatic void list_well(input logic [26:0] tag);
    int first;
    if (listed_wells >= well_count || well_tag[listed_wells] != tag)
      return;
    first = well_first[listed_wells];
    for (int packet = first; packet < first + well_size[listed_wells]; packet++)
      if (!packet_optional[packet] && !packet_arrived[packet])
        waiting_count++;
    listed_wells++;
  endfunction

  function automatic void follow_beat(input logic [63:0] beat);
    int slot;
    int free;
    slot = -1;
    free = -1;
    for (int index = 3; index >= 0; index--) begin
      if (open_slot[index] && open_tag[index] == beat[63:37])
        slot = index;
      if (!open_slot[index])
        free = index;
    end
    if (beat[35]) begin
      if (slot >= 0 || free < 0)
        return;
      slot            = free;
      open_slot[slot] = 1'b1;
      open_tag[slot]  = beat[63:37];
      took_well[slot]  = 1'b1;
      open_cycle[slot] = sample_count;
    end
    else if (slot < 0)
      return;
    if (beat[36]) begin
      open_slot[slot] = 1'b0;
      hold_tally[slot] += int'(sample_count - open_cycle[slot]) + 1;
      list_well(beat[63:37]);
    end
  endfunction

  function automatic void list_missing();
    int shown;
    shown = 0;
    for (int packet = 0; packet < packet_count; packet++) begin
      if (!packet_optional[packet] && !packet_arrived[packet]) begin
        logic [127:0] header;
        header = expect_memory[packet_first[packet]][127:0];
        error_count++;
        if (shown < ReportLimit) begin
          shown++;
          $display("ERROR [%t] stream: required packet tag %07x piece %0d (%0d records) never arrived",
                   $realtime, header[26:0], header[39:29], packet_length[packet]);
        end
      end
    end
    if (left_count > shown)
      $display("ERROR [%t] stream: %0d required packets missing in all", $realtime, left_count);
    $display("ccs_tb: stream %0d beats, %0d packets, %0d cut by a reset, %0d ignored after random traffic",
             beat_count, received_packets, dropped_packets, ignored_packets);
  endfunction

  // --------------------------------------------------------------------------
  // Stream rules
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    bit taken;
    taken = 1'b0;
    sample_count++;

    if (judged) begin
      if (!reset_previous && m_axis_tvalid)
        report("m_axis_tvalid high after a clk edge that sampled rst_n low");
      if (stall_pending) begin
        if (!m_axis_tvalid)
          report("m_axis_tvalid fell before m_axis_tready");
        else if (m_axis_tdata != stall_data || m_axis_tkeep != stall_keep || m_axis_tlast != stall_last)
          report("m_axis_tdata, tkeep or tlast changed while tvalid was high and tready low");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        taken = 1'b1;
        beat_count++;
        take_beat();
      end
    end

    stall_pending = judged && rst_n && m_axis_tvalid && !m_axis_tready;
    stall_data    = m_axis_tdata;
    stall_keep    = m_axis_tkeep;
    stall_last    = m_axis_tlast;

    if (random_start)
      unchecked = 1'b1;
    if (in_valid && in_ready && !unchecked)
      follow_beat(in_data);

    if (!rst_n) begin
      if (in_packet)
        dropped_packets++;
      in_packet = 1'b0;
      unchecked = 1'b0;
      judged    = 1'b1;
      open_slot  = '{4{1'b0}};
      took_well  = '{4{1'b0}};
      hold_tally = '{4{0}};
    end
    reset_previous = rst_n;

    if (counter_clear) begin
      hold_tally = '{4{0}};
    end

    if (final_check)
      list_missing();

    idle_count = (taken || in_packet) ? 0 : idle_count + 1;

    errors        <= error_count;
    outstanding   <= waiting_count;
    required_left <= left_count;
    quiet_cycles  <= idle_count;
    beats          <= beat_count;
    engine_holds   <= hold_tally;
    engine_took    <= took_well;
    engine_open    <= open_slot;
    random_traffic <= unchecked;
  end

endmodule
