// AXI4-Lite register file

module axil_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        point_records,
  output logic        feature_records,
  output logic [7:0]  edge_threshold,
  output logic [5:0]  capture,
  output logic [11:0] outlier,
  output logic [4:0]  hit_ratio,

  output logic        clear_counts_request,
  output logic        errors_clear_request,
  output logic [3:0]  errors_clear_mask,

  input  logic [4:0]  status,
  input  logic [3:0]  errors,
  input  logic [31:0] tiles,
  input  logic [31:0] aborts,
  input  logic [31:0] drops,
  input  logic [31:0] framing,
  input  logic [19:0] last_tile
);

  localparam logic [31:0] IDENTITY = 32'h4550_4541;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ACCEPT,
    READ_RESPOND,
    WRITE_ACCEPT,
    WRITE_RESPOND
  } state_t;

  state_t      state;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [5:0]  capture_written;
  logic [4:0]  hit_ratio_written;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word  = s_axil_araddr[11:2];
  assign write_mapped = write_word <= 10'd12;
  assign read_mapped  = read_word <= 10'd12;

  // clamp the limited fields
  assign capture_written   = (s_axil_wdata[5:0] > 6'd32) ? 6'd32 : s_axil_wdata[5:0];
  assign hit_ratio_written = (s_axil_wdata[4:0] > 5'd16) ? 5'd16 : s_axil_wdata[4:0];

  // select the read value
  always_comb begin
    read_value = '0;
    case (read_word)
      10'd0:   read_value = IDENTITY;
      10'd1:   read_value = {30'd0, feature_records, point_records};
      10'd2:   read_value = {24'd0, edge_threshold};
      10'd3:   read_value = {26'd0, capture};
      10'd4:   read_value = {20'd0, outlier};
      10'd5:   read_value = {27'd0, hit_ratio};
      10'd6:   read_value = {27'd0, status};
      10'd7:   read_value = {28'd0, errors};
      10'd8:   read_value = tiles;
      10'd9:   read_value = aborts;
      10'd10:  read_value = drops;
      10'd11:  read_value = framing;
      10'd12:  read_value = {12'd0, last_tile};
      default: read_value = '0;
    endcase
  end

  // sequence one access at a time, reads first
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= OKAY;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= OKAY;
      s_axil_rdata   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (!hold && s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            state          <= READ_ACCEPT;
          end else if (!hold && s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
            state          <= WRITE_ACCEPT;
          end
        end
        READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          s_axil_rvalid  <= ~hold;
          s_axil_rdata   <= read_value;
          s_axil_rresp   <= read_mapped ? OKAY : SLVERR;
          state          <= READ_RESPOND;
        end
        READ_RESPOND: begin
          if (hold) begin
            s_axil_rvalid <= 1'b0;
          end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state         <= IDLE;
          end
        end
        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          s_axil_bvalid  <= ~hold;
          s_axil_bresp   <= write_mapped ? OKAY : SLVERR;
          state          <= WRITE_RESPOND;
        end
        WRITE_RESPOND: begin
          if (hold) begin
            s_axil_bvalid <= 1'b0;
          end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state         <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // drop every ready and valid while the reset takes effect
      if (hold) begin
        s_axil_awready <= 1'b0;
        s_axil_wready  <= 1'b0;
        s_axil_bvalid  <= 1'b0;
        s_axil_arready <= 1'b0;
        s_axil_rvalid  <= 1'b0;
      end
    end
  end

  // write the settings
  // Requests to the core last one axil_clk cycle, which is two core cycles.
  // The core takes their rising edge, so each acts exactly once.
  always_ff @(posedge clk) begin
    if (reset) begin
      point_records       <= 1'b1;
      feature_records     <= 1'b1;
      edge_threshold      <= 8'd16;
      capture             <= 6'd24;
      outlier             <= 12'd8;
      hit_ratio           <= 5'd8;
      clear_counts_request <= 1'b0;
      errors_clear_request <= 1'b0;
      errors_clear_mask   <= '0;
    end else if (state == WRITE_ACCEPT && !hold) begin
      clear_counts_request <= 1'b0;
      errors_clear_request <= 1'b0;
      case (write_word)
        10'd1: begin
          if (s_axil_wstrb[0]) begin
            point_records   <= s_axil_wdata[0];
            feature_records <= s_axil_wdata[1];
          end
          if (s_axil_wstrb[1] && s_axil_wdata[8])
            clear_counts_request <= 1'b1;
        end
        10'd2: begin
          if (s_axil_wstrb[0])
            edge_threshold <= s_axil_wdata[7:0];
        end
        10'd3: begin
          if (s_axil_wstrb[0])
            capture <= capture_written;
        end
        10'd4: begin
          if (s_axil_wstrb[0])
            outlier[7:0] <= s_axil_wdata[7:0];
          if (s_axil_wstrb[1])
            outlier[11:8] <= s_axil_wdata[11:8];
        end
        10'd5: begin
          if (s_axil_wstrb[0])
            hit_ratio <= hit_ratio_written;
        end
        10'd7: begin
          if (s_axil_wstrb[0] && (s_axil_wdata[3:0] != 4'd0)) begin
            errors_clear_mask   <= s_axil_wdata[3:0];
            errors_clear_request <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end else begin
      clear_counts_request <= 1'b0;
      errors_clear_request <= 1'b0;
    end
  end

endmodule
