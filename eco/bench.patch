--- a/tb/bench_streams.svh
+++ b/tb/bench_streams.svh
@@ -100,6 +100,30 @@
              name, tile_count, pixel_count, trap_count, result_count);
   endtask
 
+  // Settings of each entry, CONTROL in bits 159:128 down to HIT_RATIO in bits 31:0
+  logic [159:0] tile_settings_memory [0:MAX_TILES];
+
+  task automatic load_tile_settings(input string name);
+    tile_settings_memory[0] = '0;
+    $readmemh({"tests/cases/", name, "/tile_settings.hex"}, tile_settings_memory);
+    if (int'(tile_settings_memory[0]) != tile_count || tile_count == 0) begin
+      fail($sformatf("case %s: tile_settings.hex holds %0d sets for %0d tile entries",
+                     name, int'(tile_settings_memory[0]), tile_count));
+    end
+  endtask
+
+  function automatic logic [31:0] entry_setting(input int entry, input int index);
+    return tile_settings_memory[entry + 1][159 - 32 * index -: 32];
+  endfunction
+
+  task automatic write_entry_settings(input int entry);
+    write_reg(REG_CONTROL,        entry_setting(entry, 0));
+    write_reg(REG_EDGE_THRESHOLD, entry_setting(entry, 1));
+    write_reg(REG_CAPTURE,        entry_setting(entry, 2));
+    write_reg(REG_OUTLIER,        entry_setting(entry, 3));
+    write_reg(REG_HIT_RATIO,      entry_setting(entry, 4));
+  endtask
+
   // write the case settings
   task automatic write_settings();
     write_reg(REG_CONTROL,        settings_memory[0]);
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -30,7 +30,7 @@
 
   function automatic logic [31:0] stored_setting(input int index, input logic [31:0] value);
     case (index)
-      0: return {30'd0, value[1:0]};
+      0: return {29'd0, value[2:0]};
       1: return {24'd0, value[7:0]};
       2: return {26'd0, value[5:0] > 6'd32 ? 6'd32 : value[5:0]};
       3: return {20'd0, value[11:0]};
@@ -599,8 +599,8 @@
     // writable fields and byte strobes
     $display("registers: fields, strobes and clamping");
     write_strobed(REG_CONTROL, 32'h0000_0000, 4'hF, 32'h0);
-    write_strobed(REG_CONTROL, 32'hFFFF_FEFF, 4'hF, 32'h3);
-    write_strobed(REG_CONTROL, 32'h0000_0000, 4'hE, 32'h3);
+    write_strobed(REG_CONTROL, 32'hFFFF_FEFF, 4'hF, 32'h7);
+    write_strobed(REG_CONTROL, 32'h0000_0000, 4'hE, 32'h7);
     write_strobed(REG_CONTROL, 32'h0000_0002, 4'h1, 32'h2);
     write_strobed(REG_CONTROL, 32'h0000_0001, 4'hF, 32'h1);
     write_strobed(REG_CONTROL, 32'h0000_0003, 4'h1, 32'h3);
@@ -1230,3 +1230,110 @@
     wait_results("after axil reset");
     check_counters(0, tile_count, 1'b1);
   endtask
+
+  // settings of one entry against the registers
+  task automatic expect_entry_settings(input int entry, input string what);
+    for (int i = 0; i < 5; i++) begin
+      expect_reg(REG_CONTROL + 12'(4 * i), stored_setting(i, entry_setting(entry, i)), what);
+    end
+  endtask
+
+  // One case whose entries carry their own settings. Each entry's settings are
+  // written while the tile before it runs, and its first beat waits for them.
+  task automatic run_case_switching(input string name);
+    load_case(name);
+    if (tile_count == 0) return;
+    load_tile_settings(name);
+    write_entry_settings(0);
+    reset_drivers();
+    clear_summaries();
+    for (int e = 1; e < tile_count; e++) begin
+      pixel_gate[e] = 1'b0;
+    end
+    start_entries(0, tile_count);
+    for (int e = 1; e < tile_count; e++) begin
+      // write early in the running tile on odd entries, after its last beat on even ones
+      wait_entry_sent(e - 1, e % 2 == 1 ? 64 : pixel_beats[e - 1]);
+      write_entry_settings(e);
+      expect_entry_settings(e, $sformatf("%s entry %0d settings", name, e));
+      $display("  entry %0d: CONTROL 0x%0h written at core cycle %0d, %0d beats into tile %0d",
+               e, entry_setting(e, 0), core_cycle, pixel_accepted[e - 1], entry_tile[e - 1]);
+      pixel_gate[e] = 1'b1;
+    end
+    wait_results(name);
+    check_counters(0, tile_count, 1'b1);
+  endtask
+
+  // CONTROL.GUARD reads back, a core reset keeps it, and a write takes effect
+  // at the next tile start
+  task automatic test_guard();
+    $display("guard: CONTROL.GUARD field and strobes");
+    expect_reg(REG_CONTROL, 32'h3, "CONTROL reset value with GUARD 0");
+    write_strobed(REG_CONTROL, 32'h0000_0004, 4'hF, 32'h4);
+    write_strobed(REG_CONTROL, 32'h0000_0000, 4'hE, 32'h4);
+    write_strobed(REG_CONTROL, 32'h0000_0003, 4'h1, 32'h3);
+    write_strobed(REG_CONTROL, 32'hFFFF_FEFF, 4'hF, 32'h7);
+    write_strobed(REG_CONTROL, 32'h0000_0107, 4'hF, 32'h7);
+    write_strobed(REG_CONTROL, 32'h0000_0003, 4'hF, 32'h3);
+
+    $display("guard: every tile guarded");
+    run_case("revision_b_windows");
+    expect_settings("settings after the guarded tiles");
+    pulse_core_reset();
+    expect_reg(REG_CONTROL, 32'h7, "GUARD after a core reset");
+
+    $display("guard: GUARD written while tiles run");
+    run_case_switching("revision_b_switch");
+  endtask
+
+  // An AXI4-Lite reset while a guarded tile streams in. The tile keeps GUARD,
+  // the register reads 0, and the next tile runs unguarded.
+  task automatic test_guard_reset();
+    logic [31:0] first_control;
+    load_case("revision_b_reset");
+    if (tile_count < 3) begin
+      fail("guard_reset: case revision_b_reset needs 3 tile entries");
+      return;
+    end
+    load_tile_settings("revision_b_reset");
+    first_control = entry_setting(0, 0);
+    if (!first_control[2] || tile_settings_memory[2] !== {32'h3, 32'd16, 32'd24, 32'd8, 32'd8}) begin
+      fail("guard_reset: entry 0 must be guarded and entry 1 must hold the reset values");
+      return;
+    end
+    write_entry_settings(0);
+    expect_entry_settings(0, "guard_reset entry 0 settings");
+    reset_drivers();
+    clear_summaries();
+    pixel_gate[1] = 1'b0;
+    pixel_gate[2] = 1'b0;
+    start_entries(0, tile_count);
+    wait_entry_sent(0, 64);
+
+    // reset while the pixels and trapezoids stream in
+    @(posedge axil_clk);
+    #0.3;
+    axil_rst_n = 1'b0;
+    $display("axil_rst_n falls at core cycle %0d, %0d beats into tile %0d", core_cycle,
+             pixel_accepted[0], entry_tile[0]);
+    repeat (16) @(posedge axil_clk);
+    #0.3;
+    axil_rst_n = 1'b1;
+    $display("axil_rst_n rises at core cycle %0d, %0d beats into tile %0d", core_cycle,
+             pixel_accepted[0], entry_tile[0]);
+    if (pixel_accepted[0] >= pixel_beats[0]) begin
+      fail("guard_reset: tile f0 had ended before the AXI4-Lite reset was released");
+    end
+    repeat (4) @(posedge axil_clk);
+    expect_reg(REG_CONTROL, 32'h3, "GUARD after an AXI4-Lite reset");
+    expect_reset_settings("after an AXI4-Lite reset");
+
+    // the next tile samples the reset values, the one after is guarded again
+    pixel_gate[1] = 1'b1;
+    wait_entry_sent(1, 64);
+    write_entry_settings(2);
+    expect_entry_settings(2, "guard_reset entry 2 settings");
+    pixel_gate[2] = 1'b1;
+    wait_results("guard_reset");
+    check_counters(0, tile_count, 1'b1);
+  endtask
--- a/tb/stonewall_epe_tb.sv
+++ b/tb/stonewall_epe_tb.sv
@@ -185,13 +185,24 @@
     else if (test_name == "cases_a") test_cases(0);
     else if (test_name == "cases_b") test_cases(1);
     else if (test_name == "backpressure") test_backpressure();
-    else if (test_name == "registers") test_registers();
+    else if (test_name == "registers") begin
+      // revision B's guard runs follow, after a power-on reset
+      test_registers();
+      power_on_reset();
+      test_guard();
+    end
     else if (test_name == "core_reset") test_core_reset();
     else if (test_name == "mask_reset") test_mask_reset();
-    else if (test_name == "axil_reset") test_axil_reset();
+    else if (test_name == "axil_reset") begin
+      test_axil_reset();
+      power_on_reset();
+      test_guard_reset();
+    end
     else if (test_name == "phases") test_phases();
     else if (test_name == "stress") test_stress();
     else if (test_name == "idle_first_beat") test_idle_first_beat();
+    else if (test_name == "guard") test_guard();
+    else if (test_name == "guard_reset") test_guard_reset();
     else fail($sformatf("unknown test %s", test_name));
     repeat (20) @(posedge core_clk);
     finish_run();
