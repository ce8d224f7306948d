// Seed buffer banks

module seed_buffer (
  input  logic             clk,
  input  logic             raster_slot,
  input  logic [1:0]       raster_enable,
  input  logic [1:0]       raster_write,
  input  logic [1:0][7:0]  raster_address,
  input  logic [1:0][63:0] raster_write_data,
  output logic [1:0][63:0] raster_read_data,
  input  logic             dt_slot,
  input  logic [1:0]       dt_read,
  input  logic [1:0][7:0]  dt_address,
  output logic [1:0][63:0] dt_read_data
);

  logic [1:0][1:0]        bank_enable;
  logic [1:0][1:0]        bank_write;
  logic [1:0][1:0][7:0]   bank_address;
  logic [1:0][1:0][63:0]  bank_write_data;
  logic [1:0][1:0][63:0]  bank_read_data;
  logic [1:0][1:0][63:0]  held_data;
  logic [1:0][1:0]        bank_reading;
  logic [2:0]             raster_slot_delay;
  logic [2:0]             dt_slot_delay;

  // register each request in front of the pins
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if ((raster_slot == slot[0]) && raster_enable[bank]) begin
          bank_enable[slot][bank]  <= 1'b1;
          bank_write[slot][bank]   <= raster_write[bank];
          bank_address[slot][bank] <= raster_address[bank];
        end else begin
          bank_enable[slot][bank]  <= (dt_slot == slot[0]) & dt_read[bank];
          bank_write[slot][bank]   <= 1'b0;
          bank_address[slot][bank] <= dt_address[bank];
        end
        bank_write_data[slot][bank] <= raster_write_data[bank];
      end
    end
  end

  // banks
  sram_256x64 u_slot0_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0][0]),
    .write      (bank_write[0][0]),
    .address    (bank_address[0][0]),
    .write_data (bank_write_data[0][0]),
    .read_data  (bank_read_data[0][0])
  );

  sram_256x64 u_slot0_bank1 (
    .clk        (clk),
    .enable     (bank_enable[0][1]),
    .write      (bank_write[0][1]),
    .address    (bank_address[0][1]),
    .write_data (bank_write_data[0][1]),
    .read_data  (bank_read_data[0][1])
  );

  sram_256x64 u_slot1_bank0 (
    .clk        (clk),
    .enable     (bank_enable[1][0]),
    .write      (bank_write[1][0]),
    .address    (bank_address[1][0]),
    .write_data (bank_write_data[1][0]),
    .read_data  (bank_read_data[1][0])
  );

  sram_256x64 u_slot1_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1][1]),
    .write      (bank_write[1][1]),
    .address    (bank_address[1][1]),
    .write_data (bank_write_data[1][1]),
    .read_data  (bank_read_data[1][1])
  );

  // register read data behind the pins
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_reading[slot][bank] <= bank_enable[slot][bank] & ~bank_write[slot][bank];
        if (bank_reading[slot][bank])
          held_data[slot][bank] <= bank_read_data[slot][bank];
      end
    end
  end

  // follow each requester's slot to its data
  always_ff @(posedge clk) begin
    raster_slot_delay <= {raster_slot_delay[1:0], raster_slot};
    dt_slot_delay     <= {dt_slot_delay[1:0], dt_slot};
  end

  assign raster_read_data = held_data[raster_slot_delay[2]];
  assign dt_read_data     = held_data[dt_slot_delay[2]];

endmodule
