// Coefficient stream slave that fills the bank of a free lane, one segment at a time.
module coef_ingest #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [63:0]      s_coef_tdata,
  input  logic             s_coef_tvalid,
  input  logic             s_coef_tlast,
  output logic             s_coef_tready,

  input  logic             run_start,
  input  logic [7:0]       run_count,
  input  logic             descriptor_ready,
  output logic             segment_start,
  output logic [1:0]       segment_lane,
  output logic             segment_taken,
  output logic             segment_dropped,

  input  logic [LANES-1:0] lane_free,
  output logic [LANES-1:0] fill_start,
  output logic [LANES-1:0] fill_write,
  output logic [8:0]       fill_address,
  output logic [63:0]      fill_data,
  output logic [LANES-1:0] fill_done,
  output logic [3:0]       fill_top_plane,
  output logic             fill_dropped
);

  logic             ready_q;
  logic [7:0]       remaining_q;
  logic [8:0]       port_index_q;
  logic             port_resync_q;    // first segment after reset, at the port
  logic             beat_valid_q;
  logic [63:0]      beat_data_q;
  logic             beat_end_q;       // last beat of its segment
  logic             beat_good_q;      // tlast on the 512th beat
  logic             beat_claims_q;    // the beat claims a lane when taken
  logic             skid_valid_q;
  logic [63:0]      skid_data_q;
  logic             skid_end_q;
  logic             skid_good_q;
  logic             skid_claims_q;
  logic             open_q;
  logic             resync_q;         // first segment after reset, at the bank
  logic [1:0]       lane_q;
  logic [8:0]       index_q;
  logic [14:0]      magnitude_or_q;
  logic             ending_q;
  logic             ending_dropped_q;
  logic             start_q;
  logic [LANES-1:0] fill_start_q;
  logic [LANES-1:0] fill_write_q;
  logic [8:0]       fill_address_q;
  logic [63:0]      fill_data_q;
  logic [LANES-1:0] fill_done_q;
  logic [3:0]       top_plane_q;
  logic             dropped_q;

  logic             port_take;
  logic             port_end;
  logic             port_good;
  logic             port_counted;
  logic             port_claims;
  logic [8:0]       port_index_next;
  logic             port_resync_next;
  logic             port_claims_next;
  logic             stage_claims_next;
  logic             skid_claims_next;
  logic             claim_waiting_next;
  logic [LANES-1:0] lane_claimed;
  logic             lane_available_next;
  logic             beat_take;
  logic             stage_load;
  logic             skid_valid_next;
  logic             more_segments;
  logic             lane_found;
  logic [1:0]       lane_choice;
  logic [1:0]       beat_lane;
  logic [8:0]       beat_index;
  logic             beat_claim;
  logic             beat_discard;
  logic [14:0]      beat_magnitudes;
  logic [3:0]       top_plane;

  // FRAMING
  // A segment ends at its first tlast or at its 512th beat, whichever comes first.
  assign port_take = s_coef_tvalid && ready_q;
  assign port_end = s_coef_tlast || port_index_q == 9'd511;
  assign port_good = s_coef_tlast && port_index_q == 9'd511;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      port_index_q <= 9'd0;
    else if (port_take)
      port_index_q <= port_end ? 9'd0 : port_index_q + 9'd1;

  // RESYNCHRONIZING
  // The first segment after a reset can be the tail of one that the reset cut. It is discarded
  // when it ends before its 512th beat, and only counts when it reaches that beat.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      port_resync_q <= 1'b1;
    else if (port_take && port_end)
      port_resync_q <= 1'b0;

  assign port_counted = port_take && port_end && !(port_resync_q && port_index_q != 9'd511);

  // A beat claims a lane when it is the first of its segment, or the 512th of a
  // resynchronizing segment. The first beat of a resynchronizing segment needs a lane too.
  assign port_claims = port_index_q == 9'd0 || (port_resync_q && port_index_q == 9'd511);

  // SKID BUFFER
  assign stage_load = !beat_valid_q || beat_take;
  assign skid_valid_next = !stage_load && (skid_valid_q || port_take);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (stage_load)
        beat_valid_q <= skid_valid_q || port_take;
      skid_valid_q <= skid_valid_next;
    end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      beat_data_q <= skid_valid_q ? skid_data_q : s_coef_tdata;
      beat_end_q <= skid_valid_q ? skid_end_q : port_end;
      beat_good_q <= skid_valid_q ? skid_good_q : port_good;
    end
    if (!skid_valid_q) begin
      skid_data_q <= s_coef_tdata;
      skid_end_q <= port_end;
      skid_good_q <= port_good;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_claims_q <= 1'b0;
      skid_claims_q <= 1'b0;
    end else begin
      beat_claims_q <= stage_claims_next;
      skid_claims_q <= skid_claims_next;
    end

  // Ready falls at the edge that takes the last beat of the run, so no beat of a later
  // segment is taken outside the run state.
  assign more_segments = run_start ||
                         (remaining_q != 8'd0 && !(port_counted && remaining_q == 8'd1));

  // LANE FOR THE NEXT BEAT
  // A beat that needs a lane is offered ready only while a lane is free, unclaimed, and not
  // wanted by a beat still waiting in the stage or skid register, so no beat of a new segment
  // is accepted while no lane is free for it. A lane claimed at an edge reads free for one
  // more cycle (its fill_start), and a lane that frees is seen one cycle late.
  assign port_index_next = !port_take ? port_index_q : port_end ? 9'd0 : port_index_q + 9'd1;
  assign port_resync_next = port_resync_q && !(port_take && port_end);
  assign port_claims_next = port_index_next == 9'd0 || (port_resync_next && port_index_next == 9'd511);

  assign stage_claims_next = stage_load ? (skid_valid_q ? skid_claims_q : port_take && port_claims)
                                        : beat_valid_q && beat_claims_q;
  assign skid_claims_next = skid_valid_q ? skid_valid_next && skid_claims_q
                                         : skid_valid_next && port_claims;
  assign claim_waiting_next = stage_claims_next || skid_claims_next;

  always_comb begin
    lane_claimed = fill_start_q;
    if (beat_take && beat_claim)
      lane_claimed[beat_lane] = 1'b1;
  end

  assign lane_available_next = |(lane_free & ~lane_claimed) && !claim_waiting_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_q <= 1'b0;
      remaining_q <= 8'd0;
    end else begin
      ready_q <= !skid_valid_next && more_segments && (!port_claims_next || lane_available_next);
      if (run_start)
        remaining_q <= run_count;
      else if (port_counted)
        remaining_q <= remaining_q - 8'd1;
    end

  assign s_coef_tready = ready_q;

  // LANE CHOICE
  // Lowest-numbered free lane after the one used last.
  always_comb begin
    lane_found = 1'b0;
    lane_choice = lane_q;
    for (int step = LANES; step >= 1; step--) begin
      int candidate;
      candidate = int'(lane_q) + step;
      if (candidate >= LANES)
        candidate = candidate - LANES;
      if (lane_free[candidate]) begin
        lane_found = 1'b1;
        lane_choice = 2'(candidate);
      end
    end
  end

  // A new segment also waits for the descriptor read of the one before.
  assign beat_take = beat_valid_q && (open_q || (lane_found && descriptor_ready && !start_q));
  assign beat_lane = open_q ? lane_q : lane_choice;
  assign beat_index = open_q ? index_q : 9'd0;
  assign beat_magnitudes = beat_data_q[14:0] | beat_data_q[30:16] | beat_data_q[46:32] | beat_data_q[62:48];

  // A resynchronizing segment is written to its bank from the first beat, but claims the lane
  // and asks for its descriptor only at the 512th. The scheduler is idle then, because no
  // segment has started since the reset.
  assign beat_claim = resync_q ? beat_index == 9'd511 : !open_q;
  assign beat_discard = resync_q && beat_end_q && beat_index != 9'd511;

  // FILL
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open_q <= 1'b0;
      resync_q <= 1'b1;
      lane_q <= 2'(LANES - 1);
      index_q <= 9'd0;
      ending_q <= 1'b0;
      ending_dropped_q <= 1'b0;
      start_q <= 1'b0;
      fill_start_q <= '0;
      fill_write_q <= '0;
    end else begin
      ending_q <= beat_take && beat_end_q && !beat_discard;
      start_q <= beat_take && beat_claim;
      fill_start_q <= '0;
      fill_write_q <= '0;
      if (beat_take) begin
        open_q <= !beat_end_q;
        if (beat_end_q)
          resync_q <= 1'b0;
        lane_q <= beat_discard ? 2'(LANES - 1) : beat_lane;   // lane choice as after reset
        index_q <= beat_index + 9'd1;
        ending_dropped_q <= !beat_good_q;
        fill_start_q[beat_lane] <= beat_claim;
        fill_write_q[beat_lane] <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (beat_take) begin
      fill_address_q <= beat_index;
      fill_data_q <= beat_data_q;
      magnitude_or_q <= open_q ? magnitude_or_q | beat_magnitudes : beat_magnitudes;
    end

  // TOP PLANE
  always_comb begin
    top_plane = 4'd15;
    for (int plane = 0; plane < 15; plane++)
      if (magnitude_or_q[plane])
        top_plane = 4'(plane);
  end

  // SEGMENT END
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_done_q <= '0;
      dropped_q <= 1'b0;
      top_plane_q <= 4'd15;
    end else begin
      fill_done_q <= '0;
      if (ending_q) begin
        fill_done_q[lane_q] <= 1'b1;
        dropped_q <= ending_dropped_q;
        top_plane_q <= top_plane;
      end
    end

  // OUTPUTS
  assign segment_start = start_q;
  assign segment_lane = lane_q;
  assign segment_taken = |fill_done_q;
  assign segment_dropped = |fill_done_q && dropped_q;

  assign fill_start = fill_start_q;
  assign fill_write = fill_write_q;
  assign fill_address = fill_address_q;
  assign fill_data = fill_data_q;
  assign fill_done = fill_done_q;
  assign fill_top_plane = top_plane_q;
  assign fill_dropped = dropped_q;

endmodule
