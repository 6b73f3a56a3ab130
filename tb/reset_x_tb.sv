// Four-state check that every control output is known during and after reset.
`timescale 1ns/1fs

module reset_x_tb;

  localparam real CORE_HALF_NS = 4.1665;
  localparam int  RESET_CYCLES = 10;
  localparam int  RESET_CHECK_FROM = 4;
  localparam int  RUN_CYCLES = 50;
  localparam int  CONTROLS = 9;

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;

  logic [63:0] s_coef_tdata;
  logic        s_coef_tvalid;
  logic        s_coef_tlast;
  logic        s_coef_tready;
  logic [31:0] m_cmp_tdata;
  logic        m_cmp_tvalid;
  logic        m_cmp_tlast;
  logic        m_cmp_tready;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cowbird_enc dut (.*);

  // CLOCKS
  // Both clocks change in one blocking step, so their rising edges fall in the same time step.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_HALF_NS);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
    end
  end

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS];

  assign controls = {s_coef_tready, m_cmp_tvalid, m_cmp_tlast,
                     s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_arready, s_axil_rvalid, irq};

  initial begin
    control_names = '{"s_coef_tready", "m_cmp_tvalid", "m_cmp_tlast",
                      "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                      "s_axil_arready", "s_axil_rvalid", "irq"};
  end

  bit    failed;
  string first_failure;

  // Test each bit on its own, because $isunknown on a concatenation misreports in Icarus.
  task automatic check_controls(input string phase);
    for (int index = 0; index < CONTROLS; index++) begin
      logic value;
      value = controls[CONTROLS-1-index];
      if (!failed && (value === 1'bx || value === 1'bz)) begin
        failed = 1'b1;
        $sformat(first_failure, "%s is %b %s at %.3f ns", control_names[index], value, phase, $realtime);
      end
    end
  endtask

  // STIMULUS
  initial begin
    s_coef_tdata = '0;
    s_coef_tvalid = 1'b0;
    s_coef_tlast = 1'b0;
    m_cmp_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Reset faults for a negative run
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else if ($test$plusargs("float_core_reset")) begin
      core_rst_n = 1'bx;
      cfg_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end

    // RESET
    // Count rising edges and sample on the falling edge after each, away from any update.
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (cycle >= RESET_CHECK_FROM)
        check_controls("before release");
    end

    // RELEASE
    @(posedge cfg_clk);
    #1;
    if (!$test$plusargs("float_core_reset"))
      core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      check_controls("after release");
    end

    // VERDICT
    $display("NOTE: data outputs (m_cmp_tdata, s_axil_rdata, s_axil_bresp, s_axil_rresp) and scan_out are not checked");
    if (failed) begin
      $display("FAIL: %s", first_failure);
      $fatal(1);
    end
    $display("PASS: %0d control outputs known from cycle %0d of reset through %0d cycles after release",
             CONTROLS, RESET_CHECK_FROM, RUN_CYCLES);
    $finish;
  end

endmodule
