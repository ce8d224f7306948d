// AXI4-Lite master

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_EDGE_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_CAPTURE        = 12'h00C;
  localparam logic [11:0] REG_OUTLIER        = 12'h010;
  localparam logic [11:0] REG_HIT_RATIO      = 12'h014;
  localparam logic [11:0] REG_STATUS         = 12'h018;
  localparam logic [11:0] REG_ERRORS         = 12'h01C;
  localparam logic [11:0] REG_TILES          = 12'h020;
  localparam logic [11:0] REG_ABORTS         = 12'h024;
  localparam logic [11:0] REG_DROPS          = 12'h028;
  localparam logic [11:0] REG_FRAMING        = 12'h02C;
  localparam logic [11:0] REG_LAST_TILE      = 12'h030;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int AXIL_TIMEOUT = 2000;

  // response ready, randomised when set
  bit axil_random_ready = 1'b0;

  always @(posedge axil_clk) begin
    if (axil_random_ready) begin
      s_axil_bready <= ($urandom % 3) != 0;
      s_axil_rready <= ($urandom % 3) != 0;
    end else begin
      s_axil_bready <= 1'b1;
      s_axil_rready <= 1'b1;
    end
  end

  // Core cycle of the last read's accepting edge and of the edge at which the
  // last write response rose. BVALID is first seen one axil cycle after it rose.
  longint read_accept_cycle    = 0;
  longint write_response_cycle = 0;
  bit     bvalid_before        = 1'b0;

  always @(posedge axil_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_accept_cycle = core_cycle;
    end
    if (s_axil_bvalid === 1'b1 && !bvalid_before) begin
      write_response_cycle = core_cycle - 2;
    end
    bvalid_before = s_axil_bvalid === 1'b1;
  end

  // Requests are driven a little after the edge at which the previous state was
  // sampled. Verilator lets a non-blocking write from a suspended task reach the
  // design at the edge that resumed the task, so the task never drives at the edge.
  localparam real DRIVE_SKEW = 0.1;

  // Write with separate delays, in axil cycles, before AWVALID and WVALID rise.
  task automatic axil_write_full(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int aw_delay, input int w_delay,
                                 output logic [1:0] response);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    bit aw_take;
    bit w_take;
    int cycle   = 0;
    @(posedge axil_clk);
    #(DRIVE_SKEW);
    while (!(aw_done && w_done)) begin
      if (!aw_done && cycle == aw_delay) begin
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
      end
      if (!w_done && cycle == w_delay) begin
        s_axil_wdata  = data;
        s_axil_wstrb  = strobe;
        s_axil_wvalid = 1'b1;
      end
      @(posedge axil_clk);
      aw_take = s_axil_awvalid && s_axil_awready;
      w_take  = s_axil_wvalid && s_axil_wready;
      #(DRIVE_SKEW);
      cycle++;
      if (aw_take) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_take) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (cycle > AXIL_TIMEOUT) begin
        fail($sformatf("AXI write to 0x%03h: address or data not taken", address));
        response = 2'bxx;
        return;
      end
    end
    cycle = 0;
    do begin
      @(posedge axil_clk);
      cycle++;
      if (cycle > AXIL_TIMEOUT) begin
        fail($sformatf("AXI write to 0x%03h: no response", address));
        response = 2'bxx;
        return;
      end
    end while (!(s_axil_bvalid && s_axil_bready));
    response = s_axil_bresp;
  endtask

  task automatic axil_read_full(input logic [11:0] address, output logic [31:0] data,
                                output logic [1:0] response);
    int cycle = 0;
    bit taken;
    @(posedge axil_clk);
    #(DRIVE_SKEW);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      taken = s_axil_arready;
      cycle++;
      if (cycle > AXIL_TIMEOUT) begin
        fail($sformatf("AXI read of 0x%03h: address not taken", address));
        data = 'x;
        response = 2'bxx;
        return;
      end
    end while (!taken);
    #(DRIVE_SKEW);
    s_axil_arvalid = 1'b0;
    cycle = 0;
    do begin
      @(posedge axil_clk);
      cycle++;
      if (cycle > AXIL_TIMEOUT) begin
        fail($sformatf("AXI read of 0x%03h: no data", address));
        data = 'x;
        response = 2'bxx;
        return;
      end
    end while (!(s_axil_rvalid && s_axil_rready));
    data = s_axil_rdata;
    response = s_axil_rresp;
  endtask

  // write with full strobes, expect OKAY
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write_full(address, data, 4'hF, 0, 0, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h: response %b, expected OKAY", data, address, response));
    end
  endtask

  // read, expect OKAY
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read_full(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%03h: response %b, expected OKAY", address, response));
    end
  endtask

  // read and compare
  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask
