// Trapezoid input port

module trap_input (
  input  logic        clk,
  input  logic        hold,
  input  logic        reset,
  input  logic [63:0] s_trap_tdata,
  input  logic        s_trap_tlast,
  input  logic        s_trap_tvalid,
  output logic        s_trap_tready,
  output logic        push_valid,
  input  logic        push_ready,
  output logic [45:0] push_word,
  input  logic        fifo_write_ready
);

  logic        buffer_ready;
  logic        beat_valid;
  logic [45:0] beat_word;

  // pack tlast, header flag and fields
  assign beat_word = {s_trap_tlast, s_trap_tdata[63], s_trap_tdata[43:0]};

  // take beats only while both FIFO sides run
  assign beat_valid    = s_trap_tvalid & fifo_write_ready;
  assign s_trap_tready = buffer_ready & fifo_write_ready;

  skid_buffer #(
    .WIDTH (46)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .hold      (hold),
    .in_valid  (beat_valid),
    .in_ready  (buffer_ready),
    .in_data   (beat_word),
    .out_valid (push_valid),
    .out_ready (push_ready),
    .out_data  (push_word)
  );

endmodule
