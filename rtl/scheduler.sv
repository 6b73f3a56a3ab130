// Descriptor table, run state, counters and DONE interrupt in the core clock domain.
module scheduler #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             segment_start,     // first beat of a segment taken by ingest
  input  logic [1:0]       segment_lane,      // with segment_start
  input  logic             segment_taken,
  input  logic             segment_dropped,
  input  logic             segment_finished,  // last packet of a segment has left
  output logic             descriptor_ready,  // a segment start can be taken
  output logic             run_start,
  output logic [7:0]       run_count,

  output logic [LANES-1:0] descriptor_valid,
  output logic [6:0]       descriptor_segment,
  output logic [31:0]      descriptor_region,
  output logic [15:0]      descriptor_budget,
  output logic [3:0]       descriptor_last_plane,

  input  logic             access_request,
  input  logic             access_write,
  input  logic [9:0]       access_address,    // word address
  input  logic [31:0]      access_data,
  input  logic [3:0]       access_strobe,
  output logic             access_done,
  output logic [1:0]       access_response,
  output logic [31:0]      access_read_data,
  output logic             done
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [9:0] CONTROL_WORD = 10'd0;
  localparam logic [9:0] STATUS_WORD = 10'd1;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'd2;
  localparam logic [9:0] INFO_WORD = 10'd4;

  localparam logic [2:0] FETCH_IDLE = 3'd0;
  localparam logic [2:0] FETCH_REGION = 3'd1;    // read table word 2i
  localparam logic [2:0] FETCH_BUDGET = 3'd2;    // read table word 2i+1
  localparam logic [2:0] FETCH_CAPTURE = 3'd3;   // word 2i on the read data
  localparam logic [2:0] FETCH_DELIVER = 3'd4;   // word 2i+1 on the read data

  logic             run_q;
  logic [7:0]       count_q;
  logic [7:0]       taken_q;
  logic [7:0]       finished_q;
  logic [7:0]       dropped_q;
  logic             done_q;
  logic [2:0]       fetch_q;
  logic [1:0]       fetch_lane_q;
  logic [6:0]       segment_index_q;
  logic [31:0]      region_q;
  logic [LANES-1:0] descriptor_valid_q;
  logic [1:0]       table_read_q;
  logic             run_start_q;

  logic             request;
  logic             table_enable;
  logic             table_write;
  logic [7:0]       table_address;
  logic [31:0]      table_read_data;
  logic             fetch_reading;
  logic             is_table;
  logic             is_register;
  logic             table_access_write;
  logic             table_access_read;
  logic             count_valid;
  logic             block_idle;
  logic             control_write;
  logic             start;
  logic             done_clear;
  logic [31:0]      register_data;

  // DESCRIPTOR TABLE
  sram_table u_table (
    .clk          (clk),
    .enable       (table_enable),
    .write        (table_write),
    .address      (table_address),
    .write_data   (access_data),
    .write_strobe (access_strobe),
    .read_data    (table_read_data)
  );

  // The run state and counters clear at once when the domain enters reset, but the request
  // from the cfg side clears one edge later. The request is therefore taken only outside the
  // reset, so no access is done on cleared state and the slave answers it SLVERR.
  assign request = access_request && rst_n;

  // Descriptor reads own the table for two cycles and register accesses wait behind them.
  assign fetch_reading = (fetch_q == FETCH_REGION) || (fetch_q == FETCH_BUDGET);

  assign table_access_write = request && is_table && access_write && !run_q && !fetch_reading;
  assign table_access_read = request && is_table && !access_write && table_read_q == 2'd0 && !fetch_reading;

  assign table_enable = fetch_reading || table_access_write || table_access_read;
  assign table_write = table_access_write;

  always_comb
    if (fetch_reading)
      table_address = {segment_index_q, fetch_q == FETCH_BUDGET};
    else
      table_address = access_address[7:0];

  // DESCRIPTOR FETCH
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_q <= FETCH_IDLE;
      fetch_lane_q <= 2'd0;
      segment_index_q <= 7'd0;
      descriptor_valid_q <= '0;
    end else begin
      case (fetch_q)
        FETCH_IDLE:
          if (segment_start) begin
            fetch_q <= FETCH_REGION;
            fetch_lane_q <= segment_lane;
          end
        FETCH_DELIVER: begin
          fetch_q <= FETCH_IDLE;
          segment_index_q <= segment_index_q + 7'd1;
        end
        default:
          fetch_q <= fetch_q + 3'd1;
      endcase

      for (int lane = 0; lane < LANES; lane++)
        descriptor_valid_q[lane] <= fetch_q == FETCH_CAPTURE && fetch_lane_q == lane[1:0];

      if (start)
        segment_index_q <= 7'd0;
    end

  always_ff @(posedge clk)
    if (fetch_q == FETCH_CAPTURE)
      region_q <= table_read_data;

  assign descriptor_ready = fetch_q == FETCH_IDLE;
  assign descriptor_valid = descriptor_valid_q;
  assign descriptor_segment = segment_index_q;
  assign descriptor_region = region_q;
  assign descriptor_budget = table_read_data[15:0];
  assign descriptor_last_plane = table_read_data[19:16];

  // REGISTER ACCESS
  assign is_table = access_address[9:8] == 2'b01;
  assign is_register = access_address == CONTROL_WORD || access_address == STATUS_WORD ||
                       access_address == IRQ_STATUS_WORD || access_address == INFO_WORD;

  // A table read is issued once and answered two cycles later from the read register.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      table_read_q <= 2'd0;
    else if (table_access_read)
      table_read_q <= 2'd1;
    else if (table_read_q == 2'd1)
      table_read_q <= 2'd2;
    else
      table_read_q <= 2'd0;

  always_comb begin
    access_done = 1'b0;
    if (request) begin
      if (!is_table)
        access_done = 1'b1;
      else if (access_write)
        access_done = run_q || !fetch_reading;
      else
        access_done = table_read_q == 2'd2;
    end
  end

  assign count_valid = access_data[7:0] != 8'd0 && access_data[7:0] <= 8'd128;
  assign block_idle = !run_q && finished_q == count_q;
  assign control_write = access_done && access_write && access_address == CONTROL_WORD && access_strobe[0];
  assign start = control_write && count_valid && block_idle;
  assign done_clear = access_done && access_write && access_address == IRQ_STATUS_WORD &&
                      access_strobe[0] && access_data[0];

  always_comb begin
    if (!is_table && !is_register)
      access_response = DECERR;
    else if (is_table && access_write && run_q)
      access_response = SLVERR;
    else if (control_write && !start)
      access_response = SLVERR;
    else
      access_response = OKAY;
  end

  always_comb
    case (access_address[2:0])
      3'd0:    register_data = {run_q, 23'd0, count_q};
      3'd1:    register_data = {run_q, 7'd0, dropped_q, finished_q, taken_q};
      3'd2:    register_data = {31'd0, done_q};
      default: register_data = {28'd0, 4'(LANES)};
    endcase

  assign access_read_data = is_table ? table_read_data : register_data;

  // RUN STATE AND COUNTERS
  // The run ends once every segment is taken and the last descriptor has been read, so a
  // table write is refused until the table is free of the run.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run_q <= 1'b0;
      count_q <= 8'd0;
      taken_q <= 8'd0;
      finished_q <= 8'd0;
      dropped_q <= 8'd0;
      run_start_q <= 1'b0;
    end else begin
      run_start_q <= start;
      if (start) begin
        run_q <= 1'b1;
        count_q <= access_data[7:0];
        taken_q <= 8'd0;
        finished_q <= 8'd0;
        dropped_q <= 8'd0;
      end else begin
        if (segment_taken)
          taken_q <= taken_q + 8'd1;
        if (taken_q == count_q && fetch_q == FETCH_IDLE)
          run_q <= 1'b0;
        if (segment_finished)
          finished_q <= finished_q + 8'd1;
        if (segment_dropped)
          dropped_q <= dropped_q + 8'd1;
      end
    end

  // DONE is read on cfg_clk for irq, so it takes the core reset synchronously and never
  // changes between clock edges. Setting wins over a clear in the same cycle.
  always_ff @(posedge clk)
    if (!rst_n || start)
      done_q <= 1'b0;
    else if (segment_finished && finished_q + 8'd1 == count_q)
      done_q <= 1'b1;
    else if (done_clear)
      done_q <= 1'b0;

  assign run_start = run_start_q;
  assign run_count = count_q;
  assign done = done_q;

endmodule
