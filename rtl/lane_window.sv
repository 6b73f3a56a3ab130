// Bit flags of the stripe columns around the coded column of one lane, and the pair counters.
module lane_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coding,
  input  logic        advance,
  input  logic [3:0]  top_plane,
  input  logic [3:0]  last_plane,
  // read results
  input  logic [63:0] read_data,
  input  logic        result_valid,
  input  logic        result_present,
  input  logic [3:0]  result_plane,
  output logic        pop,
  // columns around the coded one
  output logic        window_valid,     // a pair of the centre column is formed this cycle
  output logic [8:0]  left_column,      // above now, rows 3 to 0 as (sign, significant now)
  output logic [17:0] center_column,
  output logic [8:0]  right_column,     // above now, rows 3 to 0 as (sign, significant before)
  output logic [3:0]  window_plane,
  output logic [9:0]  window_index,
  output logic        window_last
);

  // The centre column holds the stripe above (significant now, sign) in bits
  // 17:16 and rows 3 to 0 in four bits each (first refinement, sign, bit,
  // significant before).
  localparam int QUEUE_DEPTH = 5;      // reads lane_scan may have outstanding

  logic [14:0] above_mask;            // magnitude bits above the plane
  logic [15:0] flags;

  logic [15:0] queue [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic [15:0] head;

  logic        above_phase;
  logic [2:0]  fill;                  // results taken before the first pair
  logic [1:0]  pending_above;
  logic [17:0] right_flags;
  logic [8:0]  left_next;

  // PLANE FLAGS
  assign above_mask = 15'h7FFE << result_plane;

  for (genvar row = 0; row < 4; row++) begin : gen_row
    logic [14:0] magnitude;
    logic        significant;
    logic        refined;

    assign magnitude = read_data[16 * row +: 15];
    assign significant = (magnitude & above_mask) != 15'd0;
    assign refined = (magnitude & (above_mask << 1)) != 15'd0;

    // A missing stripe above and the tail reads give empty flags.
    assign flags[4 * row +: 4] = result_present ? {significant && !refined, read_data[16 * row + 15], magnitude[result_plane], significant} : 4'd0;
  end

  // RESULT QUEUE
  assign pop = advance && count != 3'd0;
  assign head = queue[read_pointer];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++)
        queue[entry] <= '0;
    end else if (result_valid)
      queue[write_pointer] <= flags;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (!coding) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (result_valid)
        write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      count <= count + 3'(result_valid) - 3'(pop);
    end

  // WINDOW
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      above_phase <= 1'b1;
      fill <= '0;
    end else if (!coding) begin
      above_phase <= 1'b1;
      fill <= '0;
    end else if (pop) begin
      above_phase <= !above_phase;
      if (fill != 3'd4)
        fill <= fill + 3'd1;
    end

  assign left_next[8] = center_column[17];
  assign right_column[8] = right_flags[17];

  for (genvar row = 0; row < 4; row++) begin : gen_column
    assign left_next[2 * row +: 2] = {center_column[4 * row + 2], center_column[4 * row] | center_column[4 * row + 1]};
    assign right_column[2 * row +: 2] = {right_flags[4 * row + 2], right_flags[4 * row]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_above <= '0;
      left_column <= '0;
      center_column <= '0;
      right_flags <= '0;
    end else if (pop) begin
      if (above_phase)
        pending_above <= {head[12] | head[13], head[14]};
      else begin
        left_column <= left_next;
        center_column <= right_flags;
        right_flags <= {pending_above, head};
      end
    end

  assign window_valid = pop && fill == 3'd4;

  // PAIR COUNTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_plane <= '0;
      window_index <= '0;
    end else if (!coding) begin
      window_plane <= top_plane;
      window_index <= '0;
    end else if (window_valid) begin
      window_index <= window_index + 10'd1;
      if (window_index == 10'd1023)
        window_plane <= window_plane - 4'd1;
    end

  assign window_last = window_plane == last_plane && window_index == 10'd1023;

endmodule
