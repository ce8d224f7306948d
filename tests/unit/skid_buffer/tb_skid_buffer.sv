// Skid buffer unit test

module tb_skid_buffer;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        hold = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [15:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [15:0] out_data;
  logic [15:0] next_in = '0;
  logic [15:0] next_out = '0;
  int          errors = 0;
  int          checked = 0;

  skid_buffer #(.WIDTH(16)) dut (.*);

  always #1 clk = ~clk;

  // score every transfer in order
  always @(posedge clk) begin
    if (!reset && out_valid && out_ready) begin
      checked <= checked + 1;
      if (out_data !== next_out) begin
        errors <= errors + 1;
        $display("mismatch: got %h, expected %h", out_data, next_out);
      end
      next_out <= next_out + 1;
    end
    if (!reset && in_valid && in_ready)
      next_in <= next_in + 1;
  end

  // drive random valid and ready
  always @(negedge clk) begin
    if (!(in_valid && !in_ready)) begin
      in_valid = ($urandom % 3) != 0;
      in_data = next_in;
    end
    out_ready = ($urandom % 4) != 0;
  end

  initial begin
    repeat (4) @(posedge clk);
    reset = 1'b0;
    $display("skid_buffer: random traffic");
    repeat (20000) @(posedge clk);
    $display("skid_buffer: hold");
    @(negedge clk);
    hold = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    if (in_ready || out_valid) begin
      errors = errors + 1;
      $display("ready or valid still high one edge after hold");
    end
    $display("skid_buffer: %0d passed, %0d failed", checked, errors);
    if (errors != 0)
      $fatal(1, "skid_buffer failed");
    $finish;
  end

endmodule
