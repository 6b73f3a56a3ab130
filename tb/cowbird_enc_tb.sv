// Top-level testbench that holds the stream to the reference model's, which the model decodes back to the coded planes.
module cowbird_enc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int SEGMENT_LIMIT = 128;
  localparam int AXIL_TIMEOUT = 2000;  // cfg_clk cycles
  localparam real LANE_SEGMENT_LIMIT = 13000.0;  // core cycles of one lane for a 12-plane segment

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] INFO = 12'h010;
  localparam logic [11:0] TABLE = 12'h400;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] ABORT_WORD = 32'hFFFF_FFFF;

  // PORTS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [63:0] s_coef_tdata = '0;
  logic s_coef_tvalid = 1'b0;
  logic s_coef_tlast = 1'b0;
  wire s_coef_tready;

  wire [31:0] m_cmp_tdata;
  wire m_cmp_tvalid;
  wire m_cmp_tlast;
  logic m_cmp_tready = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  cowbird_enc dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_coef_tdata(s_coef_tdata),
    .s_coef_tvalid(s_coef_tvalid),
    .s_coef_tlast(s_coef_tlast),
    .s_coef_tready(s_coef_tready),
    .m_cmp_tdata(m_cmp_tdata),
    .m_cmp_tvalid(m_cmp_tvalid),
    .m_cmp_tlast(m_cmp_tlast),
    .m_cmp_tready(m_cmp_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both clocks come from one process so that their rising edges fall in the same time step.
  real period_ns = 8.333;
  longint unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever begin
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // FAILURE AND WATCHDOG
  string test_name = "";
  string case_name = "";
  string stage = "power-up";
  longint unsigned cycle_limit = 100000;
  longint unsigned test_start = 0;
  bit bench_live = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (test %s, stage %s, core cycle %0d)", message, test_name, stage, cycle);
    $fatal(1, "BENCH FAIL");
  endfunction

  // Stall watchdog, so that a hung run fails early
  localparam int STALL_LIMIT = 20000;
  longint unsigned last_progress = 0;
  bit coding = 1'b0;

  always @(posedge core_clk) begin
    if (cycle > test_start + cycle_limit) fail($sformatf("watchdog: no verdict after %0d core cycles", cycle_limit));
    if (coding && cycle > last_progress + longint'(STALL_LIMIT)) fail($sformatf("watchdog: no beat or word moved for %0d core cycles", STALL_LIMIT));
  end

  // A domain enters reset just after the second edge of its clock that samples its port low.
  // Until then its ports work normally, so beats and words can still move after the port falls.
  localparam int RESET_ENTRY = 2;
  int core_reset_edges = 0;

  always @(posedge core_clk) core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;

  function automatic bit core_in_reset();
    return bench_live && core_reset_edges >= RESET_ENTRY;
  endfunction

  // The slave answers SLVERR for an access whose address handshake comes before the fourth
  // cfg_clk edge that samples core_rst_n high.
  localparam int SLAVE_RELEASE = 4;
  int core_release_edges = 0;
  int handshake_edge = 0;  // core_release_edges at the last address handshake

  always @(posedge cfg_clk) core_release_edges <= core_rst_n ? core_release_edges + 1 : 0;

  // The bench acts half a cycle away from the edges: stimulus is stable at every edge, and registered outputs are read settled.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic cfg_edge_point();
    do core_cycles(1); while (cfg_clk !== 1'b1);
  endtask

  task automatic cfg_tick();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  // RANDOM GAPS
  // Own generators, so a run repeats whatever the simulator does with its own seed.
  int unsigned source_random = 32'h1234_5678;
  int unsigned sink_random = 32'h8765_4321;
  int unsigned cfg_random = 32'h0F1E_2D3C;

  function automatic int unsigned step_random(input int unsigned state);
    int unsigned next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // CASE FILES
  logic [67:0] beat_memory [BEAT_DEPTH];
  logic [35:0] expect_memory [EXPECT_DEPTH];
  logic [31:0] index_memory [SEGMENT_LIMIT];
  logic [31:0] table_memory [256];
  logic [31:0] params [8];

  int beat_count = 0;
  int segment_count = 0;
  int dropped_expected = 0;
  int segment_end [SEGMENT_LIMIT];  // beat index after the segment's last beat
  int segment_first [SEGMENT_LIMIT];
  int segment_words [SEGMENT_LIMIT];

  task automatic load_case();
    string folder = {"tests/cases/", case_name, "/"};
    int total = 0;
    int segment = 0;
    int length = 0;

    foreach (beat_memory[i]) beat_memory[i] = '1;
    foreach (expect_memory[i]) expect_memory[i] = '1;
    foreach (index_memory[i]) index_memory[i] = '1;
    foreach (table_memory[i]) table_memory[i] = '1;
    foreach (params[i]) params[i] = '1;
    $readmemh({folder, "beats.hex"}, beat_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    $readmemh({folder, "index.hex"}, index_memory);
    $readmemh({folder, "table.hex"}, table_memory);
    $readmemh({folder, "params.hex"}, params);

    if (params[6] !== 32'd0 || params[7] !== 32'd0) fail({"params.hex of case ", case_name, " is missing or short"});
    beat_count = params[0];
    segment_count = params[1];
    dropped_expected = params[2];
    if (beat_count < 1 || beat_count > BEAT_DEPTH) fail($sformatf("case %s has %0d beats", case_name, beat_count));
    if (segment_count < 1 || segment_count > SEGMENT_LIMIT) fail($sformatf("case %s has %0d segments", case_name, segment_count));
    foreach (table_memory[i])
      if (table_memory[i] === '1) fail({"table.hex of case ", case_name, " is short"});

    // A segment ends at its first tlast or at its 512th beat.
    for (int i = 0; i < beat_count; i++) begin
      if (beat_memory[i][67:65] !== 3'b000) fail($sformatf("beats.hex line %0d is missing or malformed", i));
      length++;
      if (beat_memory[i][64] || length == 512) begin
        if (segment == segment_count) fail("beats.hex has more segments than params.hex");
        segment_end[segment] = i + 1;
        segment++;
        length = 0;
      end
    end
    if (segment != segment_count || segment_end[segment_count - 1] != beat_count)
      fail("beats.hex does not end its segments as params.hex says");

    for (int s = 0; s < segment_count; s++) begin
      segment_first[s] = int'(index_memory[s][31:16]);
      segment_words[s] = int'(index_memory[s][15:0]);
      if (index_memory[s] === '1 || segment_first[s] != total || segment_words[s] < 3)
        fail($sformatf("index.hex entry %0d does not follow the previous one", s));
      total += segment_words[s];
    end
    if (total > EXPECT_DEPTH) fail("expect.hex is larger than the bench holds");
    for (int i = 0; i < total; i++)
      if (expect_memory[i][35:33] !== 3'b000) fail($sformatf("expect.hex line %0d is missing or malformed", i));
    for (int s = 0; s < segment_count; s++) begin
      if (expect_memory[segment_first[s]][30:16] != 15'(s << 8)) fail($sformatf("expect.hex segment %0d does not open with its header", s));
      if (!expect_memory[segment_first[s] + segment_words[s] - 1][32]) fail($sformatf("expect.hex segment %0d does not end with tlast", s));
    end
    $display("case %s: %0d beats, %0d segments, %0d expected words, %0d pad events", case_name, beat_count, segment_count, total, params[3]);
  endtask

  // COEFFICIENT SOURCE
  bit source_on = 1'b0;
  bit source_held = 1'b0;
  bit source_extra = 1'b0;  // offer beat 0 again after the end, as a segment beyond COUNT
  bit source_tail = 1'b0;  // beats up to source_end end a cut segment and count for no segment
  int source_next = 0;
  int source_end = 0;
  int source_after = 0;  // source_end of the whole segments behind the tail
  int source_segment = 0;
  int source_gap_percent = 0;
  int source_gap_left = 0;
  int run_count = 0;
  int segments_taken = 0;
  bit run_open = 1'b0;  // start sent and not all COUNT segments taken
  longint unsigned first_beat_cycle [SEGMENT_LIMIT];  // cycle as read just before the handshake edge

  always @(negedge core_clk) begin
    if (core_in_reset() && s_coef_tready) fail("s_coef_tready is high during core reset");
    if (!source_held) begin
      if (source_gap_left > 0) begin
        source_gap_left--;
      end else begin
        source_random = step_random(source_random);
        if (source_random % 100 < source_gap_percent) source_gap_left = 1 + int'((source_random >> 8) % 12);
      end
      if (source_on && source_next < source_end && source_gap_left == 0) begin
        s_coef_tvalid = 1'b1;
        {s_coef_tlast, s_coef_tdata} = beat_memory[source_next][64:0];
      end else if (source_on && source_next >= source_end && source_extra) begin
        s_coef_tvalid = 1'b1;
        {s_coef_tlast, s_coef_tdata} = beat_memory[0][64:0];
      end else begin
        s_coef_tvalid = 1'b0;
      end
    end
    if (bench_live && !core_in_reset() && s_coef_tvalid && s_coef_tready) begin
      if (!run_open) fail("a coefficient beat was accepted outside the run state or beyond COUNT");
      if (source_next >= source_end) fail("a coefficient beat beyond the run was accepted");
      if (!source_tail && source_next == (source_segment == 0 ? 0 : segment_end[source_segment - 1])) first_beat_cycle[source_segment] = cycle;
      source_next++;
      if (source_tail) begin
        if (source_next == source_end) begin
          source_on = 1'b0;
          source_tail = 1'b0;
          source_next = 0;
          source_end = source_after;
        end
      end else if (source_next == segment_end[source_segment]) begin
        source_segment++;
        segments_taken++;
        if (segments_taken == run_count) run_open = 1'b0;
      end
      source_held = 1'b0;
      last_progress = cycle;
    end else begin
      source_held = s_coef_tvalid;
    end
  end

  task automatic source_load(input int segments);
    source_on = 1'b1;
    source_held = 1'b0;
    source_extra = 1'b0;
    source_tail = 1'b0;
    source_next = 0;
    source_segment = 0;
    source_end = segment_end[segments - 1];
  endtask

  // Beats from first to the end of segment 0, then a pause, then the whole segments
  task automatic source_load_tail(input int first, input int segments);
    source_load(segments);
    source_after = source_end;
    source_tail = 1'b1;
    source_next = first;
    source_end = segment_end[0];
  endtask

  // COMPRESSED STREAM SINK AND CHECK
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STRETCH = 2;
  localparam int SINK_LIMIT = 3;
  localparam int NO_LIMIT = 1 << 30;

  // The merger counts a taken word one cycle after its handshake, from its own register of
  // m_cmp_tready, and ends the abort state in a register set from the count of the last abort
  // word. The output register is empty after a taken abort word, so these gaps hold whatever m_cmp_tready does.
  localparam int ABORT_SPACING = 1;  // idle cycles allowed between abort words
  localparam int ABORT_FOLLOW = 2;  // idle cycles allowed before a waiting word after the last abort word

  int sink_mode = SINK_ALWAYS;
  int sink_low_percent = 0;
  int sink_low_cycles = 0;
  int sink_high_cycles = 0;
  int sink_stretch_left = 0;
  int sink_random_left = 0;
  int sink_word_limit = NO_LIMIT;  // SINK_LIMIT takes words while below both limits
  int sink_segment_limit = NO_LIMIT;
  bit sink_waiting = 1'b0;
  logic [32:0] sink_waiting_word = '0;

  int received [SEGMENT_LIMIT];
  bit packet_open = 1'b0;
  int packet_segment = 0;
  int packet_words = 0;
  int abort_words = 0;  // abort words still to come after a cut packet
  int abort_received = 0;
  bit abort_follow = 1'b0;  // a word waits in the block behind the abort words
  int abort_idle = 0;  // cycles with m_cmp_tvalid low since the last abort word was taken
  int abort_idle_limit = -1;  // -1 while untimed
  int abort_follow_idle = -1;  // idle cycles ahead of the word behind the abort words
  int packet_length = 0;  // words of the open packet, header included
  int packet_promise = 0;  // packet length that its header gives
  bit pass_record = 1'b0;
  bit pass_compare = 1'b0;
  int pass_compared = 0;
  logic [32:0] first_pass [EXPECT_DEPTH];
  int finished_segments = 0;
  int words_accepted = 0;
  longint unsigned finish_cycle [SEGMENT_LIMIT];
  realtime finish_time [SEGMENT_LIMIT];
  longint unsigned last_header_cycle [SEGMENT_LIMIT];  // header of the segment's last packet
  bit last_header_seen [SEGMENT_LIMIT];

  task automatic checker_clear(input int count);
    run_count = count;
    foreach (received[s]) received[s] = 0;
    foreach (last_header_seen[s]) last_header_seen[s] = 1'b0;
    packet_open = 1'b0;
    packet_words = 0;
    finished_segments = 0;
    words_accepted = 0;
  endtask

  function automatic void accept_word(input logic [32:0] word);
    logic [32:0] expected;
    int segment;
    int position;

    // A receiver drops a packet that runs past the length in its header.
    if (abort_words > 0) begin
      if (word !== {abort_words == 1, ABORT_WORD})
        fail($sformatf("word %0b %h came where %0d more abort words were due", word[32], word[31:0], abort_words));
      abort_words--;
      abort_received++;
      packet_length++;
      abort_idle = 0;
      abort_idle_limit = abort_words > 0 ? ABORT_SPACING : abort_follow ? ABORT_FOLLOW : -1;
      if (word[32] && packet_length != packet_promise + 1)
        fail($sformatf("the cut packet is %0d words long and its header promises %0d", packet_length, packet_promise));
      return;
    end
    if (!packet_open) begin
      segment = int'(word[30:24]);
      if (segment >= run_count) fail($sformatf("header %h names segment %0d of a run of %0d", word[31:0], segment, run_count));
      if (received[segment] == segment_words[segment]) fail($sformatf("header %h comes after segment %0d was complete", word[31:0], segment));
      packet_segment = segment;
      packet_open = 1'b1;
      packet_words = 0;
      packet_length = 0;
      packet_promise = word[31] ? 3 + int'(word[15:2]) - 64 * int'(word[23:16]) : 65;
      if (word[31]) begin
        last_header_cycle[segment] = cycle;
        last_header_seen[segment] = 1'b1;
      end
    end
    segment = packet_segment;
    position = segment_first[segment] + received[segment];
    if (pass_record) first_pass[position] = word;
    if (pass_compare) begin
      if (word !== first_pass[position])
        fail($sformatf("segment %0d word %0d is %0b %h, the first pass gave %0b %h", segment, received[segment], word[32], word[31:0],
                       first_pass[position][32], first_pass[position][31:0]));
      pass_compared++;
    end
    expected = expect_memory[position][32:0];
    if (word !== expected)
      fail($sformatf("segment %0d word %0d is %0b %h, expected %0b %h", segment, received[segment], word[32], word[31:0], expected[32], expected[31:0]));
    received[segment]++;
    packet_words++;
    packet_length++;
    if (word[32] && packet_length != packet_promise)
      fail($sformatf("packet of segment %0d is %0d words long and its header promises %0d", segment, packet_length, packet_promise));
    last_progress = cycle;
    words_accepted++;
    if (word[32]) packet_open = 1'b0;
    if (received[segment] == segment_words[segment]) begin
      finish_cycle[finished_segments] = cycle + 1;
      finish_time[finished_segments] = $realtime + period_ns / 2.0;
      finished_segments++;
    end
  endfunction

  // Words owed in the open packet
  function automatic int packet_words_left();
    int position = segment_first[packet_segment] + received[packet_segment];
    int left = 1;

    while (!expect_memory[position][32]) begin
      position++;
      left++;
    end
    return left;
  endfunction

  // A cut packet is closed by one abort word more than the words still owed.
  task automatic cut_core();
    core_rst_n = 1'b0;
    core_cycles(RESET_ENTRY);
    abort_words = packet_open ? packet_words_left() + 1 : 0;
    abort_idle_limit = -1;
    packet_open = 1'b0;
    run_open = 1'b0;
    run_count = 0;
  endtask

  always @(negedge core_clk) begin
    // A design that clears its outputs as soon as the port falls may drop a waiting word early, which only adds to the words owed.
    if (core_in_reset()) begin
      if (m_cmp_tvalid) fail("m_cmp_tvalid is high during core reset");
      sink_waiting = 1'b0;
    end else if (bench_live && core_rst_n) begin
      if (sink_waiting && !m_cmp_tvalid) fail("m_cmp_tvalid was withdrawn before its word was taken");
      if (sink_waiting && {m_cmp_tlast, m_cmp_tdata} !== sink_waiting_word) fail("m_cmp_tdata or m_cmp_tlast changed while the word waited");
    end

    case (sink_mode)
      SINK_RANDOM: begin
        if (sink_random_left > 0) begin
          sink_random_left--;
        end else begin
          sink_random = step_random(sink_random);
          m_cmp_tready = sink_random % 100 >= sink_low_percent;
          sink_random_left = int'((sink_random >> 8) % 24);
        end
      end
      SINK_STRETCH: begin
        if (sink_stretch_left > 0) begin
          sink_stretch_left--;
        end else begin
          m_cmp_tready = !m_cmp_tready;
          sink_stretch_left = m_cmp_tready ? sink_high_cycles : sink_low_cycles;
        end
      end
      SINK_LIMIT: m_cmp_tready = words_accepted < sink_word_limit && finished_segments < sink_segment_limit;
      default: m_cmp_tready = 1'b1;
    endcase

    if (bench_live && !core_in_reset()) begin
      // Idle cycles after an abort word
      if (abort_idle_limit >= 0) begin
        if (m_cmp_tvalid) begin
          if (abort_words == 0) abort_follow_idle = abort_idle;
          abort_idle_limit = -1;
        end else if (++abort_idle > abort_idle_limit) begin
          if (abort_words > 0) fail($sformatf("m_cmp_tvalid stayed low for %0d cycles between abort words, %0d allowed", abort_idle, ABORT_SPACING));
          fail($sformatf("m_cmp_tvalid stayed low for %0d cycles after the last abort word with a word waiting, %0d allowed", abort_idle, ABORT_FOLLOW));
        end
      end
      if (m_cmp_tvalid && m_cmp_tready) accept_word({m_cmp_tlast, m_cmp_tdata});
      sink_waiting = m_cmp_tvalid && !m_cmp_tready;
      sink_waiting_word = {m_cmp_tlast, m_cmp_tdata};
    end
  end

  // AXI4-LITE MASTER
  bit axil_busy = 1'b0;
  int response_gap_percent = 0;
  int response_hold = 0;  // cfg_clk cycles that a response waits before its ready rises
  int core_writes = 0;  // core-domain accesses answered outside a reset
  int core_reads = 0;
  int cfg_reset_ticks = 0;
  bit run_started = 1'b0;  // the last start was answered OKAY

  function automatic bit core_domain(input logic [11:0] address);
    return address[11:2] != IRQ_ENABLE[11:2];
  endfunction

  function automatic bit response_ready();
    cfg_random = step_random(cfg_random);
    return cfg_random % 100 >= response_gap_percent;
  endfunction

  task automatic axil_drop();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axil_busy = 1'b0;
  endtask

  // A cfg reset in mid-access resets this master too, so the access is dropped and reported as abandoned.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response, output bit abandoned);
    int waited = 0;
    int valid_ticks = 0;
    bit seen = 1'b0;
    logic [1:0] seen_response = '0;

    abandoned = 1'b0;
    response = '0;
    axil_busy = 1'b1;
    cfg_tick();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    forever begin
      if (!cfg_rst_n) begin
        axil_drop();
        abandoned = 1'b1;
        return;
      end
      if (s_axil_awready !== s_axil_wready) fail("awready and wready differ while a write is offered");
      if (s_axil_awready) break;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("write to %h was not taken", address));
      cfg_tick();
    end

    handshake_edge = core_rst_n ? core_release_edges + 1 : 0;
    cfg_tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    forever begin
      if (!cfg_rst_n) begin
        axil_drop();
        abandoned = 1'b1;
        return;
      end
      if (seen && (!s_axil_bvalid || s_axil_bresp !== seen_response)) fail("bvalid or bresp changed before the response was taken");
      if (s_axil_bvalid) valid_ticks++;
      s_axil_bready = valid_ticks > response_hold && response_ready();
      if (s_axil_bvalid && s_axil_bready) break;
      seen = s_axil_bvalid;
      seen_response = s_axil_bresp;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("write to %h got no response", address));
      cfg_tick();
    end
    response = s_axil_bresp;

    cfg_tick();
    s_axil_bready = 1'b0;
    if (s_axil_bvalid) fail("bvalid stays high after its response was taken");
    if (core_domain(address) && response != DECERR && core_rst_n) core_writes++;
    axil_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit abandoned);
    int waited = 0;
    int valid_ticks = 0;
    bit seen = 1'b0;
    logic [33:0] seen_response = '0;

    abandoned = 1'b0;
    response = '0;
    data = '0;
    axil_busy = 1'b1;
    cfg_tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      if (!cfg_rst_n) begin
        axil_drop();
        abandoned = 1'b1;
        return;
      end
      if (s_axil_arready) break;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read of %h was not taken", address));
      cfg_tick();
    end

    handshake_edge = core_rst_n ? core_release_edges + 1 : 0;
    cfg_tick();
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      if (!cfg_rst_n) begin
        axil_drop();
        abandoned = 1'b1;
        return;
      end
      if (seen && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== seen_response)) fail("rvalid, rresp or rdata changed before the response was taken");
      if (s_axil_rvalid) valid_ticks++;
      s_axil_rready = valid_ticks > response_hold && response_ready();
      if (s_axil_rvalid && s_axil_rready) break;
      seen = s_axil_rvalid;
      seen_response = {s_axil_rresp, s_axil_rdata};
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read of %h got no response", address));
      cfg_tick();
    end
    response = s_axil_rresp;
    data = s_axil_rdata;

    cfg_tick();
    s_axil_rready = 1'b0;
    if (s_axil_rvalid) fail("rvalid stays high after its response was taken");
    if (core_domain(address) && response != DECERR && core_rst_n) core_reads++;
    axil_busy = 1'b0;
  endtask

  // Stray responses and cfg reset
  always @(negedge core_clk) begin
    if (bench_live && cfg_clk == 1'b0) begin
      if (!cfg_rst_n) begin
        cfg_reset_ticks++;
        if (cfg_reset_ticks > RESET_ENTRY && (s_axil_awready || s_axil_wready || s_axil_arready))
          fail("an AXI4-Lite ready signal is high during cfg reset");
        if (cfg_reset_ticks > RESET_ENTRY && irq) fail("irq stays high during cfg reset");
      end else begin
        cfg_reset_ticks = 0;
        if (!axil_busy && (s_axil_bvalid || s_axil_rvalid)) fail("an AXI4-Lite response came with no access in progress");
      end
      if (run_started && finished_segments < run_count && irq) fail("irq is high before the run finished");
    end
  end

  // REGISTER ACCESS
  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               input logic [1:0] wanted);
    logic [1:0] response;
    bit abandoned;

    axil_write(address, data, strobes, response, abandoned);
    if (abandoned) fail($sformatf("write to %h was cut by a cfg reset", address));
    if (response !== wanted)
      fail($sformatf("write of %h to %h answered %s, expected %s", data, address, response_name(response), response_name(wanted)));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] wanted);
    write_strobed(address, data, 4'hF, wanted);
  endtask

  task automatic read_register(input logic [11:0] address, input logic [1:0] wanted, output logic [31:0] data);
    logic [1:0] response;
    bit abandoned;

    axil_read(address, data, response, abandoned);
    if (abandoned) fail($sformatf("read of %h was cut by a cfg reset", address));
    if (response !== wanted)
      fail($sformatf("read of %h answered %s, expected %s", address, response_name(response), response_name(wanted)));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted);
    logic [31:0] data;

    read_register(address, OKAY, data);
    if ((data & mask) !== (wanted & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, wanted, mask));
  endtask

  function automatic logic [31:0] status_word(input int taken, input int finished, input int dropped, input bit run);
    return {run, 7'd0, 8'(dropped), 8'(finished), 8'(taken)};
  endfunction

  localparam logic [31:0] CONTROL_MASK = 32'h8000_00FF;
  localparam logic [31:0] STATUS_MASK = 32'h80FF_FFFF;

  task automatic expect_table(input int word, input logic [31:0] wanted);
    expect_register(TABLE + 12'(4 * word), '1, wanted);
  endtask

  task automatic load_table();
    foreach (table_memory[w]) write_register(TABLE + 12'(4 * w), table_memory[w], OKAY);
  endtask

  task automatic expect_irq(input bit wanted);
    int waited = 0;

    while (irq !== wanted) begin
      if (++waited > 16) fail($sformatf("irq is not %0d", wanted));
      cfg_tick();
    end
  endtask

  // STATUS against the bench's counts before and after the read
  task automatic check_status_progress();
    int taken_before = segments_taken;
    int finished_before = finished_segments;
    logic [31:0] data;
    int taken;
    int finished;

    read_register(STATUS, OKAY, data);
    taken = int'(data[7:0]);
    finished = int'(data[15:8]);
    if (taken < taken_before || taken > segments_taken) fail($sformatf("STATUS TAKEN is %0d, the bench saw %0d to %0d", taken, taken_before, segments_taken));
    if (finished < finished_before || finished > finished_segments)
      fail($sformatf("STATUS FINISHED is %0d, the bench saw %0d to %0d", finished, finished_before, finished_segments));
    if (int'(data[23:16]) > dropped_expected) fail($sformatf("STATUS DROPPED is %0d", data[23:16]));
    if (segments_taken < run_count && !data[31]) fail("STATUS RUN is clear before every segment was taken");
    if (taken_before == run_count && data[31]) fail("STATUS RUN is set after every segment was taken");
  endtask

  // RUN CONTROL
  // Bench state as at time zero, so that each test of a run starts as if alone
  task automatic bench_clear();
    bench_live = 1'b0;
    stage = "power-up";
    test_start = cycle;
    cycle_limit = 100000;
    last_progress = 0;
    coding = 1'b0;
    source_random = 32'h1234_5678;
    sink_random = 32'h8765_4321;
    cfg_random = 32'h0F1E_2D3C;

    source_on = 1'b0;
    source_held = 1'b0;
    source_extra = 1'b0;
    source_tail = 1'b0;
    source_next = 0;
    source_end = 0;
    source_after = 0;
    source_segment = 0;
    source_gap_percent = 0;
    source_gap_left = 0;
    run_count = 0;
    segments_taken = 0;
    run_open = 1'b0;

    sink_mode = SINK_ALWAYS;
    sink_low_percent = 0;
    sink_low_cycles = 0;
    sink_high_cycles = 0;
    sink_stretch_left = 0;
    sink_random_left = 0;
    sink_word_limit = NO_LIMIT;
    sink_segment_limit = NO_LIMIT;
    sink_waiting = 1'b0;
    checker_clear(0);
    packet_segment = 0;
    abort_words = 0;
    abort_received = 0;
    abort_follow = 1'b0;
    abort_idle = 0;
    abort_idle_limit = -1;
    abort_follow_idle = -1;
    packet_length = 0;
    packet_promise = 0;
    pass_record = 1'b0;
    pass_compare = 1'b0;
    pass_compared = 0;

    response_gap_percent = 0;
    response_hold = 0;
    core_writes = 0;
    core_reads = 0;
    run_started = 1'b0;
  endtask

  task automatic power_up();
    stage = "power-up";
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) cfg_edge_point();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_cycles(16);
    bench_live = 1'b1;
  endtask

  // Release the core reset and wait until the slave carries out accesses again
  task automatic release_core();
    core_rst_n = 1'b1;
    do cfg_edge_point(); while (core_release_edges < SLAVE_RELEASE);
  endtask

  task automatic start_run(input int count);
    checker_clear(count);
    segments_taken = 0;
    run_open = 1'b1;
    run_started = 1'b0;
    write_register(CONTROL, 32'(count), OKAY);
    run_started = 1'b1;
  endtask

  task automatic wait_finished(input int count);
    last_progress = cycle;
    coding = 1'b1;
    while (finished_segments < count) core_cycles(1);
    coding = 1'b0;
  endtask

  task automatic check_done(input int count, input int dropped);
    expect_register(STATUS, STATUS_MASK, status_word(count, count, dropped, 1'b0));
    expect_register(IRQ_STATUS, 32'h1, 32'h1);
  endtask

  // Makes the counts of core writes and of all core accesses odd or even, the following start included.
  task automatic set_parity(input bit odd);
    logic [31:0] data;

    if (((core_writes + 1) % 2 == 1) != odd) write_register(TABLE + 12'(4 * 255), table_memory[255], OKAY);
    if (((core_writes + core_reads + 1) % 2 == 1) != odd) read_register(TABLE + 12'(4 * 255), OKAY, data);
  endtask

  task automatic run_case(input int count);
    source_load(count);
    start_run(count);
    wait_finished(count);
  endtask

  // TESTS
  task automatic test_stream();
    stage = "table";
    load_table();
    write_register(IRQ_ENABLE, 32'h1, OKAY);
    stage = "coding";
    run_case(segment_count);
    stage = "done";
    check_done(segment_count, dropped_expected);
    expect_irq(1'b1);
  endtask

  task automatic test_workload();
    logic [31:0] info;
    real mean;

    cycle_limit = 150000;
    read_register(INFO, OKAY, info);
    if (segment_count < 16) fail("the workload case needs 16 segments");
    test_stream();
    mean = real'(finish_cycle[15] - finish_cycle[3]) / 12.0;
    $display("FIGURE segment_cycles %.2f", mean);
    $display("FIGURE lanes %0d", info[3:0]);
    $display("FIGURE steady_start_ns %.3f", finish_time[3]);
    $display("FIGURE steady_end_ns %.3f", finish_time[15]);

    // one lane's cycles per segment
    if (mean * real'(info[3:0]) > LANE_SEGMENT_LIMIT)
      fail($sformatf("a segment takes %.1f cycles of one lane, over the %.0f allowed", mean * real'(info[3:0]), LANE_SEGMENT_LIMIT));
  endtask

  task automatic test_stalls();
    int seed = 1;

    cycle_limit = 150000;
    void'($value$plusargs("seed=%d", seed));
    source_random = 32'h9E37_79B9 * (seed + 1);
    sink_random = 32'h85EB_CA6B * (seed + 1);
    cfg_random = 32'hC2B2_AE35 * (seed + 1);
    source_gap_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_low_percent = 40;
    response_gap_percent = 50;
    stage = "table";
    load_table();
    write_register(IRQ_ENABLE, 32'h1, OKAY);
    stage = "coding";
    source_load(segment_count);
    start_run(segment_count);
    last_progress = cycle;
    coding = 1'b1;
    while (finished_segments < segment_count) begin
      check_status_progress();
      core_cycles(40);
    end
    coding = 1'b0;
    stage = "done";
    check_done(segment_count, dropped_expected);
    expect_irq(1'b1);
  endtask

  // Payload words of a segment, from its packet count
  function automatic int payload_words(input int segment);
    int packets = 0;

    for (int i = 0; i < segment_words[segment]; i++)
      if (expect_memory[segment_first[segment] + i][32]) packets++;
    return segment_words[segment] - packets - 2;
  endfunction

  localparam int REORDER_WORDS = 256;

  task automatic test_fullbuffer();
    int largest = 0;
    int hold;

    cycle_limit = 150000;
    if (params[3] == 0) fail("the pad case has no pad event");
    for (int s = 0; s < segment_count; s++)
      if (payload_words(s) > payload_words(largest)) largest = s;
    if (payload_words(largest) < REORDER_WORDS + 64)
      fail($sformatf("the largest segment of the pad case has only %0d payload words", payload_words(largest)));
    stage = "table";
    load_table();
    write_register(IRQ_ENABLE, 32'h1, OKAY);

    // No segment codes more than 15 planes of 1,024 pair cycles. A hold longer than that with
    // no word taken leaves the largest segment owing more words than its reorder buffer holds,
    // so its lane must be stalled on a full buffer when m_cmp_tready rises.
    stage = "held sink";
    hold = 1024 * 15 + 2 * int'(params[3]) + 2000;
    sink_mode = SINK_LIMIT;
    sink_word_limit = 0;
    sink_segment_limit = NO_LIMIT;
    pass_record = 1'b1;
    source_load(segment_count);
    start_run(segment_count);
    while (segments_taken < segment_count) core_cycles(1);
    core_cycles(hold);
    if (words_accepted != 0 || m_cmp_tvalid !== 1'b1) fail("the sink was not held with a word waiting");
    $display("fullbuffer: m_cmp_tready low for %0d cycles after the last beat, segment %0d owes %0d payload words to a %0d-word buffer",
             hold, largest, payload_words(largest), REORDER_WORDS);
    expect_register(STATUS, STATUS_MASK, status_word(segment_count, 0, 0, 1'b0));
    stage = "release after the hold";
    sink_word_limit = NO_LIMIT;
    wait_finished(segment_count);
    check_done(segment_count, dropped_expected);
    expect_irq(1'b1);
    pass_record = 1'b0;

    // First a stretch longer than the whole coding fills the reorder buffer, then short releases keep it nearly full.
    stage = "stretched sink";
    sink_low_cycles = 8000;
    sink_high_cycles = 40;
    sink_stretch_left = 0;
    sink_mode = SINK_STRETCH;
    pass_compare = 1'b1;
    pass_compared = 0;
    source_load(segment_count);
    start_run(segment_count);
    wait (m_cmp_tvalid === 1'b1);
    wait (m_cmp_tready === 1'b1);
    sink_low_cycles = 800;
    wait_finished(segment_count);
    pass_compare = 1'b0;
    stage = "done";
    check_done(segment_count, dropped_expected);
    if (pass_compared != segment_first[segment_count - 1] + segment_words[segment_count - 1])
      fail($sformatf("only %0d words were held to the first pass", pass_compared));
  endtask

  // A start is refused until the last run has finished, also after RUN has cleared.
  task automatic test_overlap();
    int count = segment_count;
    logic [31:0] data;
    int waited = 0;

    cycle_limit = 150000;
    stage = "table";
    load_table();
    write_register(IRQ_ENABLE, 32'h1, OKAY);

    // A held sink keeps every segment unfinished. Each lane codes its first segment into its
    // reorder buffer and takes the next one, which waits for the first one's last packet.
    stage = "first run";
    sink_mode = SINK_LIMIT;
    sink_word_limit = 0;
    sink_segment_limit = NO_LIMIT;
    source_load(count);
    start_run(count);
    while (segments_taken < count) core_cycles(1);
    do begin
      if (++waited > 20) fail("RUN stays set after every segment was taken");
      read_register(STATUS, OKAY, data);
    end while (data[31]);

    stage = "start before any segment finished";
    expect_register(STATUS, STATUS_MASK, status_word(count, 0, 0, 1'b0));
    write_register(CONTROL, 32'(count), SLVERR);
    write_register(CONTROL, 32'd1, SLVERR);
    write_register(CONTROL, 32'(SEGMENT_LIMIT), SLVERR);
    expect_register(STATUS, STATUS_MASK, status_word(count, 0, 0, 1'b0));
    expect_register(CONTROL, CONTROL_MASK, 32'(count));
    expect_register(IRQ_STATUS, 32'h1, 32'h0);

    // Every descriptor of the run has been read, so changing the table must not change the output.
    stage = "table after the run state";
    for (int w = 0; w < 2 * count; w++) write_register(TABLE + 12'(4 * w), ~table_memory[w], OKAY);
    expect_table(0, ~table_memory[0]);
    expect_table(2 * count - 1, ~table_memory[2 * count - 1]);

    stage = "start while segments are coded";
    sink_word_limit = NO_LIMIT;
    sink_segment_limit = 2;
    while (finished_segments < 2) core_cycles(1);
    core_cycles(20);
    write_register(CONTROL, 32'(count), SLVERR);
    expect_register(STATUS, STATUS_MASK, status_word(count, 2, 0, 1'b0));
    expect_register(CONTROL, CONTROL_MASK, 32'(count));
    expect_register(IRQ_STATUS, 32'h1, 32'h0);
    if (irq !== 1'b0) fail("irq is high before the run finished");

    stage = "first run done";
    sink_segment_limit = NO_LIMIT;
    wait_finished(count);
    check_done(count, 0);
    expect_irq(1'b1);
    for (int w = 0; w < 2 * count; w++) write_register(TABLE + 12'(4 * w), table_memory[w], OKAY);

    // The start clears DONE, and the irq monitor holds irq low until this run's own segments have left.
    stage = "second run";
    sink_word_limit = 0;
    source_load(count);
    start_run(count);
    if (irq !== 1'b0) fail("irq is high after the start's response");
    expect_register(IRQ_STATUS, 32'h1, 32'h0);
    core_cycles(3000);
    sink_segment_limit = count - 1;
    sink_word_limit = NO_LIMIT;
    while (finished_segments < count - 1) core_cycles(1);
    core_cycles(1000);
    expect_register(STATUS, 32'h00FF_FF00, status_word(0, count - 1, 0, 1'b0));
    expect_register(IRQ_STATUS, 32'h1, 32'h0);
    sink_segment_limit = NO_LIMIT;
    wait_finished(count);
    expect_irq(1'b1);
    check_done(count, 0);
  endtask

  localparam int CUT_BEATS = 200;

  // After a core reset, ingest drops the rest of a cut segment whole, and the run starts at descriptor 0.
  task automatic test_resync();
    int count = segment_count;
    int total = segment_first[count - 1] + segment_words[count - 1];

    cycle_limit = 150000;
    stage = "table";
    load_table();
    write_register(IRQ_ENABLE, 32'h1, OKAY);

    stage = "cut segment";
    source_load(count);
    source_end = CUT_BEATS;
    start_run(count);
    while (source_next < CUT_BEATS) core_cycles(1);
    expect_register(STATUS, STATUS_MASK, status_word(0, 0, 0, 1'b1));
    if (packet_open) fail("a packet is open before the core reset");
    core_cycles(1);
    cut_core();
    core_cycles(24);

    // The rest of the cut segment is offered from the first cycle after the release, and must wait for the start.
    source_load_tail(CUT_BEATS, count);
    release_core();
    core_cycles(20);
    expect_register(STATUS, STATUS_MASK, 32'h0);

    stage = "rest of the cut segment";
    start_run(count);
    while (source_tail) core_cycles(1);
    core_cycles(200);
    $display("resync: %0d beats before the core reset, %0d after it", CUT_BEATS, segment_end[0] - CUT_BEATS);
    expect_register(STATUS, STATUS_MASK, status_word(0, 0, 0, 1'b1));

    stage = "whole segments";
    source_on = 1'b1;
    wait_finished(count);
    check_done(count, 0);
    expect_irq(1'b1);
    core_cycles(1000);
    if (words_accepted != total) fail($sformatf("%0d words came for the %0d of the run", words_accepted, total));
  endtask

  // One segment of two packets, the last with 20 payload words
  localparam int ABORT_FIRST = 65;
  localparam int ABORT_LAST = 23;

  // The sink takes sent words of the last packet, then the port falls with window more words allowed.
  task automatic abort_cut(input int sent, input int window, input bit start_first);
    int owed;
    int moved;
    longint unsigned released;

    stage = $sformatf("cut after %0d words of the last packet", sent);
    sink_mode = SINK_LIMIT;
    sink_word_limit = ABORT_FIRST + sent + window;
    sink_segment_limit = NO_LIMIT;
    source_load(1);
    start_run(1);
    last_progress = cycle;
    coding = 1'b1;
    if (window == 0)
      while (!(words_accepted == ABORT_FIRST + sent && sink_waiting)) core_cycles(1);
    else
      while (!(words_accepted >= ABORT_FIRST + sent && m_cmp_tvalid)) core_cycles(1);
    coding = 1'b0;
    sent = words_accepted - ABORT_FIRST;
    abort_received = 0;
    cut_core();

    // A word that was valid when the port fell must still be taken, because the domain is not yet in reset.
    moved = words_accepted - ABORT_FIRST - sent;
    if (window > 0 && moved == 0) fail("the word waiting when the port fell was not taken");
    owed = sent + moved == 0 ? 0 : ABORT_LAST - sent - moved;
    if (abort_words != (owed == 0 ? 0 : owed + 1)) fail($sformatf("%0d abort words due for %0d owed", abort_words, owed));
    core_cycles(12);

    // The next segment is coded behind the abort words, so its header is ready when the sink takes words again.
    if (start_first) begin
      sink_word_limit = 0;
      release_core();
      stage = $sformatf("start behind %0d abort words", abort_words);
      source_load(1);
      start_run(1);
      while (segments_taken < 1) core_cycles(1);
      core_cycles(1024 * (int'(params[5]) + 1) + 500);
      if (abort_received != 0 || words_accepted != 0) fail("a word was taken while the sink was held");
      abort_follow = 1'b1;
      abort_follow_idle = -1;
      sink_random = 32'h2545_F491;
      sink_low_percent = 50;
      sink_mode = SINK_RANDOM;
      wait_finished(1);
      abort_follow = 1'b0;
      if (abort_follow_idle < 0) fail("the word behind the abort words was not timed");
      $display("abort: the header behind the abort words came after %0d idle cycles", abort_follow_idle);
      check_done(1, 0);
    end else begin
      sink_word_limit = NO_LIMIT;
      core_rst_n = 1'b1;
      released = cycle;
      while (abort_words > 0) begin
        if (cycle > released + longint'(owed + 32)) fail($sformatf("%0d abort words are still due %0d cycles after the core reset", abort_words, cycle - released));
        core_cycles(1);
      end
      core_cycles(200);
      expect_register(STATUS, STATUS_MASK, 32'h0);
    end
    if (abort_received != (owed == 0 ? 0 : owed + 1)) fail($sformatf("%0d abort words came for %0d owed", abort_received, owed));
    $display("abort: cut after %0d words of a %0d-word packet and %0d more while the reset entered, %0d owed, %0d abort words",
             sent, ABORT_LAST, moved, owed, abort_received);
  endtask

  task automatic test_abort();
    cycle_limit = 150000;
    if (segment_count != 1 || segment_words[0] != ABORT_FIRST + ABORT_LAST || !expect_memory[ABORT_FIRST - 1][32])
      fail("the abort case is not one segment of a full packet and a last packet of 20 payload words");
    stage = "table";
    load_table();
    abort_cut(ABORT_LAST - 1, 0, 1'b1);
    abort_cut(1, 0, 1'b0);
    abort_cut(2, 0, 1'b0);
    abort_cut(3, 0, 1'b0);
    abort_cut(0, 0, 1'b0);
    abort_cut(10, 4, 1'b0);
  endtask

  task automatic test_drops();
    int dropped_packets = 0;

    cycle_limit = 100000;
    for (int s = 0; s < segment_count; s++)
      if (segment_words[s] == 3 && expect_memory[segment_first[s] + 1][31:30] == 2'd2) dropped_packets++;
    if (dropped_expected == 0 || dropped_packets != dropped_expected)
      fail($sformatf("the drops case has %0d header-only packets with CAUSE 2 for %0d drops", dropped_packets, dropped_expected));
    test_stream();
    write_register(IRQ_STATUS, 32'h1, OKAY);
    expect_irq(1'b0);
    expect_register(IRQ_STATUS, 32'h1, 32'h0);
  endtask

  task automatic test_runstate();
    logic [31:0] data;
    logic [31:0] lanes;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unmapped [6] = '{12'h014, 12'h020, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    int count = segment_count;
    int word = 0;

    cycle_limit = 150000;
    stage = "reset values";
    source_load(count);
    expect_register(CONTROL, CONTROL_MASK, 32'h0);
    expect_register(STATUS, STATUS_MASK, 32'h0);
    expect_register(IRQ_STATUS, 32'h1, 32'h0);
    expect_register(IRQ_ENABLE, 32'h1, 32'h0);
    read_register(INFO, OKAY, lanes);
    if (lanes[3:0] != 4'd4 && lanes[3:0] != 4'd3) fail($sformatf("INFO LANES is %0d", lanes[3:0]));
    if (irq !== 1'b0) fail("irq is high after reset");

    // Responses wait a few cycles here, so each one must hold its code until it is taken.
    stage = "address decode";
    response_hold = 3;
    foreach (unmapped[i]) begin
      read_register(unmapped[i], DECERR, data);
      write_register(unmapped[i], 32'h0000_0001, DECERR);
    end
    write_register(STATUS, 32'hFFFF_FFFF, OKAY);
    write_register(INFO, 32'h0, OKAY);
    expect_register(STATUS, STATUS_MASK, 32'h0);
    expect_register(INFO, 32'hF, lanes);
    write_register(IRQ_ENABLE + 12'd3, 32'h1, OKAY);
    expect_register(IRQ_ENABLE + 12'd2, 32'h1, 32'h1);
    write_register(IRQ_ENABLE, 32'h0, OKAY);
    response_hold = 0;

    stage = "start refused";
    write_register(CONTROL, 32'd0, SLVERR);
    write_register(CONTROL, 32'd129, SLVERR);
    write_register(CONTROL, 32'd255, SLVERR);
    write_strobed(CONTROL, 32'(count), 4'b1110, OKAY);
    core_cycles(20);
    expect_register(CONTROL, CONTROL_MASK, 32'h0);
    expect_register(STATUS, STATUS_MASK, 32'h0);

    stage = "table";
    load_table();
    expect_table(0, table_memory[0]);
    expect_table(2 * count - 1, table_memory[2 * count - 1]);
    expect_register(TABLE + 12'd3, '1, table_memory[0]);
    write_register(TABLE + 12'(4 * 255), 32'h1122_3344, OKAY);
    write_strobed(TABLE + 12'(4 * 255), 32'hAABB_CCDD, 4'b0101, OKAY);
    expect_table(255, 32'h11BB_33DD);
    write_register(TABLE + 12'(4 * 255), table_memory[255], OKAY);

    // A write and a read offered in one cycle: the write goes first, so the read returns the new word.
    stage = "write and read together";
    write_and_read(TABLE + 12'(4 * 254), 32'h5A5A_A5A5, write_response, read_response, data);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h5A5A_A5A5)
      fail($sformatf("write and read together gave %s, %s and %h", response_name(write_response), response_name(read_response), data));
    write_register(TABLE + 12'(4 * 254), table_memory[254], OKAY);

    stage = "run";
    start_run(count);
    expect_register(CONTROL, CONTROL_MASK, 32'h8000_0000 | 32'(count));
    write_register(CONTROL, 32'(count), SLVERR);
    write_register(TABLE, ~table_memory[0], SLVERR);
    write_register(TABLE + 12'(4 * 200), ~table_memory[200], SLVERR);
    expect_table(0, table_memory[0]);
    expect_table(200, table_memory[200]);
    while (segments_taken < count) begin
      expect_table(word, table_memory[word]);
      word = (word + 1) % (2 * count);
      check_status_progress();
    end

    stage = "unfinished";
    source_extra = 1'b1;
    write_register(CONTROL, 32'(count), SLVERR);
    read_register(STATUS, OKAY, data);
    if (finished_segments == count) fail("the run finished too early for the unfinished-start check");
    if (data[31] || int'(data[7:0]) != count || int'(data[15:8]) > finished_segments)
      fail($sformatf("STATUS is %h with every segment taken and %0d finished", data, finished_segments));
    expect_register(CONTROL, CONTROL_MASK, 32'(count));

    // RUN is clear once every segment is taken, so the table takes writes while the last segments are still coded.
    write_register(TABLE + 12'(4 * 200), ~table_memory[200], OKAY);
    expect_table(200, ~table_memory[200]);
    write_register(TABLE + 12'(4 * 200), table_memory[200], OKAY);
    if (finished_segments == count) fail("the run finished too early for the table write after the run state");
    wait_finished(count);

    stage = "done";
    core_cycles(2000);
    check_done(count, 0);
    if (irq !== 1'b0) fail("irq is high with IRQ_ENABLE clear");
    write_register(IRQ_ENABLE, 32'h1, OKAY);
    expect_irq(1'b1);
    expect_register(IRQ_ENABLE, 32'h1, 32'h1);
    write_register(IRQ_STATUS, 32'h0, OKAY);
    write_strobed(IRQ_STATUS, 32'h1, 4'b1110, OKAY);
    expect_register(IRQ_STATUS, 32'h1, 32'h1);
    if (irq !== 1'b1) fail("irq fell without a clear");
    write_register(IRQ_STATUS, 32'h1, OKAY);
    expect_register(IRQ_STATUS, 32'h1, 32'h0);
    expect_irq(1'b0);
    write_register(IRQ_ENABLE, 32'h0, OKAY);

    // Two runs of one segment: the second start clears the DONE that the first run left.
    stage = "second run";
    run_case(1);
    check_done(1, 0);
    stage = "third run";
    source_load(1);
    start_run(1);
    expect_register(IRQ_STATUS, 32'h1, 32'h0);
    wait_finished(1);
    check_done(1, 0);

    stage = "largest count";
    source_on = 1'b0;
    start_run(SEGMENT_LIMIT);
    expect_register(CONTROL, CONTROL_MASK, 32'h8000_0000 | SEGMENT_LIMIT);
    write_register(CONTROL, 32'd1, SLVERR);
    expect_register(STATUS, STATUS_MASK, status_word(0, 0, 0, 1'b1));
  endtask

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data,
                                output logic [1:0] write_response, output logic [1:0] read_response, output logic [31:0] read_data);
    int waited = 0;
    bit write_taken = 1'b0;
    bit read_taken = 1'b0;
    bit write_done = 1'b0;
    bit read_done = 1'b0;

    axil_busy = 1'b1;
    cfg_tick();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    while (!(write_done && read_done)) begin
      if (s_axil_awvalid && s_axil_awready !== s_axil_wready) fail("awready and wready differ while a write is offered");
      if (s_axil_arvalid && s_axil_arready && !write_taken) fail("the read was taken ahead of the write offered with it");
      if (s_axil_bvalid) begin
        write_response = s_axil_bresp;
        write_done = 1'b1;
      end
      if (s_axil_rvalid) begin
        read_response = s_axil_rresp;
        read_data = s_axil_rdata;
        read_done = 1'b1;
      end
      write_taken = write_taken || (s_axil_awvalid && s_axil_awready);
      read_taken = read_taken || (s_axil_arvalid && s_axil_arready);
      if (++waited > AXIL_TIMEOUT) fail("a write and a read offered together did not both complete");
      cfg_tick();
      if (write_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (read_taken) s_axil_arvalid = 1'b0;
      if (write_done) s_axil_bready = 1'b0;
      if (read_done) s_axil_rready = 1'b0;
    end
    if (s_axil_bvalid || s_axil_rvalid) fail("a response stays high after it was taken");
    core_writes++;
    core_reads++;
    axil_busy = 1'b0;
  endtask

  // Core reset at idle after a start
  task automatic core_reset_at_idle(input bit odd);
    stage = odd ? "core reset after an odd count" : "core reset after an even count";
    set_parity(odd);
    source_load(1);
    start_run(1);
    wait_finished(1);
    expect_irq(1'b1);
    core_cycles(4);
    cut_core();
    core_cycles(24);
    release_core();
    source_extra = 1'b1;
    expect_irq(1'b0);
    expect_register(STATUS, STATUS_MASK, 32'h0);
    expect_register(CONTROL, CONTROL_MASK, 32'h0);
    write_register(TABLE + 12'(4 * 255), ~table_memory[255], OKAY);
    expect_table(255, ~table_memory[255]);
    write_register(TABLE + 12'(4 * 255), table_memory[255], OKAY);
    core_cycles(20);
    source_extra = 1'b0;
  endtask

  logic [31:0] cut_data = '0;
  logic [1:0] cut_response = '0;
  bit cut_abandoned = 1'b0;

  task automatic test_core_reset();
    logic [31:0] data;

    cycle_limit = 150000;
    stage = "table";
    load_table();
    write_register(IRQ_ENABLE, 32'h1, OKAY);
    core_reset_at_idle(1'b1);
    core_reset_at_idle(1'b0);

    // Packet cut with a read waiting for the core
    stage = "core reset in traffic";
    source_load(segment_count);
    start_run(segment_count);
    while (!(packet_open && packet_words >= 2 && packet_words_left() >= 12 && source_next < source_end)) core_cycles(1);
    fork
      axil_read(STATUS, cut_data, cut_response, cut_abandoned);
    join_none
    wait (s_axil_arvalid && s_axil_arready);
    @(posedge cfg_clk);
    #(period_ns / 4.0);
    if (!packet_open) fail("the packet closed before the core reset could cut it");
    cut_core();
    $display("core reset cuts packet %0d of segment %0d after %0d words, %0d abort words due",
             expect_memory[segment_first[packet_segment] + received[packet_segment] - packet_words][23:16], packet_segment, packet_words, abort_words);
    wait (!axil_busy);
    // The core can carry the read out in the cycles before its domain enters reset, and then gives its own response.
    if (cut_response === OKAY) begin
      if (!cut_data[31] || int'(cut_data[7:0]) > segments_taken || int'(cut_data[15:8]) > finished_segments)
        fail($sformatf("a read carried out as the core reset returned STATUS %h", cut_data));
    end else if (cut_response !== SLVERR) begin
      fail($sformatf("a read waiting for the core when it reset answered %s", response_name(cut_response)));
    end
    $display("core reset: the read waiting for the core answered %s", response_name(cut_response));

    stage = "accesses in core reset";
    response_hold = 3;
    read_register(STATUS, SLVERR, data);
    read_register(TABLE, SLVERR, data);
    read_register(12'h014, SLVERR, data);
    write_register(12'h800, 32'h1, SLVERR);
    write_register(TABLE, ~table_memory[0], SLVERR);
    write_register(CONTROL, 32'(segment_count), SLVERR);
    write_register(IRQ_ENABLE, 32'h0, OKAY);
    expect_register(IRQ_ENABLE, 32'h1, 32'h0);
    write_register(IRQ_ENABLE, 32'h1, OKAY);
    expect_register(IRQ_ENABLE, 32'h1, 32'h1);
    response_hold = 0;
    core_cycles(8);

    // One access is offered at the first cfg_clk edge after the release, and one as soon as the slave must carry it out.
    stage = "first access after core reset";
    cfg_edge_point();
    core_rst_n = 1'b1;
    axil_read(TABLE, data, cut_response, cut_abandoned);
    if (cut_response !== (handshake_edge < SLAVE_RELEASE ? SLVERR : OKAY))
      fail($sformatf("a read taken at cfg_clk edge %0d after the release answered %s", handshake_edge, response_name(cut_response)));
    $display("core reset: read taken at cfg_clk edge %0d after the release answered %s", handshake_edge, response_name(cut_response));
    while (core_release_edges < SLAVE_RELEASE - 1) cfg_edge_point();
    expect_table(0, table_memory[0]);
    $display("core reset: read taken at cfg_clk edge %0d after the release answered OKAY", handshake_edge);
    expect_register(STATUS, STATUS_MASK, 32'h0);
    core_cycles(200);
    if (abort_words > 0) fail("the abort words did not all come after the core reset cut a packet");

    stage = "run after core reset";
    run_case(segment_count);
    check_done(segment_count, dropped_expected);
    expect_irq(1'b1);
  endtask

  // Cfg reset at idle after a start
  task automatic cfg_reset_at_idle(input bit odd);
    stage = odd ? "cfg reset after an odd count" : "cfg reset after an even count";
    set_parity(odd);
    source_load(1);
    start_run(1);
    wait_finished(1);
    expect_irq(1'b1);
    source_extra = 1'b1;
    cfg_edge_point();
    cfg_rst_n = 1'b0;
    repeat (10) cfg_edge_point();
    cfg_rst_n = 1'b1;
    expect_register(STATUS, STATUS_MASK, status_word(1, 1, 0, 1'b0));
    expect_register(IRQ_ENABLE, 32'h1, 32'h0);
    if (irq !== 1'b0) fail("irq is high after cfg reset");
    expect_register(IRQ_STATUS, 32'h1, 32'h1);
    write_register(TABLE + 12'(4 * 255), ~table_memory[255], OKAY);
    expect_table(255, ~table_memory[255]);
    write_register(TABLE + 12'(4 * 255), table_memory[255], OKAY);
    write_register(IRQ_ENABLE, 32'h1, OKAY);
    expect_irq(1'b1);
    source_extra = 1'b0;
  endtask

  task automatic test_cfg_reset();
    int words_before;

    cycle_limit = 150000;
    stage = "table";
    load_table();
    write_register(IRQ_ENABLE, 32'h1, OKAY);
    cfg_reset_at_idle(1'b1);
    cfg_reset_at_idle(1'b0);

    // Cfg reset with a read in progress
    stage = "cfg reset in traffic";
    source_load(segment_count);
    start_run(segment_count);
    while (!(packet_open && source_next < source_end)) core_cycles(1);
    fork
      axil_read(STATUS, cut_data, cut_response, cut_abandoned);
    join_none
    wait (s_axil_arvalid && s_axil_arready);
    @(posedge cfg_clk);
    #(period_ns / 4.0);
    cfg_rst_n = 1'b0;
    words_before = words_accepted;
    wait (!axil_busy);
    if (!cut_abandoned) fail("the read in progress was not cut by the cfg reset");
    repeat (100) cfg_edge_point();
    if (words_accepted == words_before) fail("no compressed word left during the cfg reset");
    cfg_rst_n = 1'b1;
    stage = "first access after cfg reset";
    expect_table(1, table_memory[1]);
    expect_register(IRQ_ENABLE, 32'h1, 32'h0);
    wait_finished(segment_count);

    stage = "done after cfg reset";
    check_done(segment_count, dropped_expected);
    if (irq !== 1'b0) fail("irq is high with IRQ_ENABLE cleared by cfg reset");
    write_register(IRQ_ENABLE, 32'h1, OKAY);
    expect_irq(1'b1);
    stage = "cfg reset with irq high";
    cfg_edge_point();
    cfg_rst_n = 1'b0;
    repeat (6) cfg_edge_point();
    cfg_rst_n = 1'b1;
    expect_register(IRQ_ENABLE, 32'h1, 32'h0);
    if (irq !== 1'b0) fail("irq is high after cfg reset");
    expect_register(IRQ_STATUS, 32'h1, 32'h1);
  endtask

  // ACCESSES AT THE START OF A CORE RESET
  // The offset of an access is the core_clk edge of its address handshake less the first edge
  // that samples core_rst_n low.
  localparam int OFFSET_FIRST = -5;
  localparam int OFFSET_LAST = 5;
  localparam int ACCESS_LEAD = 8;  // core cycles from a cfg_clk edge to the offer
  localparam int RESET_CYCLES = 10;
  localparam logic [11:0] SWEEP_ADDRESS = TABLE + 12'h028;
  localparam logic [31:0] SWEEP_DATA = 32'h1234_5678;

  longint unsigned address_handshake_cycle = 0;  // counted like first_beat_cycle
  longint unsigned reset_low_cycle = 0;
  int write_lead = 0;  // core_clk edges from the reference cfg_clk edge to the address handshake
  int read_lead = 0;
  int sweep_faults = 0;
  string sweep_first_fault = "";

  always @(posedge cfg_clk)
    if ((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready)) address_handshake_cycle <= cycle;

  always @(posedge core_clk)
    if (!core_rst_n && core_reset_edges == 0) reset_low_cycle <= cycle;

  task automatic offered_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [1:0] response, output logic [31:0] read_data);
    bit abandoned;

    core_cycles(ACCESS_LEAD);
    if (write) axil_write(address, write_data, 4'hF, response, abandoned);
    else axil_read(address, read_data, response, abandoned);
    if (abandoned) fail($sformatf("the access to %h was cut by a cfg reset", address));
  endtask

  // Lead with the slave idle and the core out of reset
  task automatic measure_lead(input bit write, output int lead);
    logic [1:0] response;
    logic [31:0] data;
    longint unsigned reference;

    cfg_edge_point();
    reference = cycle - 1;
    offered_access(write, SWEEP_ADDRESS, table_memory[(SWEEP_ADDRESS - TABLE) / 4], response, data);
    if (response !== OKAY) fail($sformatf("the access that measures the handshake lead answered %s", response_name(response)));
    lead = int'(address_handshake_cycle - reference);
  endtask

  task automatic access_at_reset(input bit write, input logic [11:0] address, input int offset,
                                 output logic [1:0] response, output logic [31:0] read_data);
    int lead = write ? write_lead : read_lead;
    int measured;
    int waited = 0;

    cfg_edge_point();
    fork
      offered_access(write, address, SWEEP_DATA, response, read_data);
      begin
        core_cycles(lead - 1 - offset);
        cut_core();
        core_cycles(RESET_CYCLES - RESET_ENTRY);
      end
    join
    measured = int'(longint'(address_handshake_cycle) - longint'(reset_low_cycle));
    if (measured != offset) fail($sformatf("the access was taken at offset %0d instead of %0d", measured, offset));
    release_core();
    while (abort_words > 0) begin
      if (++waited > 400) fail("the abort words did not all come after the core reset");
      core_cycles(1);
    end
  endtask

  function automatic void sweep_fault(input string message);
    $display("reset access: fits no order of events: %s", message);
    if (sweep_faults == 0) sweep_first_fault = message;
    sweep_faults++;
  endfunction

  // RUN is set up to the reset and the slave sees the core in reset after it, so the write is never done.
  task automatic sweep_write(input int offset);
    int word = (SWEEP_ADDRESS - TABLE) / 4;
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] stored;

    stage = $sformatf("TABLE write at offset %0d", offset);
    source_load(1);
    start_run(2);
    while (segments_taken < 1) core_cycles(1);
    expect_register(CONTROL, CONTROL_MASK, 32'h8000_0002);
    access_at_reset(1'b1, SWEEP_ADDRESS, offset, response, data);
    read_register(SWEEP_ADDRESS, OKAY, stored);
    $display("reset access: TABLE write at offset %0d answered %s, the word reads %h", offset, response_name(response), stored);
    if (response !== SLVERR || stored !== table_memory[word])
      sweep_fault($sformatf("TABLE write with RUN set at offset %0d answered %s and left the word at %h, was %h",
                            offset, response_name(response), stored, table_memory[word]));
    if (stored !== table_memory[word]) write_register(SWEEP_ADDRESS, table_memory[word], OKAY);
  endtask

  // A read done before the reset shows the finished run, and one waiting across it gets SLVERR.
  task automatic sweep_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input int offset);
    logic [1:0] response;
    logic [31:0] data;

    stage = $sformatf("read of %h at offset %0d", address, offset);
    run_case(1);
    check_done(1, 0);
    expect_register(CONTROL, CONTROL_MASK, 32'h1);
    access_at_reset(1'b0, address, offset, response, data);
    $display("reset access: read of %h at offset %0d answered %s with %h", address, offset, response_name(response), data);
    if (!(response === SLVERR || (response === OKAY && (data & mask) === expected)))
      sweep_fault($sformatf("read of %h at offset %0d answered %s with %h, was %h before the reset",
                            address, offset, response_name(response), data, expected));
    expect_register(address, mask, 32'h0);
  endtask

  task automatic test_reset_access();
    cycle_limit = 200000;
    stage = "table";
    load_table();
    stage = "handshake lead";
    measure_lead(1'b1, write_lead);
    measure_lead(1'b0, read_lead);
    if (write_lead - 1 - OFFSET_LAST < 1 || read_lead - 1 - OFFSET_LAST < 1)
      fail($sformatf("handshake leads of %0d and %0d edges are too short for the sweep", write_lead, read_lead));

    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) sweep_write(offset);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) sweep_read(STATUS, STATUS_MASK, status_word(1, 1, 0, 1'b0), offset);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) sweep_read(CONTROL, CONTROL_MASK, 32'h1, offset);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) sweep_read(IRQ_STATUS, 32'h1, 32'h1, offset);
    stage = "sweep";
    if (sweep_faults > 0)
      fail($sformatf("%0d accesses at the start of a core reset fit no order of events, the first: %s", sweep_faults, sweep_first_fault));

    stage = "run after the sweep";
    run_case(segment_count);
    check_done(segment_count, dropped_expected);
  endtask

  // INGEST WITH EVERY LANE BUSY
  // A lane frees when its coding ends. The header of its segment's last packet carries the byte
  // count, so it cannot leave earlier. With m_cmp_tready high it leaves at most the flush, the
  // lane's own reorder buffer of 256 words and one packet of every other lane later, which is
  // under 500 cycles with four lanes.
  localparam int LANE_RELEASE_MARGIN = 600;
  localparam int TAKEN_BOUND = 20;  // core cycles from the last beat of a run to the STATUS read

  // Segments that surely still held their lanes when the first beat of this one was accepted
  function automatic int lanes_held(input int segment);
    int held = 0;

    for (int s = 0; s < segment; s++)
      if (!last_header_seen[s] || last_header_cycle[s] > first_beat_cycle[segment] + LANE_RELEASE_MARGIN) held++;
    return held;
  endfunction

  // One good segment for each lane, then a short segment at once, and the next run's beats behind it
  task automatic short_behind_busy_lanes(input int lanes, input int length);
    int count = lanes + 1;
    int first = segment_end[lanes - 1];
    int position = segment_first[lanes];
    int saved_end = segment_end[lanes];
    int saved_words = segment_words[lanes];
    logic [67:0] saved_beats [2];
    logic [35:0] saved_expect [3];
    logic [31:0] status;
    int held;
    int header_gap = -1;  // from the start of the short segment to the next last header

    stage = $sformatf("segment of %0d beats behind %0d busy lanes", length, lanes);
    foreach (saved_beats[i]) saved_beats[i] = beat_memory[first + i];
    foreach (saved_expect[i]) saved_expect[i] = expect_memory[position + i];
    for (int i = 0; i < length; i++) beat_memory[first + i][64] = i == length - 1;
    segment_end[lanes] = first + length;

    // dropped segment packet
    segment_words[lanes] = 3;
    expect_memory[position] = {4'd0, 1'b1, 7'(lanes), 8'd0, 16'd0};
    expect_memory[position + 1] = {4'd0, 2'd2, 4'd15, 4'd15, 22'd0};
    expect_memory[position + 2] = {4'd1, table_memory[2 * lanes]};

    source_load(count);
    source_extra = 1'b1;
    start_run(count);
    last_progress = cycle;
    coding = 1'b1;
    while (segments_taken < count) core_cycles(1);
    core_cycles(TAKEN_BOUND);
    read_register(STATUS, OKAY, status);
    while (cycle < first_beat_cycle[lanes] + LANE_RELEASE_MARGIN) core_cycles(1);
    held = lanes_held(lanes);
    for (int s = 0; s < lanes; s++)
      if (last_header_seen[s] && last_header_cycle[s] >= first_beat_cycle[lanes])
        if (header_gap < 0 || int'(last_header_cycle[s] - first_beat_cycle[lanes]) < header_gap) header_gap = int'(last_header_cycle[s] - first_beat_cycle[lanes]);
    $display("lanes busy: segment %0d of %0d beats started at core cycle %0d with %0d of %0d lanes surely held, %s, STATUS %h",
             lanes, length, first_beat_cycle[lanes], held, lanes,
             header_gap < 0 ? "no last header yet" : $sformatf("the next last header %0d cycles later", header_gap), status);
    if (held >= lanes)
      fail($sformatf("the first beat of segment %0d was accepted at core cycle %0d while all %0d lanes were busy",
                     lanes, first_beat_cycle[lanes], lanes));
    if ((status & 32'h8000_00FF) !== status_word(count, 0, 0, 1'b0))
      fail($sformatf("STATUS is %h %0d core cycles after the last beat of the run was accepted", status, TAKEN_BOUND));
    wait_finished(count);
    check_done(count, 1);
    source_extra = 1'b0;
    for (int s = 0; s < lanes; s++)
      if (last_header_cycle[s] <= first_beat_cycle[lanes - 1] + 511 + LANE_RELEASE_MARGIN)
        fail($sformatf("segment %0d freed its lane too early for every lane to be busy behind the last good segment", s));

    foreach (saved_beats[i]) beat_memory[first + i] = saved_beats[i];
    foreach (saved_expect[i]) expect_memory[position + i] = saved_expect[i];
    segment_end[lanes] = saved_end;
    segment_words[lanes] = saved_words;
  endtask

  task automatic test_lanes_busy();
    logic [31:0] info;
    int lanes;

    read_register(INFO, OKAY, info);
    lanes = int'(info[3:0]);
    if (segment_count <= lanes) fail($sformatf("the case has %0d segments for %0d lanes", segment_count, lanes));
    stage = "table";
    load_table();
    short_behind_busy_lanes(lanes, 1);
    short_behind_busy_lanes(lanes, 2);
  endtask

  // MAIN
  function automatic string case_of(input string name);
    case (name)
      "workload": return "workload";
      "mixed": return "mixed";
      "stalls": return "short";
      "fullbuffer": return "pad";
      "skew": return "skew";
      "drops": return "drops";
      "runstate": return "short";
      "core_reset": return "short";
      "cfg_reset": return "short";
      "overlap": return "short";
      "resync": return "short";
      "abort": return "abort";
      "reset_access": return "short";
      "lanes_busy": return "workload";
      default: return "";
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "fullbuffer": test_fullbuffer();
      "overlap": test_overlap();
      "resync": test_resync();
      "abort": test_abort();
      "drops": test_drops();
      "runstate": test_runstate();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "reset_access": test_reset_access();
      "lanes_busy": test_lanes_busy();
      "skew": begin
        cycle_limit = 150000;
        test_stream();
      end
      default: test_stream();
    endcase
  endtask

  // A run can hold several tests separated by commas, each from its own power-up.
  initial begin
    string tests;
    int first = 0;

    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    for (int i = 0; i <= tests.len(); i++) begin
      if (i < tests.len() && tests.getc(i) != ",") continue;
      test_name = tests.substr(first, i - 1);
      first = i + 1;
      case_name = case_of(test_name);
      if (case_name == "") fail("unknown test");
      void'($value$plusargs("case=%s", case_name));
      bench_clear();
      load_case();
      power_up();
      run_test();

      stage = "end";
      core_cycles(100);
      $display("test %s: %0d segments, %0d words, core cycle %0d", test_name, finished_segments, words_accepted, cycle);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
