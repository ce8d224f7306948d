// Two-entry stream buffer

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic             head;
  logic             take;
  logic             give;
  logic [1:0]       count_next;

  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;
  assign count_next = count + {1'b0, take} - {1'b0, give};

  // keep ready and valid as register outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= '0;
      head      <= 1'b0;
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count     <= count_next;
      head      <= head ^ give;
      in_ready  <= ~hold & (count_next != 2'd2);
      out_valid <= ~hold & (count_next != 2'd0);
    end
  end

  // write behind the head
  always_ff @(posedge clk) begin
    if (take)
      entry[head ^ count[0]] <= in_data;
  end

  assign out_data = entry[head];

endmodule
