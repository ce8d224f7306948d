// Protocol and reset assertions

  // Edge 0 is the first rising edge of a domain clock after its reset port
  // falls, or its first rising edge at all when the port is held low from
  // power-up. The hold comes from the second synchronizer stage, which is set
  // at edge 1 whatever its start, and it clears every ready and valid at
  // edge 2. From edge 3 until the port rises none of them is seen high.
  localparam int RESET_QUIET_EDGE = 3;

  int core_reset_edge = -1;
  int axil_reset_edge = -1;
  int mask_reset_edge = -1;
  int mask_core_edge  = -1;
  int handshakes_in_reset = 0;

  // last edge of the power-up reset at which a ready or valid was high
  bit core_power_up = 1'b1;
  bit axil_power_up = 1'b1;
  bit mask_power_up = 1'b1;
  int core_power_up_high = -1;
  int axil_power_up_high = -1;
  int mask_power_up_high = -1;

  always @(posedge core_rst_n) begin
    if (core_power_up) $display("power-up: core ready or valid last high at edge %0d", core_power_up_high);
    core_power_up = 1'b0;
  end
  always @(posedge axil_rst_n) begin
    if (axil_power_up) $display("power-up: axil ready or valid last high at edge %0d", axil_power_up_high);
    axil_power_up = 1'b0;
  end
  always @(posedge mask_rst_n) begin
    if (mask_power_up) $display("power-up: mask ready last high at edge %0d", mask_power_up_high);
    mask_power_up = 1'b0;
  end

  // core side: pixel and result streams
  logic [64:0] result_held;
  bit          result_waiting = 1'b0;
  bit          core_reset_seen = 1'b0;

  always @(negedge core_rst_n) core_reset_seen = 1'b1;

  always @(posedge core_clk) begin : core_checks
    if (!core_rst_n) begin
      core_reset_edge = core_reset_edge + 1;
    end else begin
      core_reset_edge = -1;
    end
    if (core_power_up && core_reset_edge >= 0 && (s_pix_tready !== 1'b0 || m_res_tvalid !== 1'b0)) begin
      core_power_up_high = core_reset_edge;
    end
    if (core_reset_edge >= RESET_QUIET_EDGE) begin
      assert (s_pix_tready === 1'b0) else begin
        handshakes_in_reset++;
        fail($sformatf("s_pix_tready high at core edge %0d of core_rst_n", core_reset_edge));
      end
      assert (m_res_tvalid === 1'b0) else begin
        handshakes_in_reset++;
        fail($sformatf("m_res_tvalid high at core edge %0d of core_rst_n", core_reset_edge));
      end
    end

    // result beat held until taken, unless a core reset came in between
    if (monitors_on && result_waiting && !core_reset_seen && core_rst_n) begin
      assert (m_res_tvalid && {m_res_tlast, m_res_tdata} === result_held) else begin
        fail($sformatf("m_res changed or withdrawn before ready: held %s, now valid %b %s",
                       describe(result_held), m_res_tvalid, describe({m_res_tlast, m_res_tdata})));
      end
    end
    if (core_rst_n) begin
      core_reset_seen = 1'b0;
    end
    result_waiting = m_res_tvalid === 1'b1 && !m_res_tready;
    result_held = {m_res_tlast, m_res_tdata};

    // no unknown handshake once out of reset
    if (monitors_on && core_rst_n) begin
      assert ((^{s_pix_tready, m_res_tvalid}) !== 1'bx) else begin
        fail("s_pix_tready or m_res_tvalid unknown");
      end
    end
  end

  // mask side: the trapezoid stream is behind the mask and the core resets
  always @(posedge mask_clk) begin : mask_checks
    if (!mask_rst_n) begin
      mask_reset_edge = mask_reset_edge + 1;
    end else begin
      mask_reset_edge = -1;
    end
    // a core reset reaches the mask side through two more flops, counted from core edge 3
    if (!core_rst_n && core_reset_edge >= RESET_QUIET_EDGE) begin
      mask_core_edge = mask_core_edge + 1;
    end else begin
      mask_core_edge = -1;
    end
    if (mask_power_up && mask_reset_edge >= 0 && s_trap_tready !== 1'b0) begin
      mask_power_up_high = mask_reset_edge;
    end
    if (mask_reset_edge >= RESET_QUIET_EDGE || mask_core_edge >= RESET_QUIET_EDGE) begin
      assert (s_trap_tready === 1'b0) else begin
        handshakes_in_reset++;
        fail($sformatf("s_trap_tready high during reset (mask edge %0d of mask_rst_n, %0d of core_rst_n)",
                       mask_reset_edge, mask_core_edge));
      end
    end
    if (monitors_on && mask_rst_n && core_rst_n) begin
      assert ((^s_trap_tready) !== 1'bx) else begin
        fail("s_trap_tready unknown");
      end
    end
  end

  // register port
  int writes_open = 0;
  int reads_open  = 0;
  logic [1:0]  b_held;
  logic [33:0] r_held;
  bit  b_waiting = 1'b0;
  bit  r_waiting = 1'b0;
  bit  axil_reset_seen = 1'b0;

  always @(negedge axil_rst_n) axil_reset_seen = 1'b1;

  always @(posedge axil_clk) begin : axil_checks
    bit aw_take;
    bit w_take;
    bit ar_take;
    bit b_take;
    bit r_take;
    aw_take = s_axil_awvalid && s_axil_awready;
    w_take  = s_axil_wvalid && s_axil_wready;
    ar_take = s_axil_arvalid && s_axil_arready;
    b_take  = s_axil_bvalid && s_axil_bready;
    r_take  = s_axil_rvalid && s_axil_rready;
    if (!axil_rst_n) begin
      axil_reset_edge = axil_reset_edge + 1;
    end else begin
      axil_reset_edge = -1;
    end
    if (axil_power_up && axil_reset_edge >= 0
        && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
      axil_power_up_high = axil_reset_edge;
    end
    if (axil_reset_edge >= RESET_QUIET_EDGE) begin
      assert ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} === 5'b0) else begin
        handshakes_in_reset++;
        fail($sformatf("AXI4-Lite ready or valid high at axil edge %0d of axil_rst_n: %b", axil_reset_edge,
                       {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}));
      end
    end

    if (monitors_on && axil_rst_n && !axil_reset_seen) begin
      // address and data are taken together
      assert (s_axil_awready === s_axil_wready) else begin
        fail("AWREADY and WREADY differ");
      end
      assert (aw_take == w_take) else begin
        fail("write address and write data taken in different cycles");
      end

      // responses follow requests and are held until taken
      assert (!(s_axil_bvalid && writes_open == 0)) else begin
        fail("BVALID without an open write");
      end
      assert (!(s_axil_rvalid && reads_open == 0)) else begin
        fail("RVALID without an open read");
      end
      if (b_waiting) begin
        assert (s_axil_bvalid && s_axil_bresp === b_held) else begin
          fail("BVALID withdrawn or BRESP changed before BREADY");
        end
      end
      if (r_waiting) begin
        assert (s_axil_rvalid && {s_axil_rresp, s_axil_rdata} === r_held) else begin
          fail("RVALID withdrawn or RDATA changed before RREADY");
        end
      end
      assert ((^{s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}) !== 1'bx) else begin
        fail($sformatf("AXI4-Lite ready or valid unknown: %b", {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}));
      end
    end

    // Requests taken up to edge 2 of a reset may be lost.
    if (!monitors_on || !axil_rst_n || axil_reset_seen) begin
      writes_open = 0;
      reads_open  = 0;
      b_waiting   = 1'b0;
      r_waiting   = 1'b0;
    end else begin
      writes_open += (aw_take ? 1 : 0) - (b_take ? 1 : 0);
      reads_open  += (ar_take ? 1 : 0) - (r_take ? 1 : 0);
      b_waiting = s_axil_bvalid === 1'b1 && !s_axil_bready;
      r_waiting = s_axil_rvalid === 1'b1 && !s_axil_rready;
      b_held = s_axil_bresp;
      r_held = {s_axil_rresp, s_axil_rdata};
    end
    if (axil_rst_n) begin
      axil_reset_seen = 1'b0;
    end
  end
