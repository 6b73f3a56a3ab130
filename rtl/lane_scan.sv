// Bank reads of one lane in scan order, one per pair cycle, each column after the same column of the stripe above.
module lane_scan (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       coding,
  input  logic [3:0] top_plane,
  input  logic [3:0] last_plane,
  input  logic       pop,              // lane_window takes one read result
  // bank read port
  output logic       read,
  output logic [8:0] read_address,
  // tag of the result on the bank read data this cycle
  output logic       result_valid,
  output logic       result_present,   // zero for a missing stripe above and for the tail reads
  output logic [3:0] result_plane
);

  // A read takes five cycles from its issue to its pop at the head of the
  // result queue, so five may be outstanding for one pop every cycle.
  localparam logic [2:0] READS_AHEAD = 3'd5;

  logic [3:0] plane;
  logic [8:0] column;                 // bank address of the column, equal to its scan position
  logic       above_phase;            // the next read is the stripe above of this column
  logic       tail;                   // past the last plane: two columns of empty results
  logic       done;
  logic [2:0] outstanding;
  logic       issue;

  logic       top_stripe;
  logic [8:0] above_address;
  logic       sram_read;

  logic       tag_valid [2];
  logic       tag_present [2];
  logic [3:0] tag_plane [2];

  // STRIPE ABOVE
  // Subbands of width 32 start at 128 and those of width 16 at 32, each stripe on a multiple of its width.
  assign top_stripe = (column[8:7] != 2'd0) ? column[6:5] == 2'd0 : column[6:5] == 2'd0 || !column[4];
  assign above_address = (column[8:7] != 2'd0) ? column - 9'd32 : column - 9'd16;

  // ISSUE
  assign issue = coding && !done && outstanding < READS_AHEAD;
  assign sram_read = !tail && !(above_phase && top_stripe);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read <= 1'b0;
      read_address <= '0;
    end else begin
      read <= issue && sram_read;
      read_address <= above_phase ? above_address : column;
    end

  // SCAN POSITION
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      plane <= '0;
      column <= '0;
      above_phase <= 1'b1;
      tail <= 1'b0;
      done <= 1'b0;
    end else if (!coding) begin
      plane <= top_plane;
      column <= '0;
      above_phase <= 1'b1;
      tail <= 1'b0;
      done <= 1'b0;
    end else if (issue) begin
      above_phase <= !above_phase;
      if (!above_phase) begin
        column <= column + 9'd1;
        if (tail && column == 9'd1)
          done <= 1'b1;
        if (column == 9'd511) begin
          plane <= plane - 4'd1;
          if (plane == last_plane)
            tail <= 1'b1;
        end
      end
    end

  // READS AHEAD
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      outstanding <= '0;
    else if (!coding)
      outstanding <= '0;
    else
      outstanding <= outstanding + 3'(issue) - 3'(pop);

  // RESULT TAG
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      result_valid <= 1'b0;
      tag_present[0] <= 1'b0;
      tag_present[1] <= 1'b0;
      result_present <= 1'b0;
      tag_plane[0] <= '0;
      tag_plane[1] <= '0;
      result_plane <= '0;
    end else begin
      tag_valid[0] <= issue;
      tag_valid[1] <= tag_valid[0] && coding;
      result_valid <= tag_valid[1] && coding;
      tag_present[0] <= sram_read;
      tag_present[1] <= tag_present[0];
      result_present <= tag_present[1];
      tag_plane[0] <= plane;
      tag_plane[1] <= tag_plane[0];
      result_plane <= tag_plane[1];
    end

endmodule
