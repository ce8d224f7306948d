// Distance map banks
//
// A map word (row r, word w) lies in bank (r + 2 w) mod 4 at address
// (r >> 2) * 32 + w, so the four words of a window that straddles a word
// (rows r and r + 1, words w and w + 1) lie in four different banks. The
// transform's port names the bank r mod 4 and the address; its request moves
// to bank (r mod 4) xor 2 w[0] here, and its read data moves back. The EPE
// unit's port names the bank itself.

module distance_buffer (
  input  logic             clk,
  input  logic             dt_slot,
  input  logic [3:0]       dt_enable,
  input  logic [3:0]       dt_write,
  input  logic [3:0][7:0]  dt_address,
  input  logic [3:0][63:0] dt_write_data,
  output logic [3:0][63:0] dt_read_data,
  input  logic             epe_slot,
  input  logic [3:0]       epe_read,
  input  logic [3:0][7:0]  epe_address,
  output logic [3:0][63:0] epe_read_data
);

  logic [3:0]            dt_swap;
  logic [3:0]            dt_bank_enable;
  logic [3:0]            dt_bank_write;
  logic [3:0][7:0]       dt_bank_address;
  logic [3:0][63:0]      dt_bank_write_data;
  logic [3:0]            dt_reading_swap;
  logic [3:0]            dt_returning_swap;
  logic [1:0][3:0]       use_dt;
  logic [1:0][3:0]       use_epe;
  logic [1:0][3:0]       macro_enable;
  logic [1:0][3:0]       macro_write;
  logic [1:0][3:0][7:0]  macro_address;
  logic [1:0][3:0][63:0] macro_write_data;
  logic [1:0][3:0][63:0] macro_read_data;

  logic [3:0]            dt_reading;
  logic [3:0]            dt_reading_slot;
  logic [3:0]            dt_returning;
  logic [3:0]            dt_returning_slot;
  logic [3:0]            epe_reading;
  logic [3:0]            epe_reading_slot;
  logic [3:0]            epe_returning;
  logic [3:0]            epe_returning_slot;

  // Move each transform request from bank r mod 4 to its word's bank. The
  // transform's schedule never sends two requests of one cycle to one bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      dt_swap[b] = dt_address[b][0];
    end
    for (int b = 0; b < 4; b++) begin
      dt_bank_enable[b]     = 1'b0;
      dt_bank_write[b]      = 1'b0;
      dt_bank_address[b]    = '0;
      dt_bank_write_data[b] = '0;
      for (int l = 0; l < 4; l++) begin
        if (dt_enable[l] && ((l ^ {dt_swap[l], 1'b0}) == b)) begin
          dt_bank_enable[b]     = 1'b1;
          dt_bank_write[b]      = dt_write[l];
          dt_bank_address[b]    = dt_address[l];
          dt_bank_write_data[b] = dt_write_data[l];
        end
      end
    end
  end

  // Give each macro to the transform when it asks, else to the EPE unit
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        use_dt[s][b]  = dt_bank_enable[b] && (dt_slot == 1'(s));
        use_epe[s][b] = epe_read[b] && (epe_slot == 1'(s)) && !use_dt[s][b];
      end
    end
  end

  // Register each request in front of the macro pins
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        macro_enable[s][b] <= use_dt[s][b] | use_epe[s][b];
        macro_write[s][b]  <= use_dt[s][b] & dt_bank_write[b];
        if (use_dt[s][b])
          macro_address[s][b] <= dt_bank_address[b];
        else if (use_epe[s][b])
          macro_address[s][b] <= epe_address[b];
        if (use_dt[s][b] && dt_bank_write[b])
          macro_write_data[s][b] <= dt_bank_write_data[b];
      end
    end
  end

  sram_256x64 u_slot0_bank0 (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (macro_write_data[0][0]),
    .read_data  (macro_read_data[0][0])
  );

  sram_256x64 u_slot0_bank1 (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (macro_write_data[0][1]),
    .read_data  (macro_read_data[0][1])
  );

  sram_256x64 u_slot0_bank2 (
    .clk        (clk),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0][2]),
    .address    (macro_address[0][2]),
    .write_data (macro_write_data[0][2]),
    .read_data  (macro_read_data[0][2])
  );

  sram_256x64 u_slot0_bank3 (
    .clk        (clk),
    .enable     (macro_enable[0][3]),
    .write      (macro_write[0][3]),
    .address    (macro_address[0][3]),
    .write_data (macro_write_data[0][3]),
    .read_data  (macro_read_data[0][3])
  );

  sram_256x64 u_slot1_bank0 (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (macro_write_data[1][0]),
    .read_data  (macro_read_data[1][0])
  );

  sram_256x64 u_slot1_bank1 (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (macro_write_data[1][1]),
    .read_data  (macro_read_data[1][1])
  );

  sram_256x64 u_slot1_bank2 (
    .clk        (clk),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1][2]),
    .address    (macro_address[1][2]),
    .write_data (macro_write_data[1][2]),
    .read_data  (macro_read_data[1][2])
  );

  sram_256x64 u_slot1_bank3 (
    .clk        (clk),
    .enable     (macro_enable[1][3]),
    .write      (macro_write[1][3]),
    .address    (macro_address[1][3]),
    .write_data (macro_write_data[1][3]),
    .read_data  (macro_read_data[1][3])
  );

  // Track which slot each port read, up to the macro output
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      dt_reading[b]         <= dt_enable[b] & ~dt_write[b];
      dt_reading_slot[b]    <= dt_slot;
      dt_reading_swap[b]    <= dt_swap[b];
      dt_returning[b]       <= dt_reading[b];
      dt_returning_slot[b]  <= dt_reading_slot[b];
      dt_returning_swap[b]  <= dt_reading_swap[b];
      epe_reading[b]        <= epe_read[b] & ~(dt_bank_enable[b] && (dt_slot == epe_slot));
      epe_reading_slot[b]   <= epe_slot;
      epe_returning[b]      <= epe_reading[b];
      epe_returning_slot[b] <= epe_reading_slot[b];
    end
  end

  // Register the read data after the macros, one stage for each port
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (dt_returning[b])
        dt_read_data[b] <= macro_read_data[dt_returning_slot[b]][b ^ {dt_returning_swap[b], 1'b0}];
      if (epe_returning[b])
        epe_read_data[b] <= macro_read_data[epe_returning_slot[b]][b];
    end
  end

endmodule
