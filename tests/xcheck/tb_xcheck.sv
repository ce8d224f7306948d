// Reset X check testbench

`timescale 1ps/1ps

module tb_xcheck;

  localparam int WINDOW = 50;
  localparam int RESET_CYCLES = 8;

  // check indices
  localparam int S_PIX_TREADY   = 0;
  localparam int M_RES_TVALID   = 1;
  localparam int M_RES_TLAST    = 2;
  localparam int SCAN_OUT       = 3;
  localparam int S_TRAP_TREADY  = 4;
  localparam int S_AXIL_AWREADY = 5;
  localparam int S_AXIL_WREADY  = 6;
  localparam int S_AXIL_BVALID  = 7;
  localparam int S_AXIL_BRESP   = 8;
  localparam int S_AXIL_ARREADY = 9;
  localparam int S_AXIL_RVALID  = 10;
  localparam int S_AXIL_RRESP   = 11;
  localparam int M_RES_TDATA    = 12;
  localparam int S_AXIL_RDATA   = 13;
  localparam int CHECKS         = 14;

  logic        core_clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        mask_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        mask_rst_n = 1'b0;

  logic        s_pix_tready;
  logic        s_trap_tready;
  logic [63:0] m_res_tdata;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [15:0] scan_out;

  // Every input is held at a known idle value. The sinks stay stalled, so
  // that a valid without a reset keeps its X instead of being drained.
  stonewall_epe dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .mask_clk       (mask_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .mask_rst_n     (mask_rst_n),
    .s_pix_tdata    (32'd0),
    .s_pix_tuser    (9'd0),
    .s_pix_tlast    (1'b0),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (s_pix_tready),
    .s_trap_tdata   (64'd0),
    .s_trap_tlast   (1'b0),
    .s_trap_tvalid  (1'b0),
    .s_trap_tready  (s_trap_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tlast    (m_res_tlast),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // run axil at half the core rate with aligned edges, and mask apart
  always #455 core_clk = ~core_clk;
  always #910 axil_clk = ~axil_clk;
  initial begin
    #137;
    forever #625 mask_clk = ~mask_clk;
  end

  // hold each reset for its own clock's cycles, then release
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xcheck: core_rst_n released at %0t ps", $time);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge axil_clk);
    @(negedge axil_clk);
    axil_rst_n = 1'b1;
    $display("xcheck: axil_rst_n released at %0t ps", $time);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge mask_clk);
    @(negedge mask_clk);
    mask_rst_n = 1'b1;
    $display("xcheck: mask_rst_n released at %0t ps", $time);
  end

  // count samples and unknowns for each check
  string names [CHECKS];
  string windows [CHECKS];
  int    samples [CHECKS];
  int    unknowns [CHECKS];
  time   first_unknown [CHECKS];
  string first_value [CHECKS];

  initial begin
    names[S_PIX_TREADY]   = "s_pix_tready";
    names[M_RES_TVALID]   = "m_res_tvalid";
    names[M_RES_TLAST]    = "m_res_tlast";
    names[SCAN_OUT]       = "scan_out[15:0]";
    names[S_TRAP_TREADY]  = "s_trap_tready";
    names[S_AXIL_AWREADY] = "s_axil_awready";
    names[S_AXIL_WREADY]  = "s_axil_wready";
    names[S_AXIL_BVALID]  = "s_axil_bvalid";
    names[S_AXIL_BRESP]   = "s_axil_bresp[1:0]";
    names[S_AXIL_ARREADY] = "s_axil_arready";
    names[S_AXIL_RVALID]  = "s_axil_rvalid";
    names[S_AXIL_RRESP]   = "s_axil_rresp[1:0]";
    names[M_RES_TDATA]    = "m_res_tdata[63:0] while m_res_tvalid";
    names[S_AXIL_RDATA]   = "s_axil_rdata[31:0] while s_axil_rvalid";
    for (int index = 0; index < CHECKS; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
    end
  end

  function automatic void sample(int index, logic [63:0] value, string text);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $time;
        first_value[index] = text;
      end
      unknowns[index]++;
    end
  endfunction

  // Sample at the falling edge of each output's own clock, in the window of
  // that clock's cycles after its reset is released.
  int core_count = 0;
  int axil_count = 0;
  int mask_count = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && core_count < WINDOW) begin
      core_count++;
      sample(S_PIX_TREADY, 64'(s_pix_tready), $sformatf("%b", s_pix_tready));
      sample(M_RES_TVALID, 64'(m_res_tvalid), $sformatf("%b", m_res_tvalid));
      sample(M_RES_TLAST, 64'(m_res_tlast), $sformatf("%b", m_res_tlast));
      sample(SCAN_OUT, 64'(scan_out), $sformatf("%b", scan_out));
      if (m_res_tvalid === 1'b1)
        sample(M_RES_TDATA, m_res_tdata, $sformatf("%h", m_res_tdata));
    end
  end

  always @(negedge mask_clk) begin
    if (mask_rst_n && mask_count < WINDOW) begin
      mask_count++;
      sample(S_TRAP_TREADY, 64'(s_trap_tready), $sformatf("%b", s_trap_tready));
    end
  end

  always @(negedge axil_clk) begin
    if (axil_rst_n && axil_count < WINDOW) begin
      axil_count++;
      sample(S_AXIL_AWREADY, 64'(s_axil_awready), $sformatf("%b", s_axil_awready));
      sample(S_AXIL_WREADY, 64'(s_axil_wready), $sformatf("%b", s_axil_wready));
      sample(S_AXIL_BVALID, 64'(s_axil_bvalid), $sformatf("%b", s_axil_bvalid));
      sample(S_AXIL_BRESP, 64'(s_axil_bresp), $sformatf("%b", s_axil_bresp));
      sample(S_AXIL_ARREADY, 64'(s_axil_arready), $sformatf("%b", s_axil_arready));
      sample(S_AXIL_RVALID, 64'(s_axil_rvalid), $sformatf("%b", s_axil_rvalid));
      sample(S_AXIL_RRESP, 64'(s_axil_rresp), $sformatf("%b", s_axil_rresp));
      if (s_axil_rvalid === 1'b1)
        sample(S_AXIL_RDATA, 64'(s_axil_rdata), $sformatf("%h", s_axil_rdata));
    end
  end

  // report once every window has closed
  int passed = 0;
  int failed = 0;

  initial begin
    wait (core_count == WINDOW && axil_count == WINDOW && mask_count == WINDOW);
    for (int index = 0; index < CHECKS; index++) begin
      if (samples[index] == 0 && (index == M_RES_TDATA || index == S_AXIL_RDATA)) begin
        $display("not exercised  %s: its valid never rose in the window", names[index]);
      end else if (samples[index] == 0) begin
        failed++;
        $display("FAIL  %s: never sampled", names[index]);
      end else if (unknowns[index] != 0) begin
        failed++;
        $display("FAIL  %s: unknown in %0d of %0d samples, first %s at %0t ps",
                 names[index], unknowns[index], samples[index], first_value[index],
                 first_unknown[index]);
      end else begin
        passed++;
        $display("pass  %s: known in all %0d samples", names[index], samples[index]);
      end
    end
    $display("tb_xcheck: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("tb_xcheck: %0d outputs unknown after reset", failed);
    $finish;
  end

  initial begin
    #1us;
    $error("tb_xcheck: time-out before the windows closed");
    $finish;
  end

endmodule
