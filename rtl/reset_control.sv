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
  reset_select u_core_hold_select (
    .scan_mode    (scan_mode),
    .port_reset   (~core_rst_n),
    .synchronized (core_request),
    .selected     (core_hold)
  );

  reset_select u_core_reset_select (
    .scan_mode    (scan_mode),
    .port_reset   (~core_rst_n),
    .synchronized (core_reset_q),
    .selected     (core_reset)
  );

  reset_select u_core_trap_reset_select (
    .scan_mode    (scan_mode),
    .port_reset   (~mask_rst_n),
    .synchronized (core_trap_reset_q),
    .selected     (core_trap_reset)
  );

  reset_select u_mask_hold_select (
    .scan_mode    (scan_mode),
    .port_reset   (~mask_rst_n),
    .synchronized (mask_request | core_request_in_mask),
    .selected     (mask_hold)
  );

  reset_select u_mask_reset_select (
    .scan_mode    (scan_mode),
    .port_reset   (~mask_rst_n),
    .synchronized (mask_reset_q),
    .selected     (mask_reset)
  );

  reset_select u_axil_hold_select (
    .scan_mode    (scan_mode),
    .port_reset   (~axil_rst_n),
    .synchronized (axil_request),
    .selected     (axil_hold)
  );

  reset_select u_axil_reset_select (
    .scan_mode    (scan_mode),
    .port_reset   (~axil_rst_n),
    .synchronized (axil_reset_q),
    .selected     (axil_reset)
  );

endmodule
