// Hold checker binds

// Every wrapper instance takes its checker, the trapezoid FIFO writes on
// mask_clk and all other macro ports run on core_clk.
bind sram_256x64 sram_hold_checker #(
  .CLOCK ("core_clk")
) u_hold_checker (
  .clk    (clk),
  .enable (enable),
  .write  (write)
);

bind regfile_128x64 regfile_hold_checker #(
  .WIDTH (64)
) u_hold_checker (
  .write_clk (write_clk),
  .write     (write),
  .read_clk  (read_clk),
  .read      (read)
);

bind regfile_64x64 regfile_hold_checker #(
  .WIDTH (64)
) u_hold_checker (
  .write_clk (write_clk),
  .write     (write),
  .read_clk  (read_clk),
  .read      (read)
);

bind regfile_32x46 regfile_hold_checker #(
  .WIDTH       (46),
  .WRITE_CLOCK ("mask_clk")
) u_hold_checker (
  .write_clk (write_clk),
  .write     (write),
  .read_clk  (read_clk),
  .read      (read)
);

// top-level outputs
bind stonewall_epe output_signature u_output_signature (
  .core_clk       (core_clk),
  .mask_clk       (mask_clk),
  .s_pix_tready   (s_pix_tready),
  .s_trap_tready  (s_trap_tready),
  .m_res_tdata    (m_res_tdata),
  .m_res_tlast    (m_res_tlast),
  .m_res_tvalid   (m_res_tvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_wready  (s_axil_wready),
  .s_axil_bresp   (s_axil_bresp),
  .s_axil_bvalid  (s_axil_bvalid),
  .s_axil_arready (s_axil_arready),
  .s_axil_rdata   (s_axil_rdata),
  .s_axil_rresp   (s_axil_rresp),
  .s_axil_rvalid  (s_axil_rvalid)
);
