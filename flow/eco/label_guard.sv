// Label guard patch

// Every port carries the complement of its signal, as the window
// register's QN pins give it. A mux passes complements unchanged and
// labels compare equal in either polarity, so only the select and the
// guard need their own inversion.
module label_guard (
  input  logic [3:0][9:0] distance_n,
  input  logic [3:0][5:0] label_n,
  input  logic [1:0]      nearest_n,
  input  logic            guard_n,
  output logic [3:0][9:0] guarded_n
);

  logic [1:0] nearest;
  logic       labels_differ;
  logic       use_nearest;

  assign nearest = ~nearest_n;
  assign labels_differ = (label_n[1] != label_n[0]) | (label_n[2] != label_n[0])
    | (label_n[3] != label_n[0]);
  assign use_nearest = ~guard_n & labels_differ;

  for (genvar i = 0; i < 4; i++) begin : g_sample
    assign guarded_n[i] = use_nearest ? distance_n[nearest] : distance_n[i];
  end

endmodule
