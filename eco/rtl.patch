diff --git a/design.json b/design.json
index 88b9b90..e554b4a 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,8 @@
     "rtl/lzp_price.sv",
     "rtl/lzp_trace.sv",
     "rtl/lzp_apb.sv",
+    "rtl/lzp_id_bit.sv",
+    "rtl/lzp_id.sv",
     "rtl/lzp_tap.sv",
     "rtl/lzp_mbist.sv",
     "rtl/bhujia_lzp.sv"
@@ -37,6 +39,8 @@
     "files": [
       "tb/lzp_fault_pkg.sv",
       "tb/macros/ICGx1_ASAP7_75t_R.sv",
+      "tb/macros/TIEHIx1_ASAP7_75t_R.sv",
+      "tb/macros/TIELOx1_ASAP7_75t_R.sv",
       "tb/macros/fakeram_256x128.sv",
       "tb/macros/fakeram_256x64.sv",
       "tb/macros/fakeram7_256x32.sv",
diff --git a/rtl/bhujia_lzp.sv b/rtl/bhujia_lzp.sv
index a6bb8c3..ec16d7c 100644
--- a/rtl/bhujia_lzp.sv
+++ b/rtl/bhujia_lzp.sv
@@ -44,12 +44,20 @@ module bhujia_lzp #(
 );
 
   logic         clk_reset_sync;
+  logic         apb_reset_both_n;
+  logic         apb_reset_clk_sync;
+  logic [1:0]   apb_reset_clk_edge;
+  logic         apb_crossing_rst_n;
+  logic         core_crossing_rst_n;
+  logic [10:0]  id_manufacturer;
+  logic [3:0]   id_version;
   logic         clk_released;
   logic         core_rst_n;
   logic         pclk_reset_sync;
   logic         pclk_released;
   logic         apb_rst_n;
   logic         tap_rst_n;
+  logic         bist_tap_rst_n;
 
   logic         s_byte_tready_q;
   logic         s_cand_ready_q;
@@ -112,6 +120,7 @@ module bhujia_lzp #(
 
   logic         err_clipped;
   logic         idle;
+  logic         trace_busy;
   logic         seq_sent;
   logic         frame_sent;
   logic [5:0]   cfg_block_segments;
@@ -143,6 +152,28 @@ module bhujia_lzp #(
     .q     (pclk_reset_sync)
   );
 
+  // Bring the APB reset to clk for the handshakes, whose clk ends must restart with the APB end.
+  // It is held until the APB side has been reset on pclk, so that the clk ends never take a request from
+  // before the reset.
+  assign apb_reset_both_n = presetn && pclk_reset_sync;
+
+  lzp_sync u_apb_reset_clk_sync (
+    .clk   (clk),
+    .rst_n (apb_reset_both_n),
+    .d     (1'b1),
+    .q     (apb_reset_clk_sync)
+  );
+
+  // Assert it on the clk ends only at a clk edge, two edges after it arrives, because the configuration
+  // take and the snapshot copy behind them are not reset by it. These flops have no asynchronous reset
+  // for that reason.
+  always_ff @(posedge clk) begin
+    apb_reset_clk_edge <= {apb_reset_clk_edge[0], apb_reset_clk_sync};
+  end
+
+  assign apb_crossing_rst_n = apb_reset_clk_edge[1];
+  assign core_crossing_rst_n = clk_reset_sync && apb_crossing_rst_n;
+
   // Keep the outputs enabled in test mode. The logic takes its reset from the
   // synchronizer in every mode, so that no raw reset reaches a scan flop.
   assign clk_released = clk_reset_sync || test_mode;
@@ -153,6 +184,14 @@ module bhujia_lzp #(
   // Reset the TAP straight from trst_n, as IEEE 1149.1 asks, so that TMS is obeyed from the first tck edge after release.
   assign tap_rst_n = trst_n;
 
+  // Bring the core reset to tck for the TAP's BIST control, which is reset with the engine and not by trst_n
+  lzp_sync u_tck_reset_sync (
+    .clk   (tck),
+    .rst_n (clk_reset_sync),
+    .d     (1'b1),
+    .q     (bist_tap_rst_n)
+  );
+
   // gate the handshake outputs until reset is released
   assign s_byte_tready = s_byte_tready_q && clk_released;
   assign s_cand_ready = s_cand_ready_q && clk_released;
@@ -259,6 +298,7 @@ module bhujia_lzp #(
     .seg_start_ok       (seg_start_ok),
     .err_clipped        (err_clipped),
     .idle               (idle),
+    .trace_busy         (trace_busy),
     .cfg_block_segments (cfg_block_segments),
     .bist_sel           (bist_sel[6]),
     .bist_ce            (bist_ce),
@@ -329,6 +369,7 @@ module bhujia_lzp #(
     .walk_block_frame (walk_block_frame),
     .seq_sent         (seq_sent),
     .frame_sent       (frame_sent),
+    .busy             (trace_busy),
     .bist_sel         (bist_sel[11:10]),
     .bist_ce          (bist_ce),
     .bist_we          (bist_we),
@@ -343,7 +384,11 @@ module bhujia_lzp #(
     .presetn            (apb_rst_n),
     .test_intest        (test_intest),
     .crossing_rst_n     (pclk_reset_sync),
-    .core_crossing_rst_n (clk_reset_sync),
+    .core_crossing_rst_n (core_crossing_rst_n),
+    .apb_crossing_rst_n (apb_crossing_rst_n),
+    .apb_reset_clk_n    (apb_reset_clk_sync),
+    .core_reset_n       (clk_reset_sync),
+    .id_version         (id_version),
     .apb_paddr          (apb_paddr),
     .apb_psel           (apb_psel),
     .apb_penable        (apb_penable),
@@ -365,12 +410,24 @@ module bhujia_lzp #(
     .cfg_block_segments (cfg_block_segments)
   );
 
+  // Identification fields, each bit a pair of tie cells that a metal change can swap
+  lzp_id #(
+    .MANUFACTURER (11'h000),
+    .VERSION      (4'd1)
+  ) u_id (
+    .manufacturer (id_manufacturer),
+    .version      (id_version)
+  );
+
   lzp_tap u_tap (
     .tck               (tck),
     .trst_n            (tap_rst_n),
+    .bist_rst_n        (bist_tap_rst_n),
     .tap_tms           (tap_tms),
     .tap_tdi           (tap_tdi),
     .tap_tdo           (tap_tdo),
+    .id_manufacturer   (id_manufacturer),
+    .id_version        (id_version),
     .bist_start_toggle (bist_start_toggle),
     .bist_mask         (bist_mask),
     .bist_done         (bist_done),
@@ -381,7 +438,6 @@ module bhujia_lzp #(
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
-    .tap_rst_n    (tap_rst_n),
     .start_toggle (bist_start_toggle),
     .mask         (bist_mask),
     .idle         (idle),
diff --git a/rtl/lzp_apb.sv b/rtl/lzp_apb.sv
index 7aed229..f61dd50 100644
--- a/rtl/lzp_apb.sv
+++ b/rtl/lzp_apb.sv
@@ -6,6 +6,10 @@ module lzp_apb (
   input  logic        test_intest,
   input  logic        crossing_rst_n,
   input  logic        core_crossing_rst_n,
+  input  logic        apb_crossing_rst_n,
+  input  logic        apb_reset_clk_n,
+  input  logic        core_reset_n,
+  input  logic [3:0]  id_version,
   input  logic [11:0] apb_paddr,
   input  logic        apb_psel,
   input  logic        apb_penable,
@@ -27,7 +31,7 @@ module lzp_apb (
   output logic [5:0]  cfg_block_segments
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C5A_0100;
+  localparam logic [23:0] ID_BLOCK = 24'h4C5A01;
   localparam logic [5:0] DEFAULT_SEGMENTS = 6'd32;
   localparam logic [9:0] ID_WORD = 10'h000;
   localparam logic [9:0] CTRL_WORD = 10'h001;
@@ -64,6 +68,7 @@ module lzp_apb (
   logic        answered_q;
   logic        cfg_ack;
   logic        cfg_pending;
+  logic        cfg_busy;
   logic        cfg_wanted;
   logic        cfg_wanted_sync;
   logic        idle_sync;
@@ -71,6 +76,9 @@ module lzp_apb (
   logic        snap_ack;
   logic        snap_pending;
   logic        snap_valid;
+  logic        crossing_cleared;
+  logic [1:0]  crossing_ready_q;
+  logic        crossing_ready;
   logic        cfg_level;
   logic        cfg_seen;
   logic        cfg_take;
@@ -140,9 +148,9 @@ module lzp_apb (
       read_error = 1'b1;
     end else begin
       case (word)
-        ID_WORD:        read_data = ID_VALUE;
+        ID_WORD:        read_data = {ID_BLOCK, 4'd0, id_version};
         CTRL_WORD:      read_data = {26'd0, ctrl_q};
-        STATUS_WORD:    read_data = {29'd0, snap_pending, idle_sync, cfg_pending};
+        STATUS_WORD:    read_data = {29'd0, snap_pending, idle_sync, cfg_busy};
         SNAPSHOT_WORD:  read_data = 32'd0;
         BYTES_WORD:     read_data = snap_valid ? bytes_snapshot : 32'd0;
         SEQUENCES_WORD: read_data = snap_valid ? sequences_snapshot : 32'd0;
@@ -194,22 +202,26 @@ module lzp_apb (
     .q     (idle_sync)
   );
 
-  // send CTRL to the core
-  lzp_sync u_cfg_wanted_sync (
+  // Send CTRL to the core. The request after a core reset is set by the core's reset synchronizer, so that
+  // STATUS bit 0 is high from the assertion, also while clk is stopped, until the core has applied CTRL again.
+  lzp_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_cfg_wanted_sync (
     .clk   (pclk),
-    .rst_n (crossing_rst_n),
+    .rst_n (core_reset_n),
     .d     (cfg_wanted),
     .q     (cfg_wanted_sync)
   );
 
+  // transfer_q has no reset and changes only with a request, so that presetn never
+  // changes it under a take on clk.
   always_ff @(posedge pclk) begin
     if (!presetn) begin
       ctrl_q <= DEFAULT_SEGMENTS;
-      transfer_q <= DEFAULT_SEGMENTS;
       resend <= 1'b1;
       cfg_req <= 1'b0;
     end else begin
-      if ((resend || cfg_wanted_sync) && !cfg_pending) begin
+      if ((resend || cfg_wanted_sync) && !cfg_pending && crossing_ready) begin
         transfer_q <= ctrl_q;
         cfg_req <= !cfg_req;
         resend <= 1'b0;
@@ -221,15 +233,37 @@ module lzp_apb (
     end
   end
 
+  // Note on clk once the clk ends have been cleared since presetn, and copy that to
+  // pclk through flops without asynchronous reset, so that presetn changes the request
+  // logic only at pclk edges. The acknowledges are held clear and no CTRL is sent until
+  // then, because with clk stopped the clk ends keep their state until clk runs.
+  lzp_sync #(
+    .STAGES (1)
+  ) u_crossing_cleared (
+    .clk   (clk),
+    .rst_n (apb_reset_clk_n),
+    .d     (crossing_cleared || !apb_crossing_rst_n),
+    .q     (crossing_cleared)
+  );
+
+  always_ff @(posedge pclk) begin
+    crossing_ready_q <= {crossing_ready_q[0], crossing_cleared};
+  end
+
+  assign crossing_ready = crossing_ready_q[1];
+
   lzp_sync u_cfg_ack_sync (
     .clk   (pclk),
-    .rst_n (crossing_rst_n),
+    .rst_n (crossing_ready),
     .d     (cfg_seen),
     .q     (cfg_ack)
   );
 
   assign cfg_pending = cfg_req ^ cfg_ack;
 
+  // report a transfer that is waiting, in flight or wanted by the core
+  assign cfg_busy = cfg_pending || resend || cfg_wanted_sync;
+
   // request a snapshot
   always_ff @(posedge pclk) begin
     if (!presetn) begin
@@ -243,17 +277,32 @@ module lzp_apb (
 
   lzp_sync u_snap_ack_sync (
     .clk   (pclk),
-    .rst_n (crossing_rst_n),
+    .rst_n (crossing_ready),
     .d     (snap_seen),
     .q     (snap_ack)
   );
 
   assign snap_pending = snap_req ^ snap_ack;
 
-  // Reset the request synchronizers and their echoes on clk with the core's own
-  // reset. A reset of either side alone then shows at most one extra transfer,
-  // which carries the current CTRL or a fresh snapshot.
-  lzp_sync u_cfg_sync (
+  // Check that nothing is pending before the first SNAPSHOT write after presetn, and that
+  // no CTRL request leaves before the clk ends have been cleared
+  always_ff @(posedge pclk) begin
+    if (presetn && !snap_valid) begin
+      assert (!snap_pending) else $error("snapshot pending without a SNAPSHOT write");
+    end
+    if (presetn && !crossing_ready) begin
+      assert (!cfg_req) else $error("CTRL request sent before the clk end was cleared");
+    end
+  end
+
+  // Reset the clk end of the CTRL toggle with either reset, so that both ends
+  // restart from zero together. A core reset alone leaves the request toggle as
+  // it is, and the core asks for CTRL again. The request takes three stages, one
+  // more than the presetn clear takes to assert, so that a request that presetn
+  // disturbs on pclk is always cleared before it can be taken.
+  lzp_sync #(
+    .STAGES (3)
+  ) u_cfg_sync (
     .clk   (clk),
     .rst_n (core_crossing_rst_n),
     .d     (cfg_req),
@@ -269,9 +318,11 @@ module lzp_apb (
     .q     (cfg_seen)
   );
 
+  // Reset the clk end of the snapshot toggle with presetn alone, as its pclk end,
+  // so that a core reset neither makes a snapshot pending nor drops one.
   lzp_sync u_snap_sync (
     .clk   (clk),
-    .rst_n (core_crossing_rst_n),
+    .rst_n (apb_crossing_rst_n),
     .d     (snap_req),
     .q     (snap_level)
   );
@@ -280,7 +331,7 @@ module lzp_apb (
     .STAGES (1)
   ) u_snap_seen (
     .clk   (clk),
-    .rst_n (core_crossing_rst_n),
+    .rst_n (apb_crossing_rst_n),
     .d     (snap_level),
     .q     (snap_seen)
   );
diff --git a/rtl/lzp_id.sv b/rtl/lzp_id.sv
new file mode 100644
index 0000000..eca912e
--- /dev/null
+++ b/rtl/lzp_id.sv
@@ -0,0 +1,27 @@
+// Identification fields
+
+module lzp_id #(
+  parameter logic [10:0] MANUFACTURER = 11'h000,
+  parameter logic [3:0]  VERSION = 4'd0
+) (
+  output logic [10:0] manufacturer,
+  output logic [3:0]  version
+);
+
+  for (genvar index = 0; index < 11; index++) begin : g_manufacturer
+    lzp_id_bit #(
+      .VALUE (MANUFACTURER[index])
+    ) u_bit (
+      .value (manufacturer[index])
+    );
+  end
+
+  for (genvar index = 0; index < 4; index++) begin : g_version
+    lzp_id_bit #(
+      .VALUE (VERSION[index])
+    ) u_bit (
+      .value (version[index])
+    );
+  end
+
+endmodule
diff --git a/rtl/lzp_id_bit.sv b/rtl/lzp_id_bit.sv
new file mode 100644
index 0000000..2daf1c9
--- /dev/null
+++ b/rtl/lzp_id_bit.sv
@@ -0,0 +1,23 @@
+// Identification bit
+
+module lzp_id_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Keep both levels beside each other, so that a metal change can move the bit to the other one.
+  TIEHIx1_ASAP7_75t_R u_high (
+    .H (high)
+  );
+
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff --git a/rtl/lzp_input.sv b/rtl/lzp_input.sv
index 73f0cdb..274aa41 100644
--- a/rtl/lzp_input.sv
+++ b/rtl/lzp_input.sv
@@ -651,7 +651,8 @@ module lzp_input (
   assign skid_pop = skid_count != 2'd0 && src_done;
   assign skid_push = cand_take && !(skid_count == 2'd0 && src_done);
   assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
-  assign cand_backlog = store_idx + 16'(skid_count) + 16'(cand_take) - cidx_q;
+  // Count the backlog from the discard point, so that beats of skipped positions leave room as they are dropped
+  assign cand_backlog = store_idx + 16'(skid_count) + 16'(cand_take) - discard_idx;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -736,7 +737,7 @@ module lzp_input (
       fill_nxt = read_ahead == 16'd2;
     end else begin
       fill_cur = read_ahead == 16'd0;
-      fill_nxt = read_ahead == 16'd1;
+      fill_nxt = read_ahead == 16'd1 && !step_wrap;
     end
   end
 
@@ -752,12 +753,16 @@ module lzp_input (
         read_wait_idx <= read_idx;
       end
 
+      // Drop the next beat at a frame wrap. A next beat held there was read before the frame end was known and
+      // cleaned as a position of the old frame, so position 1 reads it again.
       if (jump_go) begin
         cur_valid <= 1'b0;
         nxt_valid <= 1'b0;
       end else if (step_move && !jumping_q) begin
         cur_valid <= nxt_valid;
         nxt_valid <= 1'b0;
+      end else if (step_wrap) begin
+        nxt_valid <= 1'b0;
       end
 
       if (read_wait && fill_cur) begin
@@ -900,6 +905,11 @@ module lzp_input (
       assert (keep_span <= 14'(RING_BYTES) && write_span <= 14'(RING_BYTES) && count_span <= 14'(RING_BYTES))
         else $error("byte ring overrun");
       assert (cand_backlog[15] || cand_backlog <= 16'd256) else $error("candidate buffer overrun");
+      for (int i = 0; i < 4; i++) begin
+        assert (!cand_valid || cand_data[32*i+20 +: 12] == 12'd0
+                || (cand_data[32*i +: 20] != 20'd0 && cand_data[32*i +: 20] <= fpos_q && cand_data[32*i+20 +: 12] >= 12'd3))
+          else $error("candidate slot malformed at the head's position");
+      end
       assert (!(skid_push && skid_count == 2'd2)) else $error("candidate skid overrun");
       assert (end_head_valid == (end_wr != end_head_rd)
               && (!end_head_valid || end_head_addr == end_mem[end_head_rd[1:0]]))
diff --git a/rtl/lzp_mbist.sv b/rtl/lzp_mbist.sv
index 408df55..9f0d1f4 100644
--- a/rtl/lzp_mbist.sv
+++ b/rtl/lzp_mbist.sv
@@ -4,7 +4,6 @@ module lzp_mbist (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
-  input  logic        tap_rst_n,
   input  logic        start_toggle,
   input  logic [11:0] mask,
   input  logic        idle,
@@ -45,11 +44,12 @@ module lzp_mbist (
   logic [2:0]  element_next;
   logic        descending_next;
 
-  // Reset the start synchronizer and its echo with the TAP to keep a TAP reset
-  // from looking like a start.
+  // Reset the start synchronizer and its echo with the core, which also clears the
+  // start toggle on tck, so that no reset looks like a start. trst_n reaches neither
+  // end, and a start that has left the TAP runs.
   lzp_sync u_start_sync (
     .clk   (clk),
-    .rst_n (tap_rst_n),
+    .rst_n (rst_n),
     .d     (start_toggle),
     .q     (start_level)
   );
@@ -58,7 +58,7 @@ module lzp_mbist (
     .STAGES (1)
   ) u_start_seen (
     .clk   (clk),
-    .rst_n (tap_rst_n),
+    .rst_n (rst_n),
     .d     (start_level),
     .q     (start_seen)
   );
diff --git a/rtl/lzp_parse.sv b/rtl/lzp_parse.sv
index 5708322..df2f0e1 100644
--- a/rtl/lzp_parse.sv
+++ b/rtl/lzp_parse.sv
@@ -50,6 +50,7 @@ module lzp_parse #(
 
   output logic           err_clipped,
   output logic           idle,
+  input  logic           trace_busy,
   input  logic [5:0]     cfg_block_segments,
 
   input  logic           bist_sel,
@@ -451,6 +452,7 @@ module lzp_parse #(
   logic             fin;
   logic             bp_free;
   logic             seg_ok;
+  logic             seg_start_q;
   logic             bp_seg_end;
   logic             bp_block_end;
   logic             bp_frame_end;
@@ -490,8 +492,19 @@ module lzp_parse #(
     end
   end
 
+  // Register the start test, counting a segment end still in the output register as a waiting segment.
+  // The trace takes that end in the cycle in which the next segment may first settle. The registered test is
+  // safe because a settle is never followed by another in the next cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seg_start_q <= 1'b0;
+    end else begin
+      seg_start_q <= seg_start_ok && !(bp_valid && bp_seg_end);
+    end
+  end
+
   assign bp_free = !bp_valid || bp_ready;
-  assign seg_ok = frame_head || seg_pos == 12'd0 || seg_written || seg_start_ok;
+  assign seg_ok = frame_head || seg_pos == 12'd0 || seg_written || seg_start_q;
   assign fin = mode == MODE_RUN && !fin_done && prep_ok && (frame_head || head_long || read_ok)
     && bp_free && seg_ok;
 
@@ -1265,7 +1278,15 @@ module lzp_parse #(
       end
       idle <= mode == MODE_RUN && frame_head && !fin_done && !look_valid && look_avail == 13'd0
         && !bp_valid && !c1_valid && !c2_valid && !c3_valid && ci_arc == 4'd0 && !result_valid
-        && !floor_valid && pend == 4'd0 && clipped_count == 8'd0 && !landed;
+        && !floor_valid && pend == 4'd0 && clipped_count == 8'd0 && !landed && !trace_busy;
+    end
+  end
+
+  // Check that no sequence of a frame waits while the parser reports idle
+  always_ff @(posedge clk) begin
+    if (rst_n && !test_mode && idle) begin
+      assert (!trace_busy)
+        else $error("parser reported idle while sequences of a frame were still to be sent");
     end
   end
 
diff --git a/rtl/lzp_tap.sv b/rtl/lzp_tap.sv
index 27467cb..d760256 100644
--- a/rtl/lzp_tap.sv
+++ b/rtl/lzp_tap.sv
@@ -3,9 +3,12 @@
 module lzp_tap (
   input  logic        tck,
   input  logic        trst_n,
+  input  logic        bist_rst_n,
   input  logic        tap_tms,
   input  logic        tap_tdi,
   output logic        tap_tdo,
+  input  logic [10:0] id_manufacturer,
+  input  logic [3:0]  id_version,
   output logic        bist_start_toggle,
   output logic [11:0] bist_mask,
   input  logic        bist_done,
@@ -34,13 +37,14 @@ module lzp_tap (
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] BIST_CTRL = 4'b1000;
   localparam logic [3:0] BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h04C5_A001;
+  localparam logic [15:0] PART_NUMBER = 16'h4C5A;
 
   tap_state_t  state;
   tap_state_t  state_next;
   logic [3:0]  instruction;
   logic [3:0]  ir_shift;
   logic [31:0] dr_shift;
+  logic        bist_load;
   logic        done_sync;
   logic        waiting_clear;
   logic        status_valid;
@@ -77,19 +81,25 @@ module lzp_tap (
     end
   end
 
-  // capture, shift and update the instruction
+  // capture and shift the instruction
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ir_shift <= 4'b0001;
+    end else if (state == CAPTURE_IR) begin
+      ir_shift <= 4'b0001;
+    end else if (state == SHIFT_IR) begin
+      ir_shift <= {tap_tdi, ir_shift[3:1]};
+    end
+  end
+
+  // update the instruction on the falling edge of tck
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
       instruction <= IDCODE;
-    end else begin
-      case (state)
-        TEST_LOGIC_RESET: instruction <= IDCODE;
-        CAPTURE_IR:       ir_shift <= 4'b0001;
-        SHIFT_IR:         ir_shift <= {tap_tdi, ir_shift[3:1]};
-        UPDATE_IR:        instruction <= ir_shift;
-        default:          ;
-      endcase
+    end else if (state == TEST_LOGIC_RESET) begin
+      instruction <= IDCODE;
+    end else if (state == UPDATE_IR) begin
+      instruction <= ir_shift;
     end
   end
 
@@ -97,7 +107,7 @@ module lzp_tap (
   // dropped since the last start, because they are written on clk.
   lzp_sync u_done_sync (
     .clk   (tck),
-    .rst_n (trst_n),
+    .rst_n (bist_rst_n),
     .d     (bist_done),
     .q     (done_sync)
   );
@@ -105,13 +115,12 @@ module lzp_tap (
   assign status_valid = done_sync && !waiting_clear;
   assign status = status_valid ? {bist_fail, |bist_fail, 1'b1} : 14'd0;
 
-  // capture and shift the data registers
-  always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
-      dr_shift <= 32'd0;
-    end else if (state == CAPTURE_DR) begin
+  // Capture and shift the data registers. trst_n leaves the shift register alone,
+  // so that a BIST_CTRL update under way reads a steady word.
+  always_ff @(posedge tck) begin
+    if (state == CAPTURE_DR) begin
       case (instruction)
-        IDCODE:      dr_shift <= IDCODE_VALUE;
+        IDCODE:      dr_shift <= {id_version, PART_NUMBER, id_manufacturer, 1'b1};
         BIST_CTRL:   dr_shift <= {19'd0, bist_mask, 1'b0};
         BIST_STATUS: dr_shift <= {18'd0, status};
         default:     dr_shift <= 32'd0;
@@ -126,13 +135,24 @@ module lzp_tap (
     end
   end
 
-  // update BIST control
-  always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
+  // Decide a BIST_CTRL update at the rising edge that enters Update-DR, so that a
+  // trst_n after that edge neither drops nor splits the update.
+  always_ff @(posedge tck or negedge bist_rst_n) begin
+    if (!bist_rst_n) begin
+      bist_load <= 1'b0;
+    end else begin
+      bist_load <= state_next == UPDATE_DR && instruction == BIST_CTRL;
+    end
+  end
+
+  // Update BIST control on the falling edge of tck in Update-DR. Only the core reset
+  // clears it, so that a start runs, and reads as running, through a later trst_n.
+  always_ff @(negedge tck or negedge bist_rst_n) begin
+    if (!bist_rst_n) begin
       bist_mask <= 12'd0;
       bist_start_toggle <= 1'b0;
       waiting_clear <= 1'b0;
-    end else if (state == UPDATE_DR && instruction == BIST_CTRL) begin
+    end else if (bist_load) begin
       bist_mask <= dr_shift[12:1];
       if (dr_shift[0]) begin
         bist_start_toggle <= !bist_start_toggle;
diff --git a/rtl/lzp_trace.sv b/rtl/lzp_trace.sv
index d59e37b..e038050 100644
--- a/rtl/lzp_trace.sv
+++ b/rtl/lzp_trace.sv
@@ -24,6 +24,7 @@ module lzp_trace (
   output logic        walk_block_frame,
   output logic        seq_sent,
   output logic        frame_sent,
+  output logic        busy,
 
   output logic [63:0] m_seq_tdata,
   output logic [7:0]  m_seq_tkeep,
@@ -216,8 +217,10 @@ module lzp_trace (
   assign seg_start_ok = !wait_valid;
 
   // Take back-pointers, hold one until the walk has left its address
+  // A pointer of the segment after a waiting one is held until that segment's walk has started.
   assign hold_addr = bp_address(hold_pos[11:0], hold_parity);
-  assign hold_clear = !walk_active || (walk_parity != hold_parity && 14'(hold_pos) <= write_limit);
+  assign hold_clear = walk_active ? (walk_parity != hold_parity && 14'(hold_pos) <= write_limit)
+                                  : !(wait_valid && wait_parity != hold_parity);
   // Hold the write back in every walk read cycle, whichever macro the read goes to.
   // The read address takes a subtraction, too late for the ready to the parse.
   assign hold_go = hold_valid && hold_clear && !read_go;
@@ -258,6 +261,11 @@ module lzp_trace (
       assert (!(wait_valid && wait_parity != hold_parity && wait_region_hit))
         else $error("back-pointer write hit a segment that waits for its walk");
     end
+    // The next segment settles its first position only once the waiting segment's walk has started.
+    if (rst_n && bp_take) begin
+      assert (!wait_valid)
+        else $error("back-pointer taken while a segment waits for its walk");
+    end
     if (rst_n && walk_active && walk_state == DATA_T && walk_len != 13'd0) begin
       assert (read_data[38] ? read_data[25:21] == 5'd0 : read_data[37:13] == 25'd0)
         else $error("back-pointer word has unused bits set");
@@ -578,6 +586,10 @@ module lzp_trace (
   assign seq_sent = sent_valid && ready_seen;
   assign frame_sent = seq_sent && sent_last && sent_frame;
 
+  // Hold the parser busy until the last sequence of every finished segment has been sent
+  assign busy = seg_done || wait_valid || walk_active || hold_valid || queue_count != 2'd0 || out_count != 2'd0
+    || m_seq_tvalid_q;
+
   // Memories
   lzp_sram_2048x39 u_bp0 (
     .clk        (clk),
diff --git a/tb/macros/TIEHIx1_ASAP7_75t_R.sv b/tb/macros/TIEHIx1_ASAP7_75t_R.sv
new file mode 100644
index 0000000..5721bf1
--- /dev/null
+++ b/tb/macros/TIEHIx1_ASAP7_75t_R.sv
@@ -0,0 +1,9 @@
+// Tie-high cell
+
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff --git a/tb/macros/TIELOx1_ASAP7_75t_R.sv b/tb/macros/TIELOx1_ASAP7_75t_R.sv
new file mode 100644
index 0000000..b7960fd
--- /dev/null
+++ b/tb/macros/TIELOx1_ASAP7_75t_R.sv
@@ -0,0 +1,9 @@
+// Tie-low cell
+
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
