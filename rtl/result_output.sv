// Result record FIFO and port

module result_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_data,
  input  logic        record_last,

  output logic [63:0] m_res_tdata,
  output logic        m_res_tlast,
  output logic        m_res_tvalid,
  input  logic        m_res_tready
);

  // record_ready is high while three entries are free. A record issued in
  // that cycle lands two cycles later, behind at most two issued before it,
  // so the FIFO never overflows and a record is never refused.
  localparam int DEPTH   = 8;
  localparam int RESERVE = 3;

  logic [64:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        load;
  logic        pop;

  assign load       = (!m_res_tvalid || m_res_tready) && !hold;
  assign pop        = load && (count != 4'd0);
  assign count_next = count + {3'd0, record_valid} - {3'd0, pop};

  // Pointers and the port handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      record_ready  <= 1'b0;
      m_res_tvalid  <= 1'b0;
      m_res_tlast   <= 1'b0;
    end else begin
      count        <= count_next;
      record_ready <= count_next <= 4'(DEPTH - RESERVE);
      m_res_tvalid <= !hold && (pop || (m_res_tvalid && !m_res_tready));
      if (record_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        m_res_tlast  <= entry[read_pointer][64];
      end
    end
  end

  // Record storage
  always_ff @(posedge clk) begin
    if (record_valid)
      entry[write_pointer] <= {record_last, record_data};
  end

  // Port data
  always_ff @(posedge clk) begin
    if (pop)
      m_res_tdata <= entry[read_pointer][63:0];
  end

endmodule
