// Stonewall-EPE top-level testbench

`timescale 1ns/1ps

module stonewall_epe_tb;

  // clocks and resets
  logic core_clk   = 1'b0;
  logic axil_clk   = 1'b0;
  logic mask_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic mask_rst_n = 1'b0;

  // pixel stream
  logic [31:0] s_pix_tdata  = '0;
  logic [8:0]  s_pix_tuser  = '0;
  logic        s_pix_tlast  = 1'b0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;

  // trapezoid stream
  logic [63:0] s_trap_tdata  = '0;
  logic        s_trap_tlast  = 1'b0;
  logic        s_trap_tvalid = 1'b0;
  logic        s_trap_tready;

  // result stream
  logic [63:0] m_res_tdata;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;

  // register port
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b1;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;

  // scan, idle in functional runs
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  stonewall_epe dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .mask_clk       (mask_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .mask_rst_n     (mask_rst_n),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_trap_tdata   (s_trap_tdata),
    .s_trap_tlast   (s_trap_tlast),
    .s_trap_tvalid  (s_trap_tvalid),
    .s_trap_tready  (s_trap_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tlast    (m_res_tlast),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run status
  int  error_count = 0;
  bit  keep_going  = 1'b0;
  string test_name = "workload";

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (!keep_going) begin
      finish_run();
    end
  endtask

  // Core period comes from +period_ns. The axil clock is the core clock divided by
  // two in the same process, so both rising edges fall in one time step.
  real core_period = 0.909;
  real core_high;
  real core_low;
  longint core_cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core period %0.3f ns", core_period);
    end
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // mask clock, 800 MHz, own phase
  initial begin
    #0.137;
    forever begin
      mask_clk = 1'b1;
      #0.625;
      mask_clk = 1'b0;
      #0.625;
    end
  end

  longint watchdog_cycles = 400000;

  // Outputs are judged only once the power-on reset has acted.
  bit monitors_on = 1'b0;

  `include "bench_axil.svh"
  `include "bench_streams.svh"
  `include "bench_checks.svh"
  `include "bench_tests.svh"

  // select the run
  initial begin
    int seed;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s", test_name);
    power_on_reset();
    if (test_name == "workload") test_workload();
    else if (test_name == "cases_a") test_cases(0);
    else if (test_name == "cases_b") test_cases(1);
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "registers") test_registers();
    else if (test_name == "core_reset") test_core_reset();
    else if (test_name == "mask_reset") test_mask_reset();
    else if (test_name == "axil_reset") test_axil_reset();
    else if (test_name == "phases") test_phases();
    else if (test_name == "stress") test_stress();
    else if (test_name == "idle_first_beat") test_idle_first_beat();
    else fail($sformatf("unknown test %s", test_name));
    repeat (20) @(posedge core_clk);
    finish_run();
  end

  // stop a run that hangs
  initial begin
    longint limit;
    if ($value$plusargs("watchdog=%d", limit)) begin
      watchdog_cycles = limit;
    end
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
