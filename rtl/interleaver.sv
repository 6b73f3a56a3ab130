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
  logic              over_budget;        // n + 4 > budget_words
  logic [4:0]        over_after;         // the same after 0 to 4 more reservations
  logic              stopped;
  logic              done;
  logic [1:0]        cause;
  logic [3:0]        end_plane;
  logic [10:0]       end_pairs;
  logic              force_valid;
  logic [CODERS-1:0] force_target;
  logic [CODERS-1:0] pending;
  logic              write_valid;
  logic [7:0]        write_address;
  logic [31:0]       write_data;
  logic [13:0]       ready_count;

  logic [3:0]        coder_select [CODERS];
  logic [3:0]        coder_reserve [CODERS];
  logic              coder_complete [CODERS];
  logic              coder_holds_word [CODERS];
  logic              coder_holds_next [CODERS];
  logic [7:0]        coder_word_slot [CODERS];
  logic [7:0]        coder_current_slot [CODERS];
  logic [31:0]       coder_word [CODERS];
  logic [CODERS-1:0] coder_active;
  logic [1:0]        coder_age [CODERS];  // order of the words over the span limit, 0 oldest
  logic [CODERS-1:0] coder_over;
  logic [CODERS-1:0] coder_later;        // still holds a word after this cycle's flush step

  logic [13:0]       count_plus [5];     // n + 0 to 4
  logic [7:0]        span_floor;         // n - 192, kept beside n to spare the admission path
  logic [5:0]        span_floor_next;
  logic              room;
  logic              queue_ready;
  logic              any_over;
  logic              budget_stop;
  logic              pad_request;
  logic              force_apply;
  logic [3:0]        reserve_at;
  logic [7:0]        reserve_offsets;
  logic [2:0]        reservations;
  logic [CODERS-1:0] pad_pick;
  logic [CODERS-1:0] flush_pick;
  logic [CODERS-1:0] write_pick;
  logic [7:0]        pick_address;
  logic [31:0]       pick_data;
  logic              filling;
  logic              ready_step;

  // PAIR ADMISSION
  // Order before each pair: budget check, pad rule, buffer and queue hold.
  assign room = (reserved_count - words_drained) <= BUFFER_LIMIT;
  assign queue_ready = (pending & (pending - 1'b1)) == '0;
  assign any_over = |coder_over;
  assign budget_stop = pair_valid && !stopped && over_budget;
  assign pad_request = pair_valid && !stopped && !over_budget && !force_valid && any_over;
  assign pair_accept = pair_valid && !stopped && !over_budget && !force_valid && !any_over && room && queue_ready;
  assign force_apply = force_valid && queue_ready;

  // SLOTS OF THE PAIR
  for (genvar step = 0; step < 5; step++) begin : gen_count_plus
    assign count_plus[step] = reserved_count + 14'(step);
  end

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

  // BIN CODERS
  for (genvar coder = 0; coder < CODERS; coder++) begin : gen_coder
    for (genvar position = 0; position < 4; position++) begin : gen_select
      assign coder_select[coder][position] = bin_valid[position] && bin_coder[4*position +: 4] == 4'(coder);
    end

    assign coder_active[coder] = (pair_accept && coder_select[coder] != '0) || (force_apply && force_target[coder]);

    bin_coder #(
      .RUN_BITS (run_bits(coder))
    ) u_coder (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .enable        (coder_active[coder] || segment_start),
      .clear         (segment_start),
      .force_step    (force_valid && force_target[coder]),
      .bin_select    (coder_select[coder]),
      .bin_lps       (bin_lps),
      .slot_base     (reserved_count[7:0]),
      .reserve_offsets (reserve_offsets),
      .reserve       (coder_reserve[coder]),
      .complete      (coder_complete[coder]),
      .holds_word    (coder_holds_word[coder]),
      .holds_next    (coder_holds_next[coder]),
      .word_slot     (coder_word_slot[coder]),
      .current_slot  (coder_current_slot[coder]),
      .word          (coder_word[coder])
    );

    // span of the current word
    assign coder_over[coder] = coder_holds_word[coder]
                               && ((coder_current_slot[coder][7:2] == span_floor[7:2] && coder_current_slot[coder][1:0] >= span_floor[1:0])
                                   || (coder_current_slot[coder][7:2] == span_floor_next && coder_current_slot[coder][1:0] < span_floor[1:0]));
    assign coder_age[coder] = coder_current_slot[coder][1:0] - span_floor[1:0];
    assign coder_later[coder] = (force_apply && force_target[coder]) ? coder_holds_next[coder] : coder_holds_word[coder];
  end

  // SPAN LIMIT
  // A word not yet complete is at most 192 slots old, so the span exceeds 188 exactly when some coder's current word lies in the four slots from n - 192.
  assign span_floor_next = span_floor[7:2] + 6'd1;

  // PAD CHOICE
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

  // BUDGET
  // The budget is held for the segment, and the check for the next pair is registered, one candidate per count of reservations.
  for (genvar step = 0; step < 5; step++) begin : gen_over_after
    assign over_after[step] = budget_limit[14] || count_plus[step] > budget_limit[13:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_limit <= '0;
      over_budget <= 1'b0;
    end else begin
      budget_limit <= {1'b0, budget_words} - 15'd4;
      if (segment_start)
        over_budget <= budget_words < 14'd4;
      else if (pair_accept)
        over_budget <= over_after[reservations];
    end
  end

  // SEGMENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= '0;
      span_floor <= 8'd64;
      stopped <= 1'b0;
      done <= 1'b0;
      cause <= '0;
      end_plane <= '0;
      end_pairs <= '0;
    end else if (segment_start) begin
      reserved_count <= '0;
      span_floor <= 8'd64;
      stopped <= 1'b0;
      done <= 1'b0;
    end else begin
      if (pair_accept) begin
        reserved_count <= count_plus[reservations];
        span_floor <= {count_plus[reservations][7:6] + 2'd1, count_plus[reservations][5:0]};
      end
      if (budget_stop) begin
        stopped <= 1'b1;
        cause <= 2'd1;
        end_plane <= pair_plane;
        end_pairs <= {1'b0, pair_index};
      end else if (pair_accept && pair_last) begin
        stopped <= 1'b1;
        cause <= 2'd0;
        end_plane <= pair_plane;
        end_pairs <= {1'b0, pair_index} + 11'd1;
      end
      done <= stopped && ready_count == reserved_count;
    end
  end

  // WRITE QUEUE
  // Every coder keeps its complete word until it is written, and a pair waits while more than one word waits.
  assign write_pick = pending & (~pending + 1'b1);

  always_comb begin
    pick_address = '0;
    pick_data = '0;
    for (int coder = 0; coder < CODERS; coder++) begin
      if (write_pick[coder]) begin
        pick_address = pick_address | coder_word_slot[coder];
        pick_data = pick_data | coder_word[coder];
      end
    end
  end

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
      write_address <= pick_address;
      write_data <= pick_data;
    end
  end

  // WORDS READY
  // The count steps over slot r once no word waits to be written and no coder still fills r.
  // A next word is never the oldest, because its coder's current word comes before it.
  always_comb begin
    filling = 1'b0;
    for (int coder = 0; coder < CODERS; coder++)
      if (coder_holds_word[coder] && coder_current_slot[coder] == ready_count[7:0])
        filling = 1'b1;
  end

  assign ready_step = ready_count != reserved_count && pending == '0 && !write_valid && !filling;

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
  assign stop_cause = cause;
  assign stop_plane = end_plane;
  assign stop_pairs = end_pairs;
  assign buffer_write = write_valid;
  assign buffer_address = write_address;
  assign buffer_data = write_data;
  assign words_reserved = reserved_count;
  assign words_ready = ready_count;

endmodule
