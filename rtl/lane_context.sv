// Neighbour significance, contexts and bin values of the pair in the centre column.
module lane_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coding,
  input  logic        advance,
  // columns around the coded one
  input  logic        window_valid,
  input  logic [8:0]  left_column,
  input  logic [17:0] center_column,
  input  logic [8:0]  right_column,
  input  logic [3:0]  window_plane,
  input  logic [9:0]  window_index,
  input  logic        window_last,
  // pair to context_loop
  output logic        context_valid,
  output logic [3:0]  upper_context,
  output logic        upper_bin,
  output logic        upper_sign_valid,
  output logic [2:0]  upper_sign_context,
  output logic        upper_sign_bin,
  output logic [3:0]  lower_context,
  output logic        lower_bin,
  output logic        lower_sign_valid,
  output logic [2:0]  lower_sign_context,
  output logic        lower_sign_bin,
  output logic        same_context,
  output logic        same_sign_context,
  output logic [3:0]  context_plane,
  output logic [9:0]  context_index,
  output logic        context_last
);

  localparam logic [1:0] HL = 2'd1;
  localparam logic [1:0] HH = 2'd3;

  logic        lower_half;            // rows 2 and 3 of the column
  logic [8:0]  address;
  logic [1:0]  orientation;
  logic        first_column;
  logic        last_column;

  // Slot 0 is the row above the upper bit, slots 1 and 2 the pair, slot 3 the row below.
  logic [3:0]  left_now;
  logic [2:1]  left_sign;
  logic [3:0]  right_later;
  logic [2:1]  right_sign;
  logic [1:0]  center_now;
  logic [3:1]  center_later;
  logic [2:1]  center_bit;
  logic [3:0]  center_sign;
  logic [2:1]  center_first;
  logic [3:0]  left_significant;
  logic [3:0]  right_significant;

  logic [1:0]  upper_horizontal;
  logic [1:0]  upper_vertical;
  logic [2:0]  upper_diagonal;
  logic [1:0]  lower_horizontal;
  logic [1:0]  lower_vertical;
  logic [2:0]  lower_diagonal;

  logic [3:0]  upper_context_next;
  logic [3:0]  lower_context_next;
  logic [3:0]  upper_sign_next;
  logic [3:0]  lower_sign_next;
  logic        upper_sign_valid_next;
  logic        lower_sign_valid_next;

  // SUBBAND OF THE COLUMN
  assign lower_half = window_index[0];
  assign address = window_index[9:1];

  // Subbands of one width lie on multiples of their size, so the address bits give the column.
  assign orientation = (address[8:7] != 2'd0) ? address[8:7]
                     : (address[6:5] != 2'd0) ? address[6:5]
                     : address[4:3];
  assign first_column = (address[8:7] != 2'd0) ? address[4:0] == 5'd0
                      : (address[6:5] != 2'd0) ? address[3:0] == 4'd0
                      : address[2:0] == 3'd0;
  assign last_column = (address[8:7] != 2'd0) ? address[4:0] == 5'd31
                     : (address[6:5] != 2'd0) ? address[3:0] == 4'd15
                     : address[2:0] == 3'd7;

  // SLOTS
  // A neighbour earlier in scan order counts with its bit of this plane, a later one without.
  // The stripe above is earlier, and its row is held as significant now.
  assign left_now = lower_half ? {1'b0, left_column[6], left_column[4], left_column[2]}
                             : {left_column[4], left_column[2], left_column[0], left_column[8]};
  assign left_sign = lower_half ? {left_column[7], left_column[5]} : {left_column[3], left_column[1]};
  assign right_later = lower_half ? {1'b0, right_column[6], right_column[4], right_column[2]}
                                  : {right_column[4], right_column[2], right_column[0], right_column[8]};
  assign right_sign = lower_half ? {right_column[7], right_column[5]} : {right_column[3], right_column[1]};

  assign center_now = lower_half ? {center_column[8] | center_column[9], center_column[4] | center_column[5]}
                                 : {center_column[0] | center_column[1], center_column[17]};
  assign center_later = lower_half ? {1'b0, center_column[12], center_column[8]}
                                   : {center_column[8], center_column[4], center_column[0]};
  assign center_bit = lower_half ? {center_column[13], center_column[9]} : {center_column[5], center_column[1]};
  assign center_sign = lower_half ? {1'b0, center_column[14], center_column[10], center_column[6]}
                                  : {center_column[10], center_column[6], center_column[2], center_column[16]};
  assign center_first = lower_half ? {center_column[15], center_column[11]} : {center_column[7], center_column[3]};

  // Columns outside the subband count as insignificant.
  assign left_significant = first_column ? 4'd0 : left_now;
  assign right_significant = last_column ? 4'd0 : right_later;

  // NEIGHBOUR COUNTS
  assign upper_horizontal = 2'(left_significant[1]) + 2'(right_significant[1]);
  assign upper_vertical = 2'(center_now[0]) + 2'(center_later[2]);
  assign upper_diagonal = 3'(left_significant[0]) + 3'(right_significant[0]) + 3'(left_significant[2]) + 3'(right_significant[2]);

  assign lower_horizontal = 2'(left_significant[2]) + 2'(right_significant[2]);
  assign lower_vertical = 2'(center_now[1]) + 2'(center_later[3]);
  assign lower_diagonal = 3'(left_significant[1]) + 3'(right_significant[1]) + 3'(left_significant[3]) + 3'(right_significant[3]);

  // MAGNITUDE CONTEXT
  // The table holds contexts 0 to 8 at their own index and 14 to 16 at 9 to 11.
  function automatic logic [3:0] magnitude_context(
    input logic [1:0] orientation_in,
    input logic [1:0] horizontal_in,
    input logic [1:0] vertical_in,
    input logic [2:0] diagonal,
    input logic       significant,
    input logic       first
  );
    logic [1:0] horizontal;
    logic [1:0] vertical;
    logic [2:0] straight;
    if (orientation_in == HL) begin
      horizontal = vertical_in;
      vertical = horizontal_in;
    end else begin
      horizontal = horizontal_in;
      vertical = vertical_in;
    end
    straight = 3'(horizontal) + 3'(vertical);
    if (significant) begin
      if (!first)
        magnitude_context = 4'd11;
      else if (straight != 3'd0 || diagonal != 3'd0)
        magnitude_context = 4'd10;
      else
        magnitude_context = 4'd9;
    end else if (orientation_in == HH) begin
      if (diagonal >= 3'd3)
        magnitude_context = 4'd8;
      else if (diagonal == 3'd2)
        magnitude_context = (straight != 3'd0) ? 4'd7 : 4'd6;
      else if (diagonal == 3'd1)
        magnitude_context = (straight >= 3'd2) ? 4'd5 : (straight == 3'd1) ? 4'd4 : 4'd3;
      else
        magnitude_context = (straight >= 3'd2) ? 4'd2 : (straight == 3'd1) ? 4'd1 : 4'd0;
    end else begin
      if (horizontal == 2'd2)
        magnitude_context = 4'd8;
      else if (horizontal == 2'd1)
        magnitude_context = (vertical != 2'd0) ? 4'd7 : (diagonal != 3'd0) ? 4'd6 : 4'd5;
      else if (vertical == 2'd2)
        magnitude_context = 4'd4;
      else if (vertical == 2'd1)
        magnitude_context = 4'd3;
      else
        magnitude_context = (diagonal >= 3'd2) ? 4'd2 : (diagonal == 3'd1) ? 4'd1 : 4'd0;
    end
  endfunction

  // SIGN CONTEXT
  // Returns the flip bit and the table index (contexts 9 to 13 at 0 to 4).
  function automatic logic [3:0] sign_context(
    input logic horizontal_first,
    input logic horizontal_first_sign,
    input logic horizontal_second,
    input logic horizontal_second_sign,
    input logic vertical_first,
    input logic vertical_first_sign,
    input logic vertical_second,
    input logic vertical_second_sign
  );
    logic [1:0] horizontal_positive;
    logic [1:0] horizontal_negative;
    logic [1:0] vertical_positive;
    logic [1:0] vertical_negative;
    logic       h_up;
    logic       h_down;
    logic       v_up;
    logic       v_down;
    horizontal_positive = 2'(horizontal_first && !horizontal_first_sign) + 2'(horizontal_second && !horizontal_second_sign);
    horizontal_negative = 2'(horizontal_first && horizontal_first_sign) + 2'(horizontal_second && horizontal_second_sign);
    vertical_positive = 2'(vertical_first && !vertical_first_sign) + 2'(vertical_second && !vertical_second_sign);
    vertical_negative = 2'(vertical_first && vertical_first_sign) + 2'(vertical_second && vertical_second_sign);
    h_up = horizontal_positive > horizontal_negative;
    h_down = horizontal_negative > horizontal_positive;
    v_up = vertical_positive > vertical_negative;
    v_down = vertical_negative > vertical_positive;
    if (h_up)
      sign_context = {1'b0, v_up ? 3'd4 : v_down ? 3'd2 : 3'd3};
    else if (h_down)
      sign_context = {1'b1, v_up ? 3'd2 : v_down ? 3'd4 : 3'd3};
    else
      sign_context = {v_down, (v_up || v_down) ? 3'd1 : 3'd0};
  endfunction

  // CONTEXTS OF THE PAIR
  assign upper_context_next = magnitude_context(orientation, upper_horizontal, upper_vertical, upper_diagonal, center_later[1], center_first[1]);
  assign lower_context_next = magnitude_context(orientation, lower_horizontal, lower_vertical, lower_diagonal, center_later[2], center_first[2]);

  assign upper_sign_next = sign_context(left_significant[1], left_sign[1], right_significant[1], right_sign[1],
                                        center_now[0], center_sign[0], center_later[2], center_sign[2]);
  assign lower_sign_next = sign_context(left_significant[2], left_sign[2], right_significant[2], right_sign[2],
                                        center_now[1], center_sign[1], center_later[3], center_sign[3]);

  assign upper_sign_valid_next = !center_later[1] && center_bit[1];
  assign lower_sign_valid_next = !center_later[2] && center_bit[2];

  // CONTEXT REGISTER
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      context_valid <= 1'b0;
    else if (!coding)
      context_valid <= 1'b0;
    else if (advance)
      context_valid <= window_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      upper_context <= '0;
      upper_bin <= 1'b0;
      upper_sign_valid <= 1'b0;
      upper_sign_context <= '0;
      upper_sign_bin <= 1'b0;
      lower_context <= '0;
      lower_bin <= 1'b0;
      lower_sign_valid <= 1'b0;
      lower_sign_context <= '0;
      lower_sign_bin <= 1'b0;
      same_context <= 1'b0;
      same_sign_context <= 1'b0;
      context_plane <= '0;
      context_index <= '0;
      context_last <= 1'b0;
    end else if (window_valid) begin
      upper_context <= upper_context_next;
      upper_bin <= center_bit[1];
      upper_sign_valid <= upper_sign_valid_next;
      upper_sign_context <= upper_sign_next[2:0];
      upper_sign_bin <= center_sign[1] ^ upper_sign_next[3];
      lower_context <= lower_context_next;
      lower_bin <= center_bit[2];
      lower_sign_valid <= lower_sign_valid_next;
      lower_sign_context <= lower_sign_next[2:0];
      lower_sign_bin <= center_sign[2] ^ lower_sign_next[3];
      same_context <= upper_context_next == lower_context_next;
      same_sign_context <= upper_sign_valid_next && lower_sign_valid_next && upper_sign_next[2:0] == lower_sign_next[2:0];
      context_plane <= window_plane;
      context_index <= window_index;
      context_last <= window_last;
    end

endmodule
