// Macro read-data hold checker

// The project's macro models keep their read data over a clock edge with the
// port's enable low, whereas the kit's fakeram model makes it unknown.
// Each checker below replaces the read data on such an edge and keeps it
// replaced until the port's next enabled edge, so that a word used after a
// disabled edge changes what the design does. The simulator is two-state, so
// the word is replaced by a value that differs from the held one
// (MEMORY_HOLD_PATTERN 1 inverts every bit once, 2 XORs a fresh pseudo-random
// word on every disabled edge) instead of by X. Pattern 0 replaces nothing and
// gives the reference.
// The read data is written through the hierarchical name u_macro.rd_out or
// u_macro.rdata_out, so the checkers only fit the project's wrappers.

`ifndef MEMORY_HOLD_PATTERN
`define MEMORY_HOLD_PATTERN 1
`endif

package memory_hold_report;

  localparam int PATTERN = `MEMORY_HOLD_PATTERN;

  int    instances = 0;
  int    reported  = 0;
  string rows[$];

  function automatic string pattern_name();
    case (PATTERN)
      0:       return "none";
      1:       return "invert";
      default: return "scramble";
    endcase
  endfunction

  // seed each instance from its path, so that no bench random call is taken
  function automatic longint unsigned seed_from(input string path);
    longint unsigned hash = 64'hcbf29ce484222325;
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ longint'(path[i])) * 64'h00000100000001b3;
    return (hash == 0) ? 64'h9e3779b97f4a7c15 : hash;
  endfunction

  // xorshift64 step
  function automatic longint unsigned next_random(input longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // XOR pattern for a replaced word, never zero within width bits
  function automatic logic [63:0] replacement(input int width, input longint unsigned random);
    logic [63:0] mask;
    logic [63:0] word;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 64'd1);
    word = random & mask;
    return (PATTERN == 1 || word == 0) ? mask : word;
  endfunction

  // wrapper path, without the checker's own name and block
  function automatic string instance_path(input string checker_path);
    string name = ".u_hold_checker";
    for (int i = 0; i + name.len() <= checker_path.len(); i++) begin
      if (checker_path.substr(i, i + name.len() - 1) == name)
        return checker_path.substr(0, i - 1);
    end
    return checker_path;
  endfunction

  // The simulator pads %s on the wrong side, so columns are padded here.
  function automatic string pad(input string text, input int width, input bit left = 1'b0);
    string spaces = "";
    for (int i = text.len(); i < width; i++)
      spaces = {spaces, " "};
    return left ? {text, spaces} : {spaces, text};
  endfunction

  function automatic string columns(input string path, input string port, input string clock,
                                    input string cycles, input string enabled, input string reads,
                                    input string writes, input string share, input string windows);
    return {pad(path, 54, 1'b1), pad(port, 6, 1'b1), pad(clock, 8, 1'b1), pad(cycles, 9), pad(enabled, 9),
            pad(reads, 9), pad(writes, 9), pad(share, 9), pad(windows, 10)};
  endfunction

  function automatic string row(input string path, input string port, input string clock,
                                input longint cycles, input longint enabled, input string reads,
                                input string writes, input string windows);
    real share = (cycles == 0) ? 0.0 : 100.0 * real'(enabled) / real'(cycles);
    return columns(path, port, clock, $sformatf("%0d", cycles), $sformatf("%0d", enabled), reads, writes,
                   $sformatf("%0.2f", share), windows);
  endfunction

  // Print the table once every checker has given its rows.
  function automatic void add_rows(input string new_rows[$]);
    foreach (new_rows[i])
      rows.push_back(new_rows[i]);
    reported++;
    if (reported != instances)
      return;
    rows.sort();
    $display("- memory_hold pattern %s, %0d instances, %0d ports", pattern_name(), instances, rows.size());
    $display("- memory_hold access %s", columns("instance", "port", "clock", "cycles", "enabled", "reads",
                                                "writes", "share %", "replaced"));
    foreach (rows[i])
      $display("- memory_hold access %s", rows[i]);
  endfunction

endpackage

// Checker for the single-port sram_256x64 wrapper
module sram_hold_checker #(
  parameter string CLOCK = "core_clk"
) (
  input logic clk,
  input logic enable,
  input logic write
);

  import memory_hold_report::*;

  longint          cycles  = 0;
  longint          reads   = 0;
  longint          writes  = 0;
  longint          windows = 0;
  bit              replaced;
  longint unsigned state;

  // Replace the unwritten word from time 0 too, as the kit's model starts unknown.
  initial begin
    instances++;
    state = next_random(seed_from($sformatf("%m")));
    replaced = (PATTERN != 0);
    if (PATTERN != 0)
      u_macro.rd_out = u_macro.rd_out ^ replacement(64, state);
  end

  always @(posedge clk) begin
    cycles++;
    if (enable) begin
      if (write)
        writes++;
      else
        reads++;
      replaced = 1'b0;
    end else if (PATTERN != 0 && (!replaced || PATTERN == 2)) begin
      if (!replaced)
        windows++;
      state = next_random(state);
      u_macro.rd_out <= u_macro.rd_out ^ replacement(64, state);
      replaced = 1'b1;
    end
  end

  final begin
    string path;
    string new_rows[$];
    path = instance_path($sformatf("%m"));
    new_rows.push_back(row(path, "rw", CLOCK, cycles, reads + writes, $sformatf("%0d", reads),
                           $sformatf("%0d", writes), $sformatf("%0d", windows)));
    add_rows(new_rows);
  end

endmodule

// Checker for the two-port register file wrappers
module regfile_hold_checker #(
  parameter int    WIDTH       = 64,
  parameter string WRITE_CLOCK = "core_clk",
  parameter string READ_CLOCK  = "core_clk"
) (
  input logic write_clk,
  input logic write,
  input logic read_clk,
  input logic read
);

  import memory_hold_report::*;

  longint          write_cycles = 0;
  longint          writes       = 0;
  longint          read_cycles  = 0;
  longint          reads        = 0;
  longint          windows      = 0;
  bit              replaced;
  longint unsigned state;

  initial begin
    instances++;
    state = next_random(seed_from($sformatf("%m")));
    replaced = (PATTERN != 0);
    if (PATTERN != 0)
      u_macro.rdata_out = u_macro.rdata_out ^ WIDTH'(replacement(WIDTH, state));
  end

  // count the write port
  always @(posedge write_clk) begin
    write_cycles++;
    if (write)
      writes++;
  end

  // count the read port and replace its word while disabled
  always @(posedge read_clk) begin
    read_cycles++;
    if (read) begin
      reads++;
      replaced = 1'b0;
    end else if (PATTERN != 0 && (!replaced || PATTERN == 2)) begin
      if (!replaced)
        windows++;
      state = next_random(state);
      u_macro.rdata_out <= u_macro.rdata_out ^ WIDTH'(replacement(WIDTH, state));
      replaced = 1'b1;
    end
  end

  final begin
    string path;
    string new_rows[$];
    path = instance_path($sformatf("%m"));
    new_rows.push_back(row(path, "read", READ_CLOCK, read_cycles, reads, $sformatf("%0d", reads), "-",
                           $sformatf("%0d", windows)));
    new_rows.push_back(row(path, "write", WRITE_CLOCK, write_cycles, writes, "-", $sformatf("%0d", writes),
                           "-"));
    add_rows(new_rows);
  end

endmodule

// Signature of the top-level outputs
// Data, strobe and response fields count only while their valid is high,
// because a replaced word may reach them harmlessly at other times. scan_out
// is left out, as in functional mode it shows datapath flops that need not
// be valid.
module output_signature (
  input logic        core_clk,
  input logic        mask_clk,
  input logic        s_pix_tready,
  input logic        s_trap_tready,
  input logic [63:0] m_res_tdata,
  input logic        m_res_tlast,
  input logic        m_res_tvalid,
  input logic        s_axil_awready,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid
);

  longint unsigned signature = 64'hcbf29ce484222325;
  longint          samples   = 0;

  function automatic longint unsigned mix(input longint unsigned hash, input logic [63:0] word);
    return (hash ^ word) * 64'h00000100000001b3;
  endfunction

  // Sample mid-cycle, away from the edges at which the testbench drives.
  always @(negedge core_clk) begin
    samples++;
    signature = mix(signature, {56'd0, s_pix_tready, m_res_tvalid, s_axil_awready, s_axil_wready,
                                s_axil_bvalid, s_axil_arready, s_axil_rvalid, 1'b0});
    if (m_res_tvalid)
      signature = mix(mix(signature, m_res_tdata), {63'd0, m_res_tlast});
    if (s_axil_bvalid)
      signature = mix(signature, {62'd0, s_axil_bresp});
    if (s_axil_rvalid)
      signature = mix(signature, {30'd0, s_axil_rresp, s_axil_rdata});
  end

  always @(negedge mask_clk) begin
    samples++;
    signature = mix(signature, {63'd0, s_trap_tready} | 64'h100);
  end

  final
    $display("- memory_hold outputs signature %016h over %0d samples", signature, samples);

endmodule
