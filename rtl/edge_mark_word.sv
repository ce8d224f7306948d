// Edge marking of one seed word

module edge_mark_word (
  input  logic [7:0][6:0] center,
  input  logic [7:0][6:0] above,
  input  logic [7:0][6:0] below,
  input  logic [6:0]      left,
  input  logic [6:0]      right,
  input  logic            top_row,
  input  logic            bottom_row,
  input  logic            first_word,
  input  logic            last_word,
  output logic [63:0]     marked
);

  // each pixel is {inside, label}
  function automatic logic differs(input logic [6:0] pixel, input logic [6:0] neighbour);
    differs = (pixel[6] ^ neighbour[6]) | (pixel[6] & neighbour[6] & (pixel[5:0] != neighbour[5:0]));
  endfunction

  logic [7:0][6:0] west;
  logic [7:0][6:0] east;
  logic [7:0]      has_north;
  logic [7:0]      has_west;
  logic [7:0]      has_east;
  logic [7:0]      has_south;
  logic [7:0]      edge_pixel;
  logic [7:0][5:0] label;

  // row neighbours, across the word boundary at bytes 0 and 7
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      west[pixel] = (pixel == 0) ? left : center[(pixel + 7) % 8];
      east[pixel] = (pixel == 7) ? right : center[(pixel + 1) % 8];
    end
  end

  // Leave out only the neighbours beyond the tile border. A border pixel is
  // still an edge against its neighbours inside the tile.
  always_comb begin
    has_north    = {8{~top_row}};
    has_south    = {8{~bottom_row}};
    has_west     = 8'hff;
    has_east     = 8'hff;
    has_west[0]  = ~first_word;
    has_east[7]  = ~last_word;
  end

  // a space edge pixel takes its first inside neighbour in N, W, E, S order
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      edge_pixel[pixel] = (has_north[pixel] & differs(center[pixel], above[pixel]))
                        | (has_west[pixel] & differs(center[pixel], west[pixel]))
                        | (has_east[pixel] & differs(center[pixel], east[pixel]))
                        | (has_south[pixel] & differs(center[pixel], below[pixel]));
      if (center[pixel][6] || !edge_pixel[pixel])
        label[pixel] = center[pixel][5:0];
      else if (has_north[pixel] && above[pixel][6])
        label[pixel] = above[pixel][5:0];
      else if (has_west[pixel] && west[pixel][6])
        label[pixel] = west[pixel][5:0];
      else if (has_east[pixel] && east[pixel][6])
        label[pixel] = east[pixel][5:0];
      else
        label[pixel] = below[pixel][5:0];
      marked[8 * pixel +: 8] = {center[pixel][6], edge_pixel[pixel], label[pixel]};
    end
  end

endmodule
