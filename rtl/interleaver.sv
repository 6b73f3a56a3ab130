// Slot reservation, pad rule, budget stop, flush and reorder buffer writes of one lane.
module interleaver (
  input  logic        clk,
  input  logic        ungated_clk,       // the coders gate it themselves
  input  logic        lane_enable,       // enable of the lane's clock gate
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

  // At least count of the four flags, as a sum of products rather than a count.
  function automatic logic at_least(input logic [3:0] flags, input int count);
    at_least = count <= 0;
    for (int pattern = 1; pattern < 16; pattern++) begin
      logic [3:0] chosen;
      int         size;
      chosen = 4'(pattern);
      size = int'(chosen[0]) + int'(chosen[1]) + int'(chosen[2]) + int'(chosen[3]);
      if (size == count && (flags & chosen) == chosen)
        at_least = 1'b1;
    end
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] flags);
    lowest = flags & (~flags + 4'd1);
  endfunction

  // The lowest flag of sixteen, with the flags below each one ORed in four levels.
  function automatic logic [15:0] first_of(input logic [15:0] flags);
    logic [15:0] seen;
    seen = flags;
    for (int shift = 1; shift < 16; shift = 2 * shift)
      seen = seen | (seen << shift);
    first_of = flags & ~(seen << 1);
  endfunction

  // A tree of (any, more than one) pairs, which keeps the test four levels deep.
  function automatic logic single(input logic [15:0] flags);
    logic [15:0] any;
    logic [15:0] many;
    any = flags;
    many = '0;
    for (int level = 0; level < 4; level++)
      for (int index = 0; index < (8 >> level); index++) begin
        many[index] = many[2*index] || many[2*index+1] || (any[2*index] && any[2*index+1]);
        any[index] = any[2*index] || any[2*index+1];
      end
    single = !many[0];
  endfunction

  // segment state
  logic [13:0]       reserved_count;     // n
  logic              stopped;
  logic              done;
  logic              budget_end;         // coding ended by a budget stop
  logic [3:0]        end_plane;
  logic [10:0]       end_pairs;

  // rules before a pair, registered for the state of this cycle
  logic              over_budget;        // n + 4 > budget_words
  logic              span_over;          // span > 188
  logic              room;               // n + 4 - d <= 256, with d of the cycle before
  logic              queue_ready;        // at most one word waits to be written

  // skid register, which takes a pair while the step register is busy
  logic              skid_valid;
  logic [3:0]        skid_bins;
  logic [15:0]       skid_coder;
  logic [3:0]        skid_lps;
  logic [3:0]        skid_plane;
  logic [9:0]        skid_index;
  logic              skid_last;
  logic              skid_split;

  // step register
  logic              step_valid;
  logic              step_fresh;         // no bin of the pair coded yet
  // Bins left for the later steps of a split pair. Bin 0 is never among them: the first step
  // codes the lowest bin, and a pair that is not split codes all its bins at once. So the
  // register and the coder numbers it needs cover bins 1 to 3 only.
  logic [3:1]        step_later;
  logic [15:4]       step_coder;         // coder numbers of bins 1 to 3
  logic [3:0]        step_plane;
  logic [9:0]        step_index;
  logic              step_last;
  logic              take_pair;          // the step register takes the next pair, from the skid register or the input
  logic [3:0]        new_bins;
  logic              new_split;
  logic [3:0]        new_active;
  logic [15:0]       new_coder;
  logic [3:0]        new_lps;
  logic [3:0]        new_plane;
  logic [9:0]        new_index;
  logic              new_last;
  logic [3:0]        later_active;       // the split pair's next bin

  logic              force_valid;
  logic [CODERS-1:0] force_target;
  logic [CODERS-1:0] pending;
  logic [CODERS-1:0] write_pick;         // lowest coder in pending, registered beside it
  // Coder 0 is the lowest whenever it is pending, so bit 0 of the pick is pending[0]
  // itself, and only bits 1 up have a register of their own.
  logic [CODERS-1:1] write_pick_upper;
  logic [CODERS-1:0] pick_next;
  logic              write_valid;
  logic [7:0]        write_address;
  logic [31:0]       write_data;
  logic [2:0]        write_bytes;
  logic [6:0]        write_tail;
  logic [13:0]       ready_count;

  // slot fixes of the last step
  logic [1:0]        reserve_before [4]; // reservations at earlier bins of the step
  logic [1:0]        fix_offset [CODERS];

  logic [3:0]        coder_reserve [CODERS];
  logic              coder_complete [CODERS];
  logic              coder_holds_word [CODERS];
  logic              coder_holds_next [CODERS];
  logic [7:0]        coder_current_slot [CODERS];
  logic [7:0]        coder_next_slot [CODERS];
  logic [7:0]        coder_word_slot [CODERS];
  logic [2:0]        coder_word_bytes [CODERS];
  logic [31:0]       coder_word_data [CODERS];
  logic [6:0]        coder_word_tail [CODERS];
  logic [3:0]        coder_select [CODERS];   // bins of this cycle's step that go to the coder
  logic [3:0]        coder_lps [CODERS];
  logic [3:0]        pair_select [CODERS];
  logic [3:0]        later_select [CODERS];
  logic [CODERS-1:0] coder_active;
  logic [CODERS-1:0] coder_finish;       // the coder completes a word at this edge
  logic [CODERS-1:0] coder_later;
  logic [CODERS-1:0] coder_filling;
  logic [2:0]        current_age [CODERS];
  logic [2:0]        next_age [CODERS];
  logic [CODERS-1:0] current_near;
  logic [CODERS-1:0] next_near;
  logic [CODERS-1:0] coder_over;
  logic [4:0]        coder_span [CODERS];

  logic              split;
  logic              step_final;
  logic              rules_clear;
  logic              step_go;
  logic              step_done;
  logic              budget_stop;
  logic              pad_request;
  logic              force_apply;
  logic [7:0]        span_floor;         // n - 192, the oldest slot a word can still hold, kept apart from n for its fanout
  logic [7:0]        floor_next;
  logic [4:0]        span_floor_high;    // span_floor[7:3] + 1, for window slots past an eight-slot boundary
  logic [4:0]        high_next;
  logic [3:0]        reserve_at;
  logic [4:0]        reservations;       // one-hot count of the step's reservations, 0 to 4
  logic [4:1]        growth_at_least;    // entry k: n grows by k or more at this edge
  logic [13:0]       count_next;
  logic [10:0]       count_high;         // reserved_count[13:3] + 1
  logic [14:0]       budget_left;        // budget_words - 4 - n
  logic [13:0]       occupancy;          // n - d
  logic [4:0]        span_ahead;
  logic [4:0]        budget_ahead;
  logic [4:0]        room_ahead;
  logic [CODERS-1:0] pending_next;
  logic [CODERS-1:0] pad_pick;
  logic [CODERS-1:0] flush_pick;
  logic [7:0]        pick_slot;
  logic [2:0]        pick_bytes;
  logic [31:0]       pick_data;
  logic [6:0]        pick_tail;
  logic [31:0]       padded_data;
  logic              ready_step;

  // PAIR ADMISSION
  // The rules are checked while the pair sits in the step register, and a pair that
  // arrives while the step waits goes to the skid register. The accept therefore
  // depends only on registers and pair_valid. Order: budget check, pad rule, holds.
  assign step_final = step_later == '0;
  assign rules_clear = !over_budget && !span_over && !force_valid && room;
  assign step_go = step_valid && queue_ready && (!step_fresh || rules_clear);
  assign step_done = step_go && step_final;
  assign budget_stop = step_valid && step_fresh && over_budget;
  assign pad_request = step_valid && step_fresh && !over_budget && span_over && !force_valid;
  assign force_apply = force_valid && queue_ready;
  assign pair_accept = pair_valid && !stopped && !skid_valid;

  // SPLIT TEST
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

  // SKID REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_bins <= '0;
      skid_coder <= '0;
      skid_lps <= '0;
      skid_plane <= '0;
      skid_index <= '0;
      skid_last <= 1'b0;
      skid_split <= 1'b0;
    end else if (segment_start || budget_stop) begin
      skid_valid <= 1'b0;
    end else if (pair_accept && step_valid && !step_done) begin
      skid_valid <= 1'b1;
      skid_bins <= bin_valid;
      skid_coder <= bin_coder;
      skid_lps <= bin_lps;
      skid_plane <= pair_plane;
      skid_index <= pair_index;
      skid_last <= pair_last;
      skid_split <= split;
    end else if (take_pair) begin
      skid_valid <= 1'b0;
    end
  end

  // STEP REGISTER
  assign take_pair = (skid_valid || pair_accept) && (!step_valid || step_done);
  assign new_bins = skid_valid ? skid_bins : bin_valid;
  assign new_split = skid_valid ? skid_split : split;
  assign new_active = new_split ? lowest(new_bins) : new_bins;
  assign new_coder = skid_valid ? skid_coder : bin_coder;
  assign new_lps = skid_valid ? skid_lps : bin_lps;
  assign new_plane = skid_valid ? skid_plane : pair_plane;
  assign new_index = skid_valid ? skid_index : pair_index;
  assign new_last = skid_valid ? skid_last : pair_last;
  assign later_active = lowest({step_later, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_fresh <= 1'b0;
      step_later <= '0;
      step_coder <= '0;
      step_plane <= '0;
      step_index <= '0;
      step_last <= 1'b0;
    end else if (segment_start) begin
      step_valid <= 1'b0;
    end else if (take_pair) begin
      step_valid <= 1'b1;
      step_fresh <= 1'b1;
      step_later <= new_bins[3:1] & ~new_active[3:1];
      step_coder <= new_coder[15:4];
      step_plane <= new_plane;
      step_index <= new_index;
      step_last <= new_last;
    end else if (budget_stop || step_done) begin
      step_valid <= 1'b0;
    end else if (step_go) begin
      step_fresh <= 1'b0;
      step_later <= step_later & ~later_active[3:1];
    end
  end

  // SLOTS OF THE STEP
  always_comb begin
    reserve_at = '0;
    for (int coder = 0; coder < CODERS; coder++)
      reserve_at = reserve_at | coder_reserve[coder];
  end

  always_comb begin
    case (reserve_at)
      4'b0000:                                     reservations = 5'b00001;
      4'b0001, 4'b0010, 4'b0100, 4'b1000:          reservations = 5'b00010;
      4'b0111, 4'b1011, 4'b1101, 4'b1110:          reservations = 5'b01000;
      4'b1111:                                     reservations = 5'b10000;
      default:                                     reservations = 5'b00100;
    endcase
  end

  always_comb
    for (int count = 1; count < 5; count++)
      growth_at_least[count] = step_go && at_least(reserve_at, count);

  // The growth reaches only the low three bits and their carry, which picks the upper bits or
  // their increment. Both come from the registers, so the late reservations meet no carry chain.
  assign count_high = reserved_count[13:3] + 11'd1;

  always_comb begin
    logic [3:0] count_low;
    logic [3:0] floor_low;
    count_low = '0;
    floor_low = '0;
    for (int offset = 0; offset < 5; offset++)
      if (reservations[offset]) begin
        count_low = count_low | ({1'b0, reserved_count[2:0]} + 4'(offset));
        floor_low = floor_low | ({1'b0, span_floor[2:0]} + 4'(offset));
      end
    count_next = {count_low[3] ? count_high : reserved_count[13:3], count_low[2:0]};
    floor_next = {floor_low[3] ? span_floor_high : span_floor[7:3], floor_low[2:0]};
    high_next = floor_low[3] ? span_floor_high + 5'd1 : span_floor_high;
  end

  // SLOT FIXES
  // Every coder that reserves writes slot n. One whose bin has earlier reservations in the step
  // gets their count here and adds it to its slot in the next cycle. This keeps the other coders'
  // reservations, which come late, off the slot registers. A count stands for the one cycle after
  // a step, in which the lane is always enabled, so it reaches the coder without the lane enable.
  always_comb begin
    reserve_before[0] = '0;
    for (int position = 1; position < 4; position++)
      reserve_before[position] = reserve_before[position-1] + 2'(reserve_at[position-1]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int coder = 0; coder < CODERS; coder++)
        fix_offset[coder] <= '0;
    end else begin
      for (int coder = 0; coder < CODERS; coder++) begin
        fix_offset[coder] <= '0;
        for (int position = 1; position < 4; position++)
          if (step_go && !segment_start && coder_reserve[coder][position])
            fix_offset[coder] <= reserve_before[position];
      end
    end

  // BIN CODERS
  for (genvar coder = 0; coder < CODERS; coder++) begin : gen_coder
    // Each coder gets its own copy of its bins and LPS flags, so the step starts without a decode or a wide fanout.
    // A split pair reloads the bins for each later bin, and both choices are decoded ahead of the late select.
    // The LPS copy holds all of the coder's bins in the pair, and the coder reads it only where a bin is selected.
    always_comb
      for (int position = 0; position < 4; position++) begin
        pair_select[coder][position] = new_coder[4*position +: 4] == 4'(coder);
      end
    // bin 0 is never a later bin
    assign later_select[coder] = {step_coder[15:12] == 4'(coder), step_coder[11:8] == 4'(coder),
                                  step_coder[7:4] == 4'(coder), 1'b0};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        coder_select[coder] <= '0;
        coder_lps[coder] <= '0;
      end else if (take_pair) begin
        coder_select[coder] <= pair_select[coder] & new_active;
        coder_lps[coder] <= pair_select[coder] & new_lps;
      end else if (step_go) begin
        coder_select[coder] <= later_select[coder] & later_active;
      end

    assign coder_active[coder] = (step_go && coder_select[coder] != '0) || (force_apply && force_target[coder]);
    assign coder_finish[coder] = coder_active[coder] && coder_complete[coder];

    bin_coder #(
      .RUN_BITS (run_bits(coder))
    ) u_coder (
      .clk          (ungated_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (lane_enable && coder_active[coder]),
      .force_step   (force_valid && force_target[coder]),
      .bin_select   (coder_select[coder]),
      .bin_lps      (coder_lps[coder]),
      .slot_base    (reserved_count[7:0]),
      .fix_offset   (fix_offset[coder]),
      .reserve      (coder_reserve[coder]),
      .complete     (coder_complete[coder]),
      .holds_word   (coder_holds_word[coder]),
      .holds_next   (coder_holds_next[coder]),
      .current_slot (coder_current_slot[coder]),
      .next_slot    (coder_next_slot[coder]),
      .word_slot    (coder_word_slot[coder]),
      .word_bytes   (coder_word_bytes[coder]),
      .word_data    (coder_word_data[coder]),
      .word_tail    (coder_word_tail[coder])
    );

    // SPAN WINDOW
    // A word is at most 192 slots old, so only the eight slots from n - 192 can be over 188 after the next step.
    // Age 0 is the oldest slot.
    assign current_age[coder] = coder_current_slot[coder][2:0] - span_floor[2:0];
    assign current_near[coder] = coder_holds_word[coder]
                                 && ((coder_current_slot[coder][2:0] >= span_floor[2:0]) ? coder_current_slot[coder][7:3] == span_floor[7:3]
                                                                                        : coder_current_slot[coder][7:3] == span_floor_high);
    assign next_age[coder] = coder_next_slot[coder][2:0] - span_floor[2:0];
    assign next_near[coder] = coder_holds_next[coder]
                              && ((coder_next_slot[coder][2:0] >= span_floor[2:0]) ? coder_next_slot[coder][7:3] == span_floor[7:3]
                                                                                  : coder_next_slot[coder][7:3] == span_floor_high);
    assign coder_over[coder] = current_near[coder] && !current_age[coder][2];

    // Entry j is set when the coder's oldest word after this edge is over 188 if n grows by j.
    always_comb begin
      logic       near;
      logic [2:0] age;
      near = coder_finish[coder] ? next_near[coder] : current_near[coder];
      age = coder_finish[coder] ? next_age[coder] : current_age[coder];
      for (int growth = 0; growth < 5; growth++)
        coder_span[coder][growth] = near && 4'(age) <= 4'(growth + 3);
    end

    assign coder_later[coder] = (force_apply && force_target[coder]) ? coder_holds_next[coder] : coder_holds_word[coder];
    assign coder_filling[coder] = coder_holds_word[coder] && coder_current_slot[coder] == ready_count[7:0];
  end

  // PAD CHOICE
  always_comb begin
    logic [3:0] present;
    logic [1:0] oldest;
    present = '0;
    for (int coder = 0; coder < CODERS; coder++)
      if (coder_over[coder])
        present[current_age[coder][1:0]] = 1'b1;
    oldest = 2'd3;
    for (int age = 3; age >= 0; age--)
      if (present[age])
        oldest = 2'(age);
    for (int coder = 0; coder < CODERS; coder++)
      pad_pick[coder] = coder_over[coder] && current_age[coder][1:0] == oldest;
  end

  // FLUSH CHOICE
  assign flush_pick = first_of(coder_later);

  // FORCED STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_valid <= 1'b0;
      force_target <= '0;
    end else if (segment_start) begin
      force_valid <= 1'b0;
    end else if (stopped) begin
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

  // RULES FOR THE NEXT CYCLE
  // Each rule is worked out for every growth of n that the step can bring, and the
  // step's reservations pick one at the end. Every rule is monotonic in the growth, so
  // the pick is a sum of terms, each with one at-least test of the reservations.
  assign budget_left = {1'b0, budget_words} - 15'd4 - {1'b0, reserved_count};
  assign occupancy = reserved_count - words_drained;

  always_comb begin
    span_ahead = '0;
    for (int coder = 0; coder < CODERS; coder++)
      span_ahead = span_ahead | coder_span[coder];
  end

  always_comb
    for (int growth = 0; growth < 5; growth++) begin
      budget_ahead[growth] = budget_left[14] || budget_left[13:0] < 14'(growth);
      room_ahead[growth] = occupancy <= BUFFER_LIMIT - 14'(growth);
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_budget <= 1'b0;
      span_over <= 1'b0;
      room <= 1'b1;
      queue_ready <= 1'b1;
    end else if (segment_start) begin
      over_budget <= budget_words < 14'd4;
      span_over <= 1'b0;
      room <= 1'b1;
      queue_ready <= single(pending_next);
    end else begin
      over_budget <= budget_ahead[0] || (growth_at_least & budget_ahead[4:1]) != '0;
      room <= room_ahead[0] && (growth_at_least & ~room_ahead[4:1]) == '0;
      span_over <= span_ahead[0] || (growth_at_least & span_ahead[4:1]) != '0;
      queue_ready <= single(pending_next);
    end
  end

  // SEGMENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= '0;
      span_floor <= 8'd64;
      span_floor_high <= 5'd9;
      stopped <= 1'b0;
      done <= 1'b0;
      budget_end <= 1'b0;
      end_plane <= '0;
      end_pairs <= '0;
    end else if (segment_start) begin
      reserved_count <= '0;
      span_floor <= 8'd64;
      span_floor_high <= 5'd9;
      stopped <= 1'b0;
      done <= 1'b0;
    end else begin
      if (step_go) begin
        reserved_count <= count_next;
        span_floor <= floor_next;
        span_floor_high <= high_next;
      end
      if (budget_stop || (step_done && step_last))
        stopped <= 1'b1;
      if (step_valid && step_fresh && (over_budget || step_last)) begin
        budget_end <= over_budget;
        end_plane <= step_plane;
        end_pairs <= {1'b0, step_index} + 11'(!over_budget);
      end
      done <= stopped && ready_count == reserved_count;
    end
  end

  // WRITE QUEUE
  // Every coder keeps its complete word until it is written, and a step waits while more than one word waits.
  // The pick is registered with pending, so the word mux starts from a one-hot select.
  assign write_pick = {write_pick_upper, pending[0]};
  assign pending_next = (pending & ~write_pick) | coder_finish;
  assign pick_next = first_of(pending_next);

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      write_pick_upper <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_bytes <= '0;
      write_tail <= '0;
    end else begin
      pending <= pending_next;
      write_pick_upper <= pick_next[CODERS-1:1];
      write_valid <= pending != '0;
      write_address <= pick_slot;
      write_data <= pick_data;
      write_bytes <= pick_bytes;
      write_tail <= pick_tail;
    end
  end

  // A padded word ends with its partial byte, and its later bytes are zero. This is applied
  // after the write register, on the way to the buffer.
  always_comb
    for (int index = 0; index < 4; index++)
      padded_data[31-8*index -: 8] = (3'(index) < write_bytes) ? write_data[31-8*index -: 8]
                                     : (3'(index) == write_bytes) ? {write_tail, 1'b0} : 8'd0;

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
  assign buffer_data = padded_data;
  assign words_reserved = reserved_count;
  assign words_ready = ready_count;

endmodule
