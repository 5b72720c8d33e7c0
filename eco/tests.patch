diff --git a/design.json b/design.json
index e554b4a..686b187 100644
--- a/design.json
+++ b/design.json
@@ -61,8 +61,8 @@
       "+test=history",
       "+test=repeats",
       "+test=malformed",
-      "+test=reset_core",
-      "+test=reset_apb",
+      "+test=reset_core,handshake_core_reset,handshake_clk_stopped,handshake_status_phases",
+      "+test=reset_apb,handshake_apb_reset,handshake_short_apb_reset",
       "+test=reset_tap",
       "+test=apb",
       "+test=tap_bist"
diff --git a/tb/bhujia_lzp_tb.sv b/tb/bhujia_lzp_tb.sv
index 489942d..f0d6800 100644
--- a/tb/bhujia_lzp_tb.sv
+++ b/tb/bhujia_lzp_tb.sv
@@ -1118,6 +1118,254 @@ module bhujia_lzp_tb;
       fail($sformatf("STATUS reads %08h at the end, expected idle only", data));
   endtask
 
+  // Read STATUS until bit 0 is low, and start frames first to last as soon as that read returns
+  task automatic send_when_applied(int first, int last);
+    logic [31:0] status;
+    bit error;
+    for (int i = 0; i < 400; i++) begin
+      @(negedge pclk);
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = 1'b0;
+      apb_paddr = REG_STATUS;
+      apb_pstrb = 4'h0;
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      @(negedge pclk);
+      status = apb_prdata;
+      error = apb_pslverr;
+      if (apb_pready !== 1'b1 || error !== 1'b0 || $isunknown(status))
+        fail($sformatf("STATUS read %0d after the reset: pready %b, prdata %08h, pslverr %b", i, apb_pready, status, error));
+
+      // Start the frames before the access phase ends
+      if (!status[0]) begin
+        @(negedge clk);
+        start_traffic(first, last);
+        seq_judge = 1'b1;
+      end
+      @(posedge pclk);
+      #1;
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+      if (failed || !status[0]) begin
+        note($sformatf("STATUS read %0d after the reset gives %08h, frame %0d sent at once", i, status, first));
+        return;
+      end
+    end
+    fail("STATUS transfer pending still set after 400 reads");
+  endtask
+
+  // Reset APB alone while the parser is busy, with the core holding another BLOCK_SEGMENTS. The
+  // core must then apply the reset value of CTRL before STATUS bit 0 falls.
+  task automatic run_handshake_apb_reset();
+    logic [31:0] status;
+    bit error;
+
+    // Run with an odd and an even number of transfers before the reset
+    for (int round = 0; round < 2 && !failed; round++) begin
+      repeat (round + 1)
+        configure(1);
+
+      // Parse a one-segment frame, whose output does not depend on BLOCK_SEGMENTS
+      load_case("small");
+      @(negedge clk);
+      start_traffic(1, 2);
+      seq_judge = 1'b1;
+      fork
+        wait_output(2);
+        begin
+          while (byte_accepted < 64)
+            @(posedge clk);
+          @(posedge pclk);
+          #1.2;
+          presetn = 1'b0;
+          repeat (2) @(posedge pclk);
+          #2.1;
+          presetn = 1'b1;
+          repeat (2) @(posedge pclk);
+          note($sformatf("round %0d: APB reset released after %0d bytes", round, byte_accepted));
+          apb_expect_read(REG_CTRL, 32'd32, "CTRL after the APB reset");
+          apb_read(REG_STATUS, status, error);
+          if (error || status[1] !== 1'b0)
+            fail($sformatf("STATUS reads %08h after the APB reset, expected the parser busy", status));
+        end
+      join
+      @(negedge clk);
+      stop_traffic();
+
+      // Parse a frame of five segments with CTRL's value
+      load_case("history");
+      if (case_block_segments != 32)
+        fail($sformatf("case history has BLOCK_SEGMENTS %0d, expected the reset value 32", case_block_segments));
+      send_when_applied(0, 1);
+      apb_expect_read(REG_CTRL, 32'd32, "CTRL");
+      wait_output(1);
+      @(negedge clk);
+      stop_traffic();
+      note($sformatf("round %0d: frame parsed with BLOCK_SEGMENTS 32 after the APB reset", round));
+    end
+  endtask
+
+  // Reset the core alone, read STATUS from the first pclk cycle on, and send a frame as soon as
+  // bit 0 is low. The core must have applied CTRL by then.
+  task automatic run_handshake_core_reset();
+    real pulse_end [2] = '{0.3, 5.3};
+    int frame = -1;
+
+    // Take the shortest frame of more than one segment
+    load_case("repeats");
+    for (int f = 0; f < case_frames; f++)
+      if (frame_len[f] > SEGMENT_BYTES && (frame < 0 || frame_len[f] < frame_len[frame]))
+        frame = f;
+    if (case_block_segments == 32 || frame < 0)
+      fail("case repeats must have BLOCK_SEGMENTS below 32 and a frame of several segments");
+
+    // Run with an odd and an even number of transfers, each with the pulse ending just before either pclk edge
+    for (int round = 0; round < 4 && !failed; round++) begin
+      repeat (1 + round % 2)
+        configure(case_block_segments);
+
+      // Pulse rst_n across one clk edge
+      @(negedge pclk);
+      #(10.0 - pulse_end[round / 2] - 1.5);
+      rst_n = 1'b0;
+      #1.5;
+      rst_n = 1'b1;
+      note($sformatf("round %0d: core reset pulsed, ending %0.1f ns before a falling edge of pclk", round,
+                     pulse_end[round / 2]));
+
+      send_when_applied(frame, frame + 1);
+      wait_output(frame + 1);
+      @(negedge clk);
+      stop_traffic();
+      apb_expect_read(REG_CTRL, case_block_segments, "CTRL after the frame");
+      note($sformatf("round %0d: frame %0d parsed with BLOCK_SEGMENTS %0d after the core reset", round, frame,
+                     case_block_segments));
+    end
+  endtask
+
+  // Pulse rst_n alone with clk stopped, after an odd and an even number of CTRL transfers, and read STATUS
+  // from 0 to 4 pclk cycles later, so that the first reads sample five consecutive pclk edges. Bit 0 must
+  // stay high until clk runs again, then a frame is sent as soon as it reads low. clk is stopped because
+  // with clk running the core applies CTRL a few clk cycles after a premature low read, before a frame
+  // can hold the parser busy, so the parse output alone would not show it.
+  task automatic run_handshake_status_phases();
+    logic [31:0] status;
+    bit error;
+    int frame = -1;
+
+    // Take the shortest frame of more than one segment
+    load_case("repeats");
+    for (int f = 0; f < case_frames; f++)
+      if (frame_len[f] > SEGMENT_BYTES && (frame < 0 || frame_len[f] < frame_len[frame]))
+        frame = f;
+    if (case_block_segments == 32 || frame < 0)
+      fail("case repeats must have BLOCK_SEGMENTS below 32 and a frame of several segments");
+
+    for (int round = 0; round < 10 && !failed; round++) begin
+      int delay = round / 2;
+      repeat (1 + round % 2)
+        configure(case_block_segments);
+
+      // Stop clk and pulse rst_n 1 ns after a falling edge of pclk
+      @(negedge clk);
+      clk_run = 1'b0;
+      @(negedge pclk);
+      #1.0;
+      rst_n = 1'b0;
+      #1.5;
+      rst_n = 1'b1;
+      repeat (delay)
+        @(negedge pclk);
+
+      // Check STATUS with clk stopped
+      for (int i = 0; i < 3; i++) begin
+        apb_read(REG_STATUS, status, error);
+        if (error || status[0] !== 1'b1)
+          fail($sformatf("round %0d: STATUS %08h (pslverr %0d) with clk stopped, read %0d from %0d pclk cycles after the core reset",
+                         round, status, error, i, delay));
+      end
+      note($sformatf("round %0d: STATUS bit 0 high with clk stopped, read from %0d pclk cycles after the core reset",
+                     round, delay));
+
+      // Run clk and send the frame once bit 0 is low
+      clk_run = 1'b1;
+      send_when_applied(frame, frame + 1);
+      wait_output(frame + 1);
+      @(negedge clk);
+      stop_traffic();
+      note($sformatf("round %0d: frame %0d parsed with BLOCK_SEGMENTS %0d", round, frame, case_block_segments));
+    end
+  endtask
+
+  // Reset the core alone with clk stopped, and start clk with a frame once STATUS bit 0 is low
+  task automatic run_handshake_clk_stopped();
+    logic [31:0] status;
+    bit error;
+    int frame = 3;
+    load_case("repeats");
+    for (int round = 0; round < 2 && !failed; round++) begin
+      repeat (1 + round % 2)
+        configure(case_block_segments);
+      @(negedge clk);
+      clk_run = 1'b0;
+      #2.4;
+      rst_n = 1'b0;
+      #3.0;
+      rst_n = 1'b1;
+      for (int i = 0; i < 40; i++) begin
+        apb_read(REG_STATUS, status, error);
+        if (!status[0]) begin
+          note($sformatf("round %0d: STATUS read %0d gives %08h with clk stopped", round, i, status));
+          break;
+        end
+      end
+      if (status[0]) begin
+        note($sformatf("round %0d: STATUS bit 0 stays high with clk stopped", round));
+        clk_run = 1'b1;
+        wait_status_clear(0, "transfer pending");
+        @(negedge clk);
+      end
+      start_traffic(frame, frame + 1);
+      seq_judge = 1'b1;
+      clk_run = 1'b1;
+      wait_output(frame + 1);
+      @(negedge clk);
+      stop_traffic();
+      note($sformatf("round %0d: frame parsed with BLOCK_SEGMENTS %0d", round, case_block_segments));
+    end
+  endtask
+
+  // Pulse presetn between two pclk edges with the parser idle, and start a frame a few cycles later
+  task automatic run_handshake_short_apb_reset();
+    int delay = 0;
+    void'($value$plusargs("delay=%d", delay));
+    for (int round = 0; round < 2 && !failed; round++) begin
+      repeat (round + 1)
+        configure(1);
+      load_case("small");
+      @(posedge pclk);
+      #0.5;
+      presetn = 1'b0;
+      #0.2;
+      presetn = 1'b1;
+      clk_cycles(delay);
+      @(negedge clk);
+      start_traffic(1, 2);
+      seq_judge = 1'b1;
+      wait_output(2);
+      @(negedge clk);
+      stop_traffic();
+      load_case("history");
+      send_when_applied(0, 1);
+      apb_expect_read(REG_CTRL, 32'd32, "CTRL");
+      wait_output(1);
+      @(negedge clk);
+      stop_traffic();
+      note($sformatf("round %0d: frame parsed with BLOCK_SEGMENTS 32 after the short APB reset", round));
+    end
+  endtask
+
   // Macros in the order of the BIST mask, with the read bit that a fault sticks
   string bist_macros [12] = '{"dut.u_input.u_hist0.u_macro", "dut.u_input.u_hist1.u_macro",
                               "dut.u_input.u_hist2.u_macro", "dut.u_input.u_hist3.u_macro",
@@ -1212,6 +1460,18 @@ module bhujia_lzp_tb;
 
   // Main
 
+  string tests [$];
+
+  function automatic void split_tests(string list, ref string names [$]);
+    int start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
   initial begin
     $timeformat(-9, 2, " ns", 0);
     if (!$value$plusargs("test=%s", test_name))
@@ -1231,24 +1491,51 @@ module bhujia_lzp_tb;
     reset_all();
     note("resets released");
 
-    case (test_name)
-      "workload":   run_case("workload", "cycles_per_byte");
-      "frames4k":   run_case("frames4k", "frames4k_cycles_per_byte");
-      "stalls":     run_stalls();
-      "edges":      begin byte_empty_tail = 1'b1; run_case("edges", ""); end
-      "history":    begin byte_random_width = 1'b1; run_case("history", ""); end
-      "repeats":    run_case("repeats", "");
-      "malformed":  run_malformed();
-      "reset_core": run_reset_core();
-      "reset_apb":  run_reset_apb();
-      "reset_tap":  run_reset_tap();
-      "apb":        run_apb();
-      "tap_bist":   run_tap_bist();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run a comma-separated list of tests, with every reset pulsed between two of them
+    split_tests(test_name, tests);
+    foreach (tests[index]) begin
+      if (index > 0) begin
+
+        // Restore the traffic settings
+        byte_throttle = 1'b0;
+        cand_throttle = 1'b0;
+        seq_throttle = 1'b0;
+        byte_random_width = 1'b0;
+        byte_empty_tail = 1'b0;
+        byte_pause_index = -1;
+        seq_judge = 1'b0;
+        case_name = "";
+        void'($value$plusargs("case=%s", case_name));
+
+        reset_all();
+        note($sformatf("resets released before test %s", tests[index]));
+      end
+
+      case (tests[index])
+        "workload":   run_case("workload", "cycles_per_byte");
+        "frames4k":   run_case("frames4k", "frames4k_cycles_per_byte");
+        "stalls":     run_stalls();
+        "edges":      begin byte_empty_tail = 1'b1; run_case("edges", ""); end
+        "history":    begin byte_random_width = 1'b1; run_case("history", ""); end
+        "repeats":    run_case("repeats", "");
+        "malformed":  run_malformed();
+        "reset_core": run_reset_core();
+        "reset_apb":  run_reset_apb();
+        "reset_tap":  run_reset_tap();
+        "apb":        run_apb();
+        "tap_bist":   run_tap_bist();
+        "handshake_apb_reset":  run_handshake_apb_reset();
+        "handshake_core_reset": run_handshake_core_reset();
+        "handshake_clk_stopped": run_handshake_clk_stopped();
+        "handshake_status_phases": run_handshake_status_phases();
+        "handshake_short_apb_reset": run_handshake_short_apb_reset();
+        default:      fail($sformatf("unknown test %s", tests[index]));
+      endcase
+
+      @(negedge clk);
+      note($sformatf("cycle %0d: test %s done", cycle, tests[index]));
+    end
 
-    @(negedge clk);
-    note($sformatf("cycle %0d: test %s done", cycle, test_name));
     $display("BENCH PASS");
     $finish;
   end
diff --git a/tb/lzp_drivers.svh b/tb/lzp_drivers.svh
index 38cd9ff..64fa1d8 100644
--- a/tb/lzp_drivers.svh
+++ b/tb/lzp_drivers.svh
@@ -11,14 +11,14 @@
   localparam logic [11:0] REG_BAD_SLOTS = 12'h01C;
   localparam logic [11:0] REG_CLIPPED = 12'h020;
   localparam logic [11:0] REG_CYCLES = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h4C5A_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C5A_0101;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h04C5_A001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h14C5_A001;
 
   // Clocks and resets
   logic clk = 1'b0;
diff --git a/tests/capture/run.py b/tests/capture/run.py
index 61aeb6d..09de465 100755
--- a/tests/capture/run.py
+++ b/tests/capture/run.py
@@ -406,8 +406,10 @@ def main():
         say(f"{direction} boundary flops: {', '.join(groups)}, {len(flops)} in all")
 
     # Find the non-scan state and the fault sites
+    # Spare flops leave their output open and are not watched
     watched = sorted((name, netlist.pin(name, "QN" if "QN" in netlist.cells[name][1] else "Q"))
-                     for name in netlist.cells if netlist.kind(name).startswith(("DFF", "DLL", "DHL")))
+                     for name in netlist.cells if netlist.kind(name).startswith(("DFF", "DLL", "DHL"))
+                     and ("QN" in netlist.cells[name][1] or "Q" in netlist.cells[name][1]))
     gates = sorted((name, netlist.pin(name, "GCLK")) for name in netlist.cells if netlist.kind(name).startswith("ICG"))
     say(f"recording {len(watched)} non-scan flops and latches and {len(gates)} clock gates at each capture")
     sites = find_sites(netlist, order)
diff --git a/tests/xcheck/run.py b/tests/xcheck/run.py
index 1759163..aeb442d 100755
--- a/tests/xcheck/run.py
+++ b/tests/xcheck/run.py
@@ -22,9 +22,11 @@ def finish(failures):
     raise SystemExit(1 if failures else 0)
 
 
-# Both runs hold each reset for its shortest assertion. In the second, clk starts after the second rising edge
-# of pclk, so that rst_n is low across exactly one rising edge of clk.
-RUNS = [("clocks from zero", []), ("late clk", ["+clk_start_ns=16"])]
+# The first two runs hold each reset for its shortest assertion. In the second, clk starts after the second
+# rising edge of pclk, so that rst_n is low across exactly one rising edge of clk. In the third, pclk starts
+# late and rst_n is released before the first rising edge of pclk, while presetn stays low across two of them.
+RUNS = [("clocks from zero", []), ("late clk", ["+clk_start_ns=16"]),
+        ("late pclk", ["+pclk_start_ns=40", "+rst_after_pclk=0", "+preset_edges=2"])]
 
 
 def simulate(arguments, command, label, plusargs):
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index 0d73c6c..181b8f4 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -20,6 +20,7 @@ module xcheck_tb;
   int trst_edges = 1;
   int rst_after_pclk = 2;
   real clk_start_ns = 0.0;
+  real pclk_start_ns = 0.0;
   real pulse_ns = 0.2;
 
   // Clocks
@@ -29,7 +30,12 @@ module xcheck_tb;
     forever #0.588 clk = !clk;
   end
 
-  always #5.0 pclk = !pclk;
+  initial begin
+    void'($value$plusargs("pclk_start_ns=%f", pclk_start_ns));
+    #(pclk_start_ns);
+    forever #5.0 pclk = !pclk;
+  end
+
   always #20.0 tck = !tck;
 
   int clk_edges = 0;
@@ -175,9 +181,10 @@ module xcheck_tb;
     void'($value$plusargs("trst_edges=%d", trst_edges));
     void'($value$plusargs("rst_after_pclk=%d", rst_after_pclk));
     void'($value$plusargs("clk_start_ns=%f", clk_start_ns));
+    void'($value$plusargs("pclk_start_ns=%f", pclk_start_ns));
     void'($value$plusargs("pulse_ns=%f", pulse_ns));
-    $display("note: resets low from an all-X start, released after rising edges: rst_n %0d of clk and %0d of pclk, presetn %0d of pclk, trst_n %0d of tck; clk from %0.1f ns",
-             rst_edges, rst_after_pclk, preset_edges, trst_edges, clk_start_ns);
+    $display("note: resets low from an all-X start, released after rising edges: rst_n %0d of clk and %0d of pclk, presetn %0d of pclk, trst_n %0d of tck; clk from %0.1f ns, pclk from %0.1f ns",
+             rst_edges, rst_after_pclk, preset_edges, trst_edges, clk_start_ns, pclk_start_ns);
 
     // Release the resets, each after its own clock edges
     fork
