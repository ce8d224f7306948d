// Scan bypass of a reset synchronizer

module reset_select (
  input  logic scan_mode,
  input  logic port_reset,
  input  logic synchronized,
  output logic selected
);

  logic functional_mode;

  // Keep the bypass as a plain AND-OR of kit cells. Synthesis folds a written
  // mux into a gate with a consensus term, which leaves the raw reset port in
  // reach of the core logic even with scan_mode held at 0.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (port_reset),
    .B1 (functional_mode),
    .B2 (synchronized),
    .Y  (selected)
  );

endmodule
