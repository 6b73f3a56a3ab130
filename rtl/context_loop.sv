// Context states of one lane, stepped up to twice per table each cycle, giving each bin its coder.
module context_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  // pair from lane_context
  input  logic        context_valid,
  input  logic [3:0]  upper_context,       // magnitude table index 0..11
  input  logic        upper_bin,
  input  logic        upper_sign_valid,
  input  logic [2:0]  upper_sign_context,  // sign table index 0..4
  input  logic        upper_sign_bin,
  input  logic [3:0]  lower_context,
  input  logic        lower_bin,
  input  logic        lower_sign_valid,
  input  logic [2:0]  lower_sign_context,
  input  logic        lower_sign_bin,
  input  logic        same_context,        // lower_context equals upper_context
  input  logic        same_sign_context,   // both sign bins present, in one context
  input  logic [3:0]  context_plane,
  input  logic [9:0]  context_index,
  input  logic        context_last,
  output logic        advance,
  // pair to the interleaver
  output logic        pair_valid,
  output logic [3:0]  bin_valid,
  output logic [15:0] bin_coder,
  output logic [3:0]  bin_lps,
  output logic [3:0]  pair_plane,
  output logic [9:0]  pair_index,
  output logic        pair_last,
  input  logic        pair_accept
);

  localparam int MAGNITUDE_CONTEXTS = 12;
  localparam int SIGN_CONTEXTS = 5;

  logic [4:0]  magnitude_state [MAGNITUDE_CONTEXTS];
  logic        magnitude_mps [MAGNITUDE_CONTEXTS];
  logic [4:0]  sign_state [SIGN_CONTEXTS];
  logic        sign_mps [SIGN_CONTEXTS];

  logic [4:0]  upper_state;
  logic        upper_mps;
  logic        upper_lps;
  logic [4:0]  upper_next_state;
  logic        upper_next_mps;
  logic [4:0]  lower_state;
  logic        lower_mps;
  logic        lower_lps;
  logic [4:0]  lower_next_state;
  logic        lower_next_mps;

  logic [4:0]  upper_sign_state;
  logic        upper_sign_mps;
  logic        upper_sign_lps;
  logic [4:0]  upper_sign_next_state;
  logic        upper_sign_next_mps;
  logic [4:0]  lower_sign_state;
  logic        lower_sign_mps;
  logic        lower_sign_lps;
  logic [4:0]  lower_sign_next_state;
  logic        lower_sign_next_mps;

  logic        step;
  logic        head_free;
  logic [1:0]  step_sign_valid;
  logic [15:0] step_coder;
  logic [3:0]  step_lps;

  logic [1:0]  sign_valid;              // sign bins of the pair at the interleaver
  logic        held_valid;
  logic [1:0]  held_sign_valid;
  logic [15:0] held_coder;
  logic [3:0]  held_lps;
  logic [3:0]  held_plane;
  logic [9:0]  held_index;
  logic        held_last;

  // STATE UPDATE
  function automatic logic [4:0] next_state(input logic [4:0] state, input logic lps);
    if (!lps)
      next_state = (state == 5'd31) ? state : state + 5'd1;
    else
      next_state = {1'b0, state[4:1]};
  endfunction

  function automatic logic next_mps(input logic [4:0] state, input logic mps, input logic lps);
    next_mps = mps ^ (lps && state == 5'd0);
  endfunction

  // PIPELINE CONTROL
  assign advance = !held_valid;
  assign step = advance && context_valid;

  // MAGNITUDE BINS
  assign upper_state = magnitude_state[upper_context];
  assign upper_mps = magnitude_mps[upper_context];
  assign upper_lps = upper_bin ^ upper_mps;
  assign upper_next_state = next_state(upper_state, upper_lps);
  assign upper_next_mps = next_mps(upper_state, upper_mps, upper_lps);

  // The lower bin sees the state that the upper bin left when both use one context.
  assign lower_state = same_context ? upper_next_state : magnitude_state[lower_context];
  assign lower_mps = same_context ? upper_next_mps : magnitude_mps[lower_context];
  assign lower_lps = lower_bin ^ lower_mps;
  assign lower_next_state = next_state(lower_state, lower_lps);
  assign lower_next_mps = next_mps(lower_state, lower_mps, lower_lps);

  // SIGN BINS
  assign upper_sign_state = sign_state[upper_sign_context];
  assign upper_sign_mps = sign_mps[upper_sign_context];
  assign upper_sign_lps = upper_sign_bin ^ upper_sign_mps;
  assign upper_sign_next_state = next_state(upper_sign_state, upper_sign_lps);
  assign upper_sign_next_mps = next_mps(upper_sign_state, upper_sign_mps, upper_sign_lps);

  assign lower_sign_state = same_sign_context ? upper_sign_next_state : sign_state[lower_sign_context];
  assign lower_sign_mps = same_sign_context ? upper_sign_next_mps : sign_mps[lower_sign_context];
  assign lower_sign_lps = lower_sign_bin ^ lower_sign_mps;
  assign lower_sign_next_state = next_state(lower_sign_state, lower_sign_lps);
  assign lower_sign_next_mps = next_mps(lower_sign_state, lower_sign_mps, lower_sign_lps);

  // MAGNITUDE TABLE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < MAGNITUDE_CONTEXTS; i++) begin
        magnitude_state[i] <= '0;
        magnitude_mps[i] <= 1'b0;
      end
    end else if (clear) begin
      for (int i = 0; i < MAGNITUDE_CONTEXTS; i++) begin
        magnitude_state[i] <= '0;
        magnitude_mps[i] <= 1'b0;
      end
    end else if (step) begin
      for (int i = 0; i < MAGNITUDE_CONTEXTS; i++) begin
        if (lower_context == 4'(i)) begin
          magnitude_state[i] <= lower_next_state;
          magnitude_mps[i] <= lower_next_mps;
        end else if (upper_context == 4'(i)) begin
          magnitude_state[i] <= upper_next_state;
          magnitude_mps[i] <= upper_next_mps;
        end
      end
    end

  // SIGN TABLE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < SIGN_CONTEXTS; i++) begin
        sign_state[i] <= '0;
        sign_mps[i] <= 1'b0;
      end
    end else if (clear) begin
      for (int i = 0; i < SIGN_CONTEXTS; i++) begin
        sign_state[i] <= '0;
        sign_mps[i] <= 1'b0;
      end
    end else if (step) begin
      for (int i = 0; i < SIGN_CONTEXTS; i++) begin
        if (lower_sign_valid && lower_sign_context == 3'(i)) begin
          sign_state[i] <= lower_sign_next_state;
          sign_mps[i] <= lower_sign_next_mps;
        end else if (upper_sign_valid && upper_sign_context == 3'(i)) begin
          sign_state[i] <= upper_sign_next_state;
          sign_mps[i] <= upper_sign_next_mps;
        end
      end
    end

  // BINS OF THE PAIR
  // Coders take the state before the bin's own update.
  assign step_sign_valid = {lower_sign_valid, upper_sign_valid};
  assign step_coder = {lower_sign_state[4:1], lower_state[4:1], upper_sign_state[4:1], upper_state[4:1]};
  assign step_lps = {lower_sign_lps, lower_lps, upper_sign_lps, upper_lps};

  // OUTPUT REGISTERS
  // A refused pair stays in the output register and the pair of that cycle
  // waits in the held register. The rest of the front end then stops one
  // cycle later on a register, off the interleaver's accept path.
  assign head_free = !pair_valid || pair_accept;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_valid <= 1'b0;
      held_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
      held_valid <= 1'b0;
    end else if (head_free) begin
      pair_valid <= held_valid || step;
      held_valid <= 1'b0;
    end else if (step)
      held_valid <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sign_valid <= '0;
      bin_coder <= '0;
      bin_lps <= '0;
      pair_plane <= '0;
      pair_index <= '0;
      pair_last <= 1'b0;
    end else if (head_free && held_valid) begin
      sign_valid <= held_sign_valid;
      bin_coder <= held_coder;
      bin_lps <= held_lps;
      pair_plane <= held_plane;
      pair_index <= held_index;
      pair_last <= held_last;
    end else if (head_free && step) begin
      sign_valid <= step_sign_valid;
      bin_coder <= step_coder;
      bin_lps <= step_lps;
      pair_plane <= context_plane;
      pair_index <= context_index;
      pair_last <= context_last;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_sign_valid <= '0;
      held_coder <= '0;
      held_lps <= '0;
      held_plane <= '0;
      held_index <= '0;
      held_last <= 1'b0;
    end else if (!head_free && step) begin
      held_sign_valid <= step_sign_valid;
      held_coder <= step_coder;
      held_lps <= step_lps;
      held_plane <= context_plane;
      held_index <= context_index;
      held_last <= context_last;
    end

  // Both magnitude bins are always present.
  assign bin_valid = {sign_valid[1], 1'b1, sign_valid[0], 1'b1};

endmodule
