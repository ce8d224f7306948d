// Reset synchronizers and domain copies

module reset_control (
  input  logic core_clk,
  input  logic axil_clk,
  input  logic mask_clk,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  input  logic mask_rst_n,
  input  logic scan_mode,

  output logic core_hold,
  output logic core_reset,
  output logic core_trap_reset,
  output logic mask_hold,
  output logic mask_reset,
  output logic axil_hold,
  output logic axil_reset
);

  logic core_request;
  logic axil_request;
  logic mask_request;
  logic core_request_in_mask;
  logic mask_request_in_core;
  logic core_reset_q;
  logic core_trap_reset_q;
  logic mask_reset_q;
  logic axil_reset_q;

  // Synchronize assertion as well as release, so that a reset drops the
  // handshakes at a clock edge of the port's own domain and clears the logic
  // one edge later. No transfer then meets a port whose logic is in reset.
  synchronizer u_core_sync (
    .clk (core_clk),
    .d   (~core_rst_n),
    .q   (core_request)
  );

  synchronizer u_axil_sync (
    .clk (axil_clk),
    .d   (~axil_rst_n),
    .q   (axil_request)
  );

  synchronizer u_mask_sync (
    .clk (mask_clk),
    .d   (~mask_rst_n),
    .q   (mask_request)
  );

  // carry each domain's request across
  synchronizer u_core_to_mask (
    .clk (mask_clk),
    .d   (core_request),
    .q   (core_request_in_mask)
  );

  synchronizer u_mask_to_core (
    .clk (core_clk),
    .d   (mask_request),
    .q   (mask_request_in_core)
  );

  // clear the logic one edge after the handshakes drop
  always_ff @(posedge core_clk) begin
    core_reset_q      <= core_request;
    core_trap_reset_q <= mask_request_in_core;
  end

  always_ff @(posedge mask_clk) begin
    mask_reset_q <= mask_request | core_request_in_mask;
  end

  always_ff @(posedge axil_clk) begin
    axil_reset_q <= axil_request;
  end

  // bypass the synchronizers in scan mode
  assign core_hold       = scan_mode ? ~core_rst_n : core_request;
  assign core_reset      = scan_mode ? ~core_rst_n : core_reset_q;
  assign core_trap_reset = scan_mode ? ~mask_rst_n : core_trap_reset_q;
  assign mask_hold       = scan_mode ? ~mask_rst_n : (mask_request | core_request_in_mask);
  assign mask_reset      = scan_mode ? ~mask_rst_n : mask_reset_q;
  assign axil_hold       = scan_mode ? ~axil_rst_n : axil_request;
  assign axil_reset      = scan_mode ? ~axil_rst_n : axil_reset_q;

endmodule
