// Run-length bin coder of one probability interval, packing its codewords into 32-bit words.
module bin_coder #(
  parameter int RUN_BITS = 0             // m of the coder
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,            // opens the coder's clock gate
  input  logic        clear,             // segment start
  input  logic        force_step,        // pad or flush step, never with bins
  input  logic [3:0]  bin_select,        // bins of the pair that go to this coder
  input  logic [3:0]  bin_lps,
  input  logic [7:0]  slot_base,         // n before the pair
  input  logic [7:0]  reserve_offsets,   // reservations at the bins before bin s, in bits 2s+1:2s
  output logic [3:0]  reserve,           // bin at which the coder reserves this cycle
  output logic        complete,          // a word completes this cycle
  output logic        holds_word,        // a current word is reserved
  output logic        holds_next,        // a next word is reserved
  output logic [7:0]  word_slot,
  output logic [7:0]  current_slot,
  output logic [31:0] word
);

  localparam int CODE_BITS = RUN_BITS + 1;
  localparam int PAIR_BITS = 4 * CODE_BITS;
  localparam int SPILL_BITS = PAIR_BITS - 1;
  localparam int COUNT_BITS = (RUN_BITS > 0) ? RUN_BITS : 1;
  localparam logic [COUNT_BITS-1:0] RUN_LAST = (RUN_BITS > 0) ? COUNT_BITS'((1 << RUN_BITS) - 1) : '0;
  localparam logic [5:0] RESERVE_FILL = 6'(32 - RUN_BITS);

  logic                  gated_clk;

  logic [31:0]           word_q;
  logic [SPILL_BITS-1:0] spill_q;        // bits of the current word while the word register is full
  logic [4:0]            fill_q;         // bits written into the current word
  logic [COUNT_BITS-1:0] run_q;
  logic                  holds_word_q;
  logic                  holds_next_q;
  logic                  full_q;
  logic [7:0]            slot_a_q;       // slot of the word register
  logic [1:0]            offset_a_q;
  logic [7:0]            slot_b_q;       // slot of the next word, or of the current word while full
  logic [1:0]            offset_b_q;

  logic [COUNT_BITS-1:0] run;
  logic [PAIR_BITS-1:0]  code;
  logic [4:0]            length;
  logic                  reserved;
  logic [1:0]            new_offset;
  logic [5:0]            fill_sum;
  logic                  overflow;
  logic [31:0]           rotated;
  logic [31:0]           spill_mask;
  logic [31:0]           base;
  logic [31:0]           word_next;
  logic [SPILL_BITS-1:0] spill_next;
  logic [4:0]            fill_next;

  // CLOCK GATE
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CODEWORDS OF THE CYCLE
  always_comb begin
    run = run_q;
    code = '0;
    length = '0;
    reserve = '0;
    reserved = 1'b0;
    for (int position = 0; position < 4; position++) begin
      if (bin_select[position] && !force_step) begin
        if (run == '0 && !reserved && !holds_next_q && (!holds_word_q || {1'b0, fill_q} + {1'b0, length} >= RESERVE_FILL)) begin
          reserve[position] = 1'b1;
          reserved = 1'b1;
        end
        if (RUN_BITS == 0) begin
          code = {code[PAIR_BITS-2:0], !bin_lps[position]};
          length = length + 5'd1;
        end else if (bin_lps[position]) begin
          code = (code << CODE_BITS) | PAIR_BITS'(run);
          length = length + 5'(CODE_BITS);
          run = '0;
        end else if (run == RUN_LAST) begin
          code = {code[PAIR_BITS-2:0], 1'b1};
          length = length + 5'd1;
          run = '0;
        end else begin
          run = run + 1'b1;
        end
      end
    end

    // Pad codeword: the open run closed by an LPS that was never coded.
    if (force_step && run_q != '0) begin
      code = PAIR_BITS'(run_q);
      length = 5'(CODE_BITS);
      run = '0;
    end
  end

  // RESERVED SLOT
  // A new slot is kept as n plus the reservations before it in the pair, and the sum is formed when it is read.
  always_comb begin
    new_offset = '0;
    for (int position = 0; position < 4; position++)
      if (reserve[position])
        new_offset = new_offset | reserve_offsets[2*position +: 2];
  end

  // WORD PACKING
  // The codewords are rotated to the fill position, so bits past the end of the word wrap to its top, where the next word starts.
  // Only spilled bits can land in the top fill_q positions, which hold the bits already written.
  assign fill_sum = {1'b0, fill_q} + {1'b0, length};
  assign overflow = fill_sum[5];
  assign rotated = 32'({32'(code), 32'(code)} >> fill_sum[4:0]);
  assign spill_mask = ~(32'hFFFF_FFFF >> fill_q);

  // A coder without a current word keeps zeros where the next word will be built.
  assign base = full_q ? {spill_q, {(32-SPILL_BITS){1'b0}}} : word_q;

  assign word_next = base | (rotated & ~spill_mask);
  assign spill_next = rotated[31 -: SPILL_BITS] & spill_mask[31 -: SPILL_BITS];
  assign complete = overflow || (force_step && holds_word_q);
  assign fill_next = (complete && !overflow) ? 5'd0 : fill_sum[4:0];

  // REGISTERS
  // Data registers take the reset as well, because the kit has no flip-flop without one.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_word_q <= 1'b0;
      holds_next_q <= 1'b0;
      full_q <= 1'b0;
      fill_q <= '0;
      word_q <= '0;
      spill_q <= '0;
      slot_a_q <= '0;
      offset_a_q <= '0;
      slot_b_q <= '0;
      offset_b_q <= '0;
    end else if (clear) begin
      holds_word_q <= 1'b0;
      holds_next_q <= 1'b0;
      full_q <= 1'b1;
      fill_q <= '0;
      spill_q <= '0;
    end else begin
      full_q <= complete;
      fill_q <= fill_next;
      word_q <= word_next;
      spill_q <= spill_next;
      holds_word_q <= complete ? (holds_next_q || reserved) : (holds_word_q || reserved);
      holds_next_q <= !complete && (holds_next_q || (holds_word_q && reserved));
      slot_a_q <= holds_word_q ? current_slot : slot_base;
      offset_a_q <= holds_word_q ? 2'd0 : new_offset;
      if (reserved) begin
        slot_b_q <= slot_base;
        offset_b_q <= new_offset;
      end
    end
  end

  if (RUN_BITS > 0) begin : gen_run
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        run_q <= '0;
      else if (clear)
        run_q <= '0;
      else
        run_q <= run;
    end
  end else begin : gen_no_run
    assign run_q = '0;
  end

  // OUTPUTS
  assign current_slot = full_q ? slot_b_q + 8'(offset_b_q) : slot_a_q + 8'(offset_a_q);
  assign holds_word = holds_word_q;
  assign holds_next = holds_next_q;
  assign word_slot = slot_a_q;               // complete words always have offset 0
  assign word = word_q;

endmodule
