// Scan shift testbench

`timescale 1ns/1ps

module tb_scan_shift;

  // chain lengths and polarities traced from the netlist
  `include "chains.svh"

  localparam int MARGIN = 20;
  localparam int CYCLES = LONGEST + MARGIN;
  localparam int LEAST_OVERLAP = 16;

  logic        shift_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [63:0] m_res_tdata;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_bresp;
  logic [1:0]  s_axil_rresp;
  logic        s_pix_tready;
  logic        s_trap_tready;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic        s_axil_rvalid;

  // drive shift mode with one clock on all three ports and the resets released
  stonewall_epe dut (
    .core_clk       (shift_clk),
    .axil_clk       (shift_clk),
    .mask_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .axil_rst_n     (1'b1),
    .mask_rst_n     (1'b1),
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
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // 100 MHz shift clock
  always #5 shift_clk = ~shift_clk;

  // Bit n of each pattern is driven after the n-th rising edge, and
  // observed[n] is sampled just before it is driven, so a chain of L flops
  // shows pattern[n - L] in observed[n].
  logic pattern  [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES + 1];
  logic [31:0] state [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[chain][cycle] = state[chain][0];
      end
    end
  end

  initial begin
    $display("scan_shift: shifting %0d cycles, longest chain %0d flops", CYCLES, LONGEST);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 200 == 0)
        $display("scan_shift: cycle %0d", cycle);
    end
    report();
    $finish;
  end

  // count samples that match the pattern at a delay and polarity
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle <= CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert))
        count++;
    end
    return count;
  endfunction

  // Look for the delay that the chain really shows, to say what went wrong.
  function automatic string measured(int chain);
    for (int delay = 1; delay <= CYCLES - LEAST_OVERLAP; delay++) begin
      if (mismatches(chain, delay, 1'b0) == 0)
        return $sformatf("it shows the pattern true after %0d cycles", delay);
      if (mismatches(chain, delay, 1'b1) == 0)
        return $sformatf("it shows the pattern inverted after %0d cycles", delay);
    end
    return "no delay or polarity matches what it shows";
  endfunction

  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown = 0;
      string polarity = chain_inverts[chain] ? "inverted" : "true";
      for (int cycle = chain_length[chain]; cycle <= CYCLES; cycle++)
        if ($isunknown(observed[chain][cycle]))
          unknown++;
      if (chain_length[chain] == 0) begin
        failed++;
        $display("FAIL  chain %0d: no traced length, %s", chain, measured(chain));
        continue;
      end
      errors = mismatches(chain, chain_length[chain], chain_inverts[chain]);
      if (errors == 0) begin
        passed++;
        $display("pass  chain %0d: %0d flops, scan_out %s, %0d bits compared",
                 chain, chain_length[chain], polarity, CYCLES - chain_length[chain] + 1);
      end else begin
        failed++;
        $display("FAIL  chain %0d: %0d flops, scan_out %s expected, %0d of %0d bits differ (%0d unknown), %s",
                 chain, chain_length[chain], polarity, errors, CYCLES - chain_length[chain] + 1, unknown,
                 measured(chain));
      end
    end
    $display("tb_scan_shift: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
