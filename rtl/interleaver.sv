// Slot reservation, pad rule, budget stop, flush and reorder buffer writes of one lane.
module interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        segment_start,
  input  logic [13:0] budget_words,
  input  logic        pair_valid,
  input  logic [3:0]  bin_valid,
  input  logic [15:0] bin_coder,
  input  logic [3:0]  bin_lps,
  input  logic [3:0]  pair_plane,
  input  logic [9:0]  pair_index,
  input  logic        pair_last,
  output logic        pair_accept,
  output logic        coding_stopped,
  output logic        flush_done,
  output logic [1:0]  stop_cause,
  output logic [3:0]  stop_plane,
  output logic [10:0] stop_pairs,
  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [31:0] buffer_data,
  output logic [13:0] words_reserved,
  output logic [13:0] words_ready,
  input  logic [13:0] words_drained
);

  localparam int CODERS = 16;
  localparam logic [13:0] BUFFER_LIMIT = 14'd252;   // n + 4 - d must stay within 256

  function automatic int run_bits(input int coder);
    case (coder)
      0:                 run_bits = 0;
      1, 2:              run_bits = 1;
      3, 4, 5, 6:        run_bits = 2;
      7, 8, 9, 10, 11:   run_bits = 3;
      12, 13, 14:        run_bits = 4;
      default:           run_bits = 5;
    endcase
  endfunction

  logic [13:0]       reserved_count;     // n
  logic [14:0]       budget_limit;       // budget_words - 4
  logic              stopped;
  logic              done;
  logic              budget_end;         // coding ended by a budget stop
  logic [3:0]        end_plane;
  logic [10:0]       end_pairs;
  logic              force_valid;
  logic [CODERS-1:0] force_target;
  logic [CODERS-1:0] pending;
  logic              write_valid;
  logic [7:0]        write_address;
  logic [31:0]       write_data;
  logic [13:0]       ready_count;
  logic              serial_busy;        // a split pair is coded one bin per cycle
  logic [3:0]        serial_valid;
  logic [3:0]        serial_lps;
  logic [3:0]        serial_coder [4];

  logic [3:0]        coder_reserve [CODERS];
  logic              coder_complete [CODERS];
  logic              coder_holds_word [CODERS];
  logic              coder_holds_next [CODERS];
  logic [7:0]        coder_current_slot [CODERS];
  logic [7:0]        coder_word_slot [CODERS];
  logic [2:0]        coder_word_bytes [CODERS];
  logic [31:0]       coder_word_data [CODERS];
  logic [6:0]        coder_word_tail [CODERS];
  logic [3:0]        coder_select [CODERS];
  logic [3:0]        coder_lps [CODERS];
  logic [CODERS-1:0] coder_live;         // bin 0 of the pair goes to this coder
  logic [CODERS-1:0] coder_copy;         // bin 0 of the split pair's copy goes to this coder
  logic [CODERS-1:0] coder_active;
  logic [1:0]        coder_age [CODERS];
  logic [CODERS-1:0] coder_over;
  logic [CODERS-1:0] coder_later;
  logic [CODERS-1:0] coder_filling;

  logic              step_go;
  logic              split;
  logic              over_budget;
  logic              room;
  logic              queue_ready;
  logic              any_over;
  logic              budget_stop;
  logic              pad_request;
  logic              force_apply;
  logic [7:0]        span_floor;         // n - 192, the oldest slot a word can still hold
  logic [5:0]        span_floor_next;
  logic [3:0]        reserve_at;
  logic [7:0]        reserve_offsets;
  logic [2:0]        reservations;
  logic [3:0]        count_low;
  logic [10:0]       count_high;
  logic [13:0]       count_next;
  logic [CODERS-1:0] pad_pick;
  logic [CODERS-1:0] flush_pick;
  logic [CODERS-1:0] write_pick;
  logic [7:0]        pick_slot;
  logic [2:0]        pick_bytes;
  logic [31:0]       pick_data;
  logic [6:0]        pick_tail;
  logic [31:0]       padded_data;
  logic              ready_step;

  // PAIR ADMISSION
  // Order before each pair: budget check, pad rule, buffer and queue hold.
  assign over_budget = budget_limit[14] || reserved_count > budget_limit[13:0];
  assign room = (reserved_count - words_drained) <= BUFFER_LIMIT;
  assign queue_ready = (pending & (pending - 1'b1)) == '0;
  assign any_over = |coder_over;
  assign budget_stop = pair_valid && !stopped && !serial_busy && over_budget;
  assign pad_request = pair_valid && !stopped && !serial_busy && !over_budget && !force_valid && any_over;
  assign pair_accept = pair_valid && !stopped && !serial_busy && !over_budget && !force_valid && !any_over && room && queue_ready;
  assign force_apply = force_valid && queue_ready;

  // STEP BINS
  // A pair that would bring more than eight codeword bits to one coder is coded one bin per cycle.
  always_comb begin
    logic [3:0] coder_of [4];
    logic [3:0] same [4];
    split = 1'b0;
    for (int position = 0; position < 4; position++)
      coder_of[position] = bin_coder[4*position +: 4];
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        same[first][second] = bin_valid[first] && bin_valid[second] && coder_of[first] == coder_of[second];
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        // two LPS bins of a coder with m of 4 or 5
        if (same[first][second] && bin_lps[first] && bin_lps[second] && coder_of[first] >= 4'd12)
          split = 1'b1;
        for (int third = second + 1; third < 4; third++) begin
          // three bins of a coder with m of 3, two of them LPS
          if (same[first][second] && same[first][third] && coder_of[first] >= 4'd7 && coder_of[first] <= 4'd11
              && (bin_lps[first] ? (bin_lps[second] || bin_lps[third]) : (bin_lps[second] && bin_lps[third])))
            split = 1'b1;
          // three LPS bins of a coder with m of 2
          if (same[first][second] && same[first][third] && coder_of[first] >= 4'd3 && coder_of[first] <= 4'd6
              && bin_lps[first] && bin_lps[second] && bin_lps[third])
            split = 1'b1;
        end
      end
    end
  end

  // Coders work on the bins presented in every cycle, and only a step that goes ahead clocks them.
  // A split pair is taken without a step and coded from its copy, which keeps the split test off the coders' inputs.
  assign step_go = serial_busy ? queue_ready : (pair_accept && !split);

  // SPLIT PAIR
  // The copy shifts its bins in place of bin 0, one per cycle, while the other bins are masked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_busy <= 1'b0;
      serial_valid <= '0;
      serial_lps <= '0;
      for (int position = 0; position < 4; position++)
        serial_coder[position] <= '0;
    end else if (serial_busy) begin
      if (queue_ready) begin
        serial_busy <= serial_valid[3:1] != '0;
        serial_valid <= {1'b0, serial_valid[3:1]};
        serial_lps <= {1'b0, serial_lps[3:1]};
        for (int position = 0; position < 3; position++)
          serial_coder[position] <= serial_coder[position+1];
      end
    end else if (pair_accept && split) begin
      serial_busy <= 1'b1;
      serial_valid <= bin_valid;
      serial_lps <= bin_lps;
      for (int position = 0; position < 4; position++)
        serial_coder[position] <= bin_coder[4*position +: 4];
    end
  end

  // SLOTS OF THE STEP
  always_comb begin
    reserve_at = '0;
    for (int coder = 0; coder < CODERS; coder++)
      reserve_at = reserve_at | coder_reserve[coder];
  end

  always_comb begin
    reservations = '0;
    for (int position = 0; position < 4; position++) begin
      reserve_offsets[2*position +: 2] = reservations[1:0];
      reservations = reservations + 3'(reserve_at[position]);
    end
  end

  // The upper bits of n are stepped ahead, so the sum waits only on the low three bits.
  assign count_low = {1'b0, reserved_count[2:0]} + {1'b0, reservations};
  assign count_high = reserved_count[13:3] + 11'd1;
  assign count_next = {count_low[3] ? count_high : reserved_count[13:3], count_low[2:0]};

  // BIN CODERS
  // Each coder takes bin 0 from the pair or from the copy by itself, so the pair's bins reach the coders without a shared select.
  for (genvar coder = 0; coder < CODERS; coder++) begin : gen_coder
    assign coder_live[coder] = !serial_busy && bin_valid[0] && bin_coder[3:0] == 4'(coder);
    assign coder_copy[coder] = serial_busy && serial_valid[0] && serial_coder[0] == 4'(coder);
    assign coder_select[coder][0] = coder_live[coder] || coder_copy[coder];
    for (genvar position = 1; position < 4; position++) begin : gen_select
      assign coder_select[coder][position] = !serial_busy && bin_valid[position] && bin_coder[4*position +: 4] == 4'(coder);
    end
    assign coder_lps[coder] = {bin_lps[3:1], (coder_live[coder] && bin_lps[0]) || (coder_copy[coder] && serial_lps[0])};

    assign coder_active[coder] = (step_go && coder_select[coder] != '0) || (force_apply && force_target[coder]);

    bin_coder #(
      .RUN_BITS (run_bits(coder))
    ) u_coder (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .enable          (coder_active[coder]),
      .force_step      (force_valid && force_target[coder]),
      .bin_select      (coder_select[coder]),
      .bin_lps         (coder_lps[coder]),
      .slot_base       (reserved_count[7:0]),
      .reserve_offsets (reserve_offsets),
      .reserve         (coder_reserve[coder]),
      .complete        (coder_complete[coder]),
      .holds_word      (coder_holds_word[coder]),
      .holds_next      (coder_holds_next[coder]),
      .current_slot    (coder_current_slot[coder]),
      .word_slot       (coder_word_slot[coder]),
      .word_bytes      (coder_word_bytes[coder]),
      .word_data       (coder_word_data[coder]),
      .word_tail       (coder_word_tail[coder])
    );

    // A current word is at most 192 slots old, so the span exceeds 188 exactly when one lies in the four slots from n - 192.
    assign coder_over[coder] = coder_holds_word[coder]
                               && ((coder_current_slot[coder][7:2] == span_floor[7:2] && coder_current_slot[coder][1:0] >= span_floor[1:0])
                                   || (coder_current_slot[coder][7:2] == span_floor_next && coder_current_slot[coder][1:0] < span_floor[1:0]));
    assign coder_age[coder] = coder_current_slot[coder][1:0] - span_floor[1:0];
    assign coder_later[coder] = (force_apply && force_target[coder]) ? coder_holds_next[coder] : coder_holds_word[coder];
    assign coder_filling[coder] = coder_holds_word[coder] && coder_current_slot[coder] == ready_count[7:0];
  end

  // PAD CHOICE
  assign span_floor = {reserved_count[7:6] + 2'd1, reserved_count[5:0]};
  assign span_floor_next = span_floor[7:2] + 6'd1;

  always_comb begin
    logic [3:0] present;
    logic [1:0] oldest;
    present = '0;
    for (int coder = 0; coder < CODERS; coder++)
      if (coder_over[coder])
        present[coder_age[coder]] = 1'b1;
    oldest = 2'd3;
    for (int age = 3; age >= 0; age--)
      if (present[age])
        oldest = 2'(age);
    for (int coder = 0; coder < CODERS; coder++)
      pad_pick[coder] = coder_over[coder] && coder_age[coder] == oldest;
  end

  // FLUSH CHOICE
  assign flush_pick = coder_later & (~coder_later + 1'b1);

  // FORCED STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_valid <= 1'b0;
      force_target <= '0;
    end else if (segment_start) begin
      force_valid <= 1'b0;
    end else if (stopped && !serial_busy) begin
      if (!force_valid || queue_ready) begin
        force_valid <= coder_later != '0;
        force_target <= flush_pick;
      end
    end else if (force_apply) begin
      force_valid <= 1'b0;
    end else if (pad_request) begin
      force_valid <= 1'b1;
      force_target <= pad_pick;
    end
  end

  // SEGMENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= '0;
      budget_limit <= '0;
      stopped <= 1'b0;
      done <= 1'b0;
      budget_end <= 1'b0;
      end_plane <= '0;
      end_pairs <= '0;
    end else begin
      budget_limit <= {1'b0, budget_words} - 15'd4;
      if (segment_start) begin
        reserved_count <= '0;
        stopped <= 1'b0;
        done <= 1'b0;
      end else begin
        if (step_go)
          reserved_count <= count_next;
        if (budget_stop || (pair_accept && pair_last))
          stopped <= 1'b1;

        // Where coding ends is taken from the pair while it waits, so the admission path does not reach these registers.
        if (pair_valid && !stopped && !serial_busy && (over_budget || pair_last)) begin
          budget_end <= over_budget;
          end_plane <= pair_plane;
          end_pairs <= {1'b0, pair_index} + 11'(!over_budget);
        end
        done <= stopped && !serial_busy && ready_count == reserved_count;
      end
    end
  end

  // WRITE QUEUE
  // Every coder keeps its complete word until it is written, and a pair waits while more than one word waits.
  assign write_pick = pending & (~pending + 1'b1);

  always_comb begin
    pick_slot = '0;
    pick_bytes = '0;
    pick_data = '0;
    pick_tail = '0;
    for (int coder = 0; coder < CODERS; coder++) begin
      if (write_pick[coder]) begin
        pick_slot = pick_slot | coder_word_slot[coder];
        pick_bytes = pick_bytes | coder_word_bytes[coder];
        pick_data = pick_data | coder_word_data[coder];
        pick_tail = pick_tail | coder_word_tail[coder];
      end
    end
  end

  // A padded word ends with its partial byte, and its later bytes are zero.
  always_comb
    for (int index = 0; index < 4; index++)
      padded_data[31-8*index -: 8] = (3'(index) < pick_bytes) ? pick_data[31-8*index -: 8]
                                     : (3'(index) == pick_bytes) ? {pick_tail, 1'b0} : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      for (int coder = 0; coder < CODERS; coder++)
        pending[coder] <= (pending[coder] && !write_pick[coder]) || (coder_active[coder] && coder_complete[coder]);
      write_valid <= pending != '0;
      write_address <= pick_slot;
      write_data <= padded_data;
    end
  end

  // WORDS READY
  // The count steps over slot r once no word waits to be written and no coder still fills r.
  // A next word is never the oldest, because its coder's current word comes before it.
  assign ready_step = ready_count != reserved_count && pending == '0 && !write_valid && coder_filling == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_count <= '0;
    else if (segment_start)
      ready_count <= '0;
    else if (ready_step)
      ready_count <= ready_count + 1'b1;
  end

  // OUTPUTS
  assign coding_stopped = stopped;
  assign flush_done = done;
  assign stop_cause = {1'b0, budget_end};
  assign stop_plane = end_plane;
  assign stop_pairs = end_pairs;
  assign buffer_write = write_valid;
  assign buffer_address = write_address;
  assign buffer_data = write_data;
  assign words_reserved = reserved_count;
  assign words_ready = ready_count;

endmodule
