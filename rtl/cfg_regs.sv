// AXI4-Lite slave on cfg_clk that passes every access but IRQ_ENABLE to the core clock domain.
module cfg_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_seen_rst_n,  // core reset synchronized to cfg_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_seen_rst_n,   // cfg reset synchronized to core_clk

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        access_request,   // core domain, level until access_done
  output logic        access_write,
  output logic [9:0]  access_address,   // word address
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,      // the access takes effect at this edge
  input  logic [1:0]  access_response,
  input  logic [31:0] access_read_data,
  input  logic        done
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'd3;

  logic        aw_valid_q;
  logic        w_valid_q;
  logic        ar_valid_q;
  logic [9:0]  write_address_q;
  logic [9:0]  read_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        write_offer_q;
  logic        read_offer_q;
  logic        waiting_q;
  logic        write_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        r_valid_q;
  logic [1:0]  r_resp_q;
  logic [31:0] r_data_q;
  logic        enable_q;
  logic        irq_q;
  logic        request_toggle;
  logic        acknowledge_copy;
  logic        request_copy;
  logic        acknowledge_toggle;
  logic        busy_q;
  logic [1:0]  response_q;
  logic [31:0] response_data_q;

  logic        idle;
  logic        offer_write;
  logic        offer_read;
  logic        taken;
  logic [9:0]  taken_address;
  logic        local_access;
  logic        core_in_reset;
  logic        both_in_reset;
  logic        issue;
  logic        acknowledged;
  logic        answer;
  logic [1:0]  answer_resp;
  logic [31:0] answer_data;
  logic        request_seen;

  // The two clocks have aligned rising edges (cfg_clk is core_clk divided by two), so every
  // signal between the domains below is a timed synchronous path and needs no synchronizer.
  // Only the resets are asynchronous, and each side sees the other's through a synchronizer.

  // INPUT REGISTERS
  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= s_axil_awvalid;
      w_valid_q <= s_axil_wvalid;
      ar_valid_q <= s_axil_arvalid;
    end

  // Address, data and strobes freeze from the offer until the core is done, including across
  // a cfg reset, because the core finishes an access that it has taken.
  always_ff @(posedge cfg_clk)
    if (both_in_reset) begin
      write_address_q <= 10'd0;
      read_address_q <= 10'd0;
      write_data_q <= 32'd0;
      write_strobe_q <= 4'd0;
    end else if (cfg_rst_n && idle && !busy_q) begin
      write_address_q <= s_axil_awaddr[11:2];
      read_address_q <= s_axil_araddr[11:2];
      write_data_q <= s_axil_wdata;
      write_strobe_q <= s_axil_wstrb;
    end

  always_ff @(posedge cfg_clk)
    if (both_in_reset)
      write_q <= 1'b0;
    else if (taken)
      write_q <= write_offer_q;

  // ACCEPT
  // A ready is raised only after its valid has been seen, so each offer ends in a handshake.
  assign idle = !(write_offer_q || read_offer_q || waiting_q || b_valid_q || r_valid_q);
  assign offer_write = idle && !busy_q && aw_valid_q && w_valid_q;
  assign offer_read = idle && !busy_q && ar_valid_q && !(aw_valid_q && w_valid_q);

  assign taken = write_offer_q || read_offer_q;
  assign taken_address = write_offer_q ? write_address_q : read_address_q;
  assign local_access = taken_address == IRQ_ENABLE_WORD;
  assign core_in_reset = !core_seen_rst_n;
  assign both_in_reset = !cfg_rst_n && core_in_reset;
  assign issue = taken && !local_access && !core_in_reset;

  // ANSWER
  assign acknowledged = acknowledge_toggle != acknowledge_copy;

  always_comb begin
    answer = 1'b0;
    answer_resp = OKAY;
    answer_data = 32'd0;
    if (taken && local_access) begin
      answer = 1'b1;
      answer_data = {31'd0, enable_q};
    end else if (taken && core_in_reset) begin
      answer = 1'b1;
      answer_resp = SLVERR;
    end else if (waiting_q && acknowledged) begin
      answer = 1'b1;
      answer_resp = response_q;
      answer_data = response_data_q;
    end else if (waiting_q && core_in_reset) begin
      answer = 1'b1;
      answer_resp = SLVERR;
    end
  end

  // CFG STATE
  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      write_offer_q <= 1'b0;
      read_offer_q <= 1'b0;
      waiting_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_resp_q <= OKAY;
      r_valid_q <= 1'b0;
      r_resp_q <= OKAY;
      r_data_q <= 32'd0;
      enable_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      write_offer_q <= offer_write;
      read_offer_q <= offer_read;

      if (issue)
        waiting_q <= 1'b1;
      else if (answer)
        waiting_q <= 1'b0;

      if (write_offer_q && local_access && write_strobe_q[0])
        enable_q <= write_data_q[0];

      if (answer && (taken ? write_offer_q : write_q)) begin
        b_valid_q <= 1'b1;
        b_resp_q <= answer_resp;
      end else if (s_axil_bready)
        b_valid_q <= 1'b0;

      if (answer && !(taken ? write_offer_q : write_q)) begin
        r_valid_q <= 1'b1;
        r_resp_q <= answer_resp;
        r_data_q <= answer_data;
      end else if (s_axil_rready)
        r_valid_q <= 1'b0;

      irq_q <= done && enable_q;
    end

  // HANDSHAKE, CFG SIDE
  // The toggles and the held fields clear only while both domains are in reset, so a reset
  // of one side alone never makes, repeats or loses an access.
  always_ff @(posedge cfg_clk)
    if (both_in_reset)
      request_toggle <= 1'b0;
    else if (issue)
      request_toggle <= !request_toggle;

  always_ff @(posedge cfg_clk)
    acknowledge_copy <= acknowledge_toggle;

  // HANDSHAKE, CORE SIDE
  // Each copy follows its toggle every cycle, and a change is taken only while neither
  // domain is in reset.
  always_ff @(posedge core_clk)
    request_copy <= request_toggle;

  assign request_seen = (request_toggle != request_copy) && cfg_seen_rst_n;

  // Busy is read on cfg_clk, so it takes the core reset synchronously and never changes
  // between clock edges.
  always_ff @(posedge core_clk)
    if (!core_rst_n)
      busy_q <= 1'b0;
    else if (access_done)
      busy_q <= 1'b0;
    else if (request_seen)
      busy_q <= 1'b1;

  // A core reset leaves the acknowledge alone, so an access that took effect just before the
  // reset is still answered with its own response.
  always_ff @(posedge core_clk)
    if (!core_rst_n && !cfg_seen_rst_n)
      acknowledge_toggle <= 1'b0;
    else if (access_done)
      acknowledge_toggle <= !acknowledge_toggle;

  always_ff @(posedge core_clk)
    if (access_done) begin
      response_q <= access_response;
      response_data_q <= access_read_data;
    end

  // OUTPUTS
  assign s_axil_awready = write_offer_q;
  assign s_axil_wready = write_offer_q;
  assign s_axil_arready = read_offer_q;
  assign s_axil_bvalid = b_valid_q;
  assign s_axil_bresp = b_resp_q;
  assign s_axil_rvalid = r_valid_q;
  assign s_axil_rresp = r_resp_q;
  assign s_axil_rdata = r_data_q;
  assign irq = irq_q;

  assign access_request = busy_q;
  assign access_write = write_q;
  assign access_address = write_q ? write_address_q : read_address_q;
  assign access_data = write_data_q;
  assign access_strobe = write_strobe_q;

endmodule
