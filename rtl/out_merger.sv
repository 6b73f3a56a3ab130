// Packet former and compressed stream master, taking the lanes in turn at packet boundaries.
module out_merger #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_seen_rst_n,   // cfg reset synchronized to clk

  input  logic [LANES-1:0]       segment_active,
  input  logic [LANES-1:0]       segment_ended,
  input  logic [LANES-1:0][13:0] words_reserved,
  input  logic [LANES-1:0][13:0] words_ready,
  input  logic [LANES-1:0][6:0]  status_segment,
  input  logic [LANES-1:0][31:0] status_region,
  input  logic [LANES-1:0][1:0]  status_cause,
  input  logic [LANES-1:0][3:0]  status_top,
  input  logic [LANES-1:0][3:0]  status_plane,
  input  logic [LANES-1:0][10:0] status_pairs,
  output logic [LANES-1:0]       drain_read,
  input  logic [LANES-1:0][31:0] drain_data,
  output logic [LANES-1:0]       segment_release,
  output logic                   segment_finished,

  output logic [31:0]            m_cmp_tdata,
  output logic                   m_cmp_tvalid,
  output logic                   m_cmp_tlast,
  input  logic                   m_cmp_tready
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;
  localparam logic [1:0] REGION = 2'd2;
  localparam logic [1:0] PAYLOAD = 2'd3;

  localparam int DEPTH = 4;                         // words issued and not yet in the output register
  localparam logic [31:0] ABORT_WORD = 32'hFFFF_FFFF;

  // Word in flight: kind, lane, tlast, last word of the segment
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] lane;
    logic       last;
    logic       ends;
  } tag_t;

  // Word of the buffer and the output register
  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic        ends;
    logic [1:0]  lane;
  } word_t;

  logic [LANES-1:0][13:0] sent_q;
  logic [LANES-1:0][7:0]  packet_q;
  logic [LANES-1:0]       closing_q;
  logic [1:0]             turn_q;
  logic                   busy_q;
  logic [1:0]             next_kind_q;
  logic                   last_q;
  logic [6:0]             left_q;
  logic [7:0]             packet_number_q;
  logic [15:0]            bytes_q;
  logic                   stage1_valid_q;
  tag_t                   stage1_q;
  logic                   stage2_valid_q;
  tag_t                   stage2_q;
  word_t                  buffer_q [DEPTH];
  logic [1:0]             write_pointer_q;
  logic [1:0]             read_pointer_q;
  logic [2:0]             buffer_count_q;
  logic [2:0]             credit_q;
  word_t                  out_q;
  logic                   out_valid_q;
  word_t                  skid_q;
  logic                   skid_valid_q;
  logic                   port_ready_q;     // m_cmp_tready of the last cycle
  logic                   port_valid_q;     // m_cmp_tvalid of the last cycle
  word_t                  port_word_q;      // output register of the last cycle
  logic                   abort_q;
  logic                   packet_open_q;
  logic [6:0]             owed_q;
  logic [LANES-1:0]       release_q;
  logic                   finished_q;

  logic [LANES-1:0]       full_ready_q;
  logic [LANES-1:0]       last_ready_q;
  logic                   choose;
  logic [1:0]             chosen;
  logic                   choose_q;
  logic [1:0]             chosen_q;
  logic                   issue;
  tag_t                   issue_tag;
  logic [31:0]            stage2_data;
  logic                   pop;
  logic                   abort_load;
  logic                   offer_valid;
  word_t                  offer_word;
  logic                   out_load;
  logic                   port_taken;
  logic [6:0]             header_words;
  logic                   packet_open_next;
  logic [6:0]             owed_next;

  // PACKET RULE
  // A full packet needs 64 ready words and more than 64 reserved, so it is never the last one.
  // The rule and the choice below are registered, which is safe because a packet holds the
  // merger for at least three cycles and both are fresh again by the next choice.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      full_ready_q <= '0;
      last_ready_q <= '0;
    end else
      for (int lane = 0; lane < LANES; lane++) begin
        logic [13:0] full_mark;
        full_mark = sent_q[lane] + 14'd64;
        full_ready_q[lane] <= segment_active[lane] && !closing_q[lane] &&
                              words_reserved[lane] > full_mark && words_ready[lane] >= full_mark;
        last_ready_q[lane] <= segment_active[lane] && !closing_q[lane] && segment_ended[lane] &&
                              words_ready[lane] == words_reserved[lane] && words_reserved[lane] <= full_mark;
      end

  // TURN
  always_comb begin
    choose = 1'b0;
    chosen = turn_q;
    for (int step = LANES; step >= 1; step--) begin
      int candidate;
      candidate = int'(turn_q) + step;
      if (candidate >= LANES)
        candidate = candidate - LANES;
      if (full_ready_q[candidate] || last_ready_q[candidate]) begin
        choose = 1'b1;
        chosen = 2'(candidate);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      choose_q <= 1'b0;
      chosen_q <= 2'd0;
    end else begin
      choose_q <= choose;
      chosen_q <= chosen;
    end

  // SEQUENCE
  // The header goes out in the cycle of the choice, then status and region for a last
  // packet, then the payload words.
  assign issue = credit_q < 3'(DEPTH) && (busy_q || choose_q);

  always_comb begin
    issue_tag.kind = busy_q ? next_kind_q : HEADER;
    issue_tag.lane = busy_q ? turn_q : chosen_q;   // turn_q is the lane of the packet under way
    issue_tag.last = busy_q && (next_kind_q == PAYLOAD ? left_q == 7'd1 : next_kind_q == REGION && left_q == 7'd0);
    issue_tag.ends = issue_tag.last && last_q;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sent_q <= '0;
      packet_q <= '0;
      closing_q <= '0;
      turn_q <= 2'(LANES - 1);
      busy_q <= 1'b0;
      next_kind_q <= HEADER;
      last_q <= 1'b0;
      left_q <= 7'd0;
      packet_number_q <= 8'd0;
      bytes_q <= 16'd0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (release_q[lane])
          closing_q[lane] <= 1'b0;

      if (issue && !busy_q) begin
        busy_q <= 1'b1;
        turn_q <= chosen_q;
        last_q <= last_ready_q[chosen_q];
        packet_number_q <= packet_q[chosen_q];
        if (last_ready_q[chosen_q]) begin
          next_kind_q <= STATUS;
          left_q <= 7'(words_reserved[chosen_q] - sent_q[chosen_q]);
          bytes_q <= {words_reserved[chosen_q], 2'b00};
          sent_q[chosen_q] <= 14'd0;
          packet_q[chosen_q] <= 8'd0;
          closing_q[chosen_q] <= 1'b1;
        end else begin
          next_kind_q <= PAYLOAD;
          left_q <= 7'd64;
          bytes_q <= {sent_q[chosen_q] + 14'd64, 2'b00};
          sent_q[chosen_q] <= sent_q[chosen_q] + 14'd64;
          packet_q[chosen_q] <= packet_q[chosen_q] + 8'd1;
        end
      end else if (issue) begin
        case (next_kind_q)
          STATUS:
            next_kind_q <= REGION;
          REGION: begin
            next_kind_q <= PAYLOAD;
            busy_q <= left_q != 7'd0;
          end
          default: begin
            left_q <= left_q - 7'd1;
            busy_q <= left_q != 7'd1;
          end
        endcase
      end
    end

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      drain_read[lane] = issue && busy_q && next_kind_q == PAYLOAD && turn_q == lane[1:0];

  // READ ALIGNMENT
  // Two stages match the reorder buffer's read latency, so every word meets its data here.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q;
    end

  always_ff @(posedge clk) begin
    stage1_q <= issue_tag;
    stage2_q <= stage1_q;
  end

  always_comb
    case (stage2_q.kind)
      HEADER:  stage2_data = {last_q, status_segment[stage2_q.lane], packet_number_q, bytes_q};
      STATUS:  stage2_data = {status_cause[stage2_q.lane], status_top[stage2_q.lane],
                              status_plane[stage2_q.lane], status_pairs[stage2_q.lane], 11'd0};
      REGION:  stage2_data = status_region[stage2_q.lane];
      default: stage2_data = drain_data[stage2_q.lane];
    endcase

  // BUFFER
  // Issue is held to DEPTH words between the choice and the skid buffer, so the buffer never
  // overflows however long m_cmp_tready stays low.
  assign pop = buffer_count_q != 3'd0 && !skid_valid_q && !abort_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      buffer_count_q <= 3'd0;
      credit_q <= 3'd0;
    end else begin
      if (stage2_valid_q)
        write_pointer_q <= write_pointer_q + 2'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 2'd1;
      buffer_count_q <= buffer_count_q + 3'(stage2_valid_q) - 3'(pop);
      credit_q <= credit_q + 3'(issue) - 3'(pop);
    end

  always_ff @(posedge clk)
    if (stage2_valid_q)
      buffer_q[write_pointer_q] <= {stage2_data, stage2_q.last, stage2_q.ends, stage2_q.lane};

  // ABORT WORDS
  // After a core reset the packet that it cut is closed first, with one abort word more
  // than the words it still owes and tlast on the last, before the buffer is read again.
  // Each abort word waits for the one before it to leave and be counted.
  assign abort_load = abort_q && packet_open_next && !out_valid_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      abort_q <= 1'b1;
    else if (!packet_open_next && !out_valid_q)
      abort_q <= 1'b0;

  assign offer_valid = pop || abort_load;

  always_comb begin
    offer_word = buffer_q[read_pointer_q];
    if (abort_load)
      offer_word = {ABORT_WORD, owed_next == 7'd0, 1'b0, 2'd0};
  end

  // SKID BUFFER
  // m_cmp_tready reaches only the output register, the skid flag and a register of its own.
  // The buffer and the credits see only the skid flag, so a word offered while the output
  // register waits goes to the skid register, and the buffer stops until that word moves on.
  assign out_load = !out_valid_q || m_cmp_tready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load)
        out_valid_q <= skid_valid_q || offer_valid;
      skid_valid_q <= !out_load && (skid_valid_q || offer_valid);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_q <= '0;
    else if (out_load && skid_valid_q)
      out_q <= skid_q;
    else if (out_load && offer_valid)
      out_q <= offer_word;

  always_ff @(posedge clk)
    if (offer_valid && !skid_valid_q)
      skid_q <= offer_word;

  // TAKEN WORDS
  // A word left at the last edge when the port showed it with ready high. These registers
  // keep no reset, so that a word taken at the edge where the core enters reset still counts.
  always_ff @(posedge clk) begin
    port_ready_q <= m_cmp_tready;
    port_valid_q <= out_valid_q;
    port_word_q <= out_q;
  end

  assign port_taken = port_ready_q && port_valid_q;

  // PACKET RECORD
  // A core reset alone keeps the packet-open flag and the owed count, which clear only while
  // both domains are in reset, as at power-up. A header owes 64 words, or status, region and
  // BYTES / 4 - 64 * PACKET payload words on the last packet.
  assign header_words = port_word_q.data[31] ? port_word_q.data[8:2] - {port_word_q.data[16], 6'd0} + 7'd2 : 7'd64;

  always_comb begin
    packet_open_next = packet_open_q;
    owed_next = owed_q;
    if (port_taken) begin
      if (!packet_open_q) begin
        packet_open_next = 1'b1;
        owed_next = header_words;
      end else begin
        packet_open_next = !port_word_q.last;
        if (owed_q != 7'd0)
          owed_next = owed_q - 7'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (!rst_n && !cfg_seen_rst_n) begin
      packet_open_q <= 1'b0;
      owed_q <= 7'd0;
    end else begin
      packet_open_q <= packet_open_next;
      owed_q <= owed_next;
    end

  // SEGMENT END
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      release_q <= '0;
      finished_q <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        release_q[lane] <= port_taken && port_word_q.ends && port_word_q.lane == lane[1:0];
      finished_q <= port_taken && port_word_q.ends;
    end

  // OUTPUTS
  assign segment_release = release_q;
  assign segment_finished = finished_q;
  assign m_cmp_tdata = out_q.data;
  assign m_cmp_tvalid = out_valid_q;
  assign m_cmp_tlast = out_q.last;

endmodule
