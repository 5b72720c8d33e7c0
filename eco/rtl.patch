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
index a6bb8c3..287194d 100644
--- a/rtl/bhujia_lzp.sv
+++ b/rtl/bhujia_lzp.sv
@@ -44,6 +44,11 @@ module bhujia_lzp #(
 );
 
   logic         clk_reset_sync;
+  logic         apb_reset_both_n;
+  logic         apb_reset_clk_sync;
+  logic         core_crossing_rst_n;
+  logic [10:0]  id_manufacturer;
+  logic [3:0]   id_version;
   logic         clk_released;
   logic         core_rst_n;
   logic         pclk_reset_sync;
@@ -143,6 +148,20 @@ module bhujia_lzp #(
     .q     (pclk_reset_sync)
   );
 
+  // Bring the APB reset to clk for the configuration handshake, whose clk end must restart with the APB end.
+  // It is held until the APB side has been reset on pclk, so that the clk end never takes a request from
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
+  assign core_crossing_rst_n = clk_reset_sync && apb_reset_clk_sync;
+
   // Keep the outputs enabled in test mode. The logic takes its reset from the
   // synchronizer in every mode, so that no raw reset reaches a scan flop.
   assign clk_released = clk_reset_sync || test_mode;
@@ -343,7 +362,9 @@ module bhujia_lzp #(
     .presetn            (apb_rst_n),
     .test_intest        (test_intest),
     .crossing_rst_n     (pclk_reset_sync),
-    .core_crossing_rst_n (clk_reset_sync),
+    .core_crossing_rst_n (core_crossing_rst_n),
+    .core_reset_n       (clk_reset_sync),
+    .id_version         (id_version),
     .apb_paddr          (apb_paddr),
     .apb_psel           (apb_psel),
     .apb_penable        (apb_penable),
@@ -365,12 +386,23 @@ module bhujia_lzp #(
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
     .tap_tms           (tap_tms),
     .tap_tdi           (tap_tdi),
     .tap_tdo           (tap_tdo),
+    .id_manufacturer   (id_manufacturer),
+    .id_version        (id_version),
     .bist_start_toggle (bist_start_toggle),
     .bist_mask         (bist_mask),
     .bist_done         (bist_done),
diff --git a/rtl/lzp_apb.sv b/rtl/lzp_apb.sv
index 7aed229..6cbf092 100644
--- a/rtl/lzp_apb.sv
+++ b/rtl/lzp_apb.sv
@@ -6,6 +6,8 @@ module lzp_apb (
   input  logic        test_intest,
   input  logic        crossing_rst_n,
   input  logic        core_crossing_rst_n,
+  input  logic        core_reset_n,
+  input  logic [3:0]  id_version,
   input  logic [11:0] apb_paddr,
   input  logic        apb_psel,
   input  logic        apb_penable,
@@ -27,7 +29,7 @@ module lzp_apb (
   output logic [5:0]  cfg_block_segments
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C5A_0100;
+  localparam logic [23:0] ID_BLOCK = 24'h4C5A01;
   localparam logic [5:0] DEFAULT_SEGMENTS = 6'd32;
   localparam logic [9:0] ID_WORD = 10'h000;
   localparam logic [9:0] CTRL_WORD = 10'h001;
@@ -64,6 +66,7 @@ module lzp_apb (
   logic        answered_q;
   logic        cfg_ack;
   logic        cfg_pending;
+  logic        cfg_busy;
   logic        cfg_wanted;
   logic        cfg_wanted_sync;
   logic        idle_sync;
@@ -140,9 +143,9 @@ module lzp_apb (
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
@@ -194,10 +197,13 @@ module lzp_apb (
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
@@ -230,6 +236,9 @@ module lzp_apb (
 
   assign cfg_pending = cfg_req ^ cfg_ack;
 
+  // report a transfer that is waiting, in flight or wanted by the core
+  assign cfg_busy = cfg_pending || resend || cfg_wanted_sync;
+
   // request a snapshot
   always_ff @(posedge pclk) begin
     if (!presetn) begin
@@ -250,9 +259,9 @@ module lzp_apb (
 
   assign snap_pending = snap_req ^ snap_ack;
 
-  // Reset the request synchronizers and their echoes on clk with the core's own
-  // reset. A reset of either side alone then shows at most one extra transfer,
-  // which carries the current CTRL or a fresh snapshot.
+  // Reset the request synchronizers and their echoes on clk with either reset, so
+  // that both ends of each toggle restart from zero together. A core reset alone
+  // leaves the request toggle as it is, and the core asks for CTRL again.
   lzp_sync u_cfg_sync (
     .clk   (clk),
     .rst_n (core_crossing_rst_n),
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
diff --git a/rtl/lzp_tap.sv b/rtl/lzp_tap.sv
index 27467cb..f972c7c 100644
--- a/rtl/lzp_tap.sv
+++ b/rtl/lzp_tap.sv
@@ -6,6 +6,8 @@ module lzp_tap (
   input  logic        tap_tms,
   input  logic        tap_tdi,
   output logic        tap_tdo,
+  input  logic [10:0] id_manufacturer,
+  input  logic [3:0]  id_version,
   output logic        bist_start_toggle,
   output logic [11:0] bist_mask,
   input  logic        bist_done,
@@ -34,7 +36,7 @@ module lzp_tap (
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] BIST_CTRL = 4'b1000;
   localparam logic [3:0] BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h04C5_A001;
+  localparam logic [15:0] PART_NUMBER = 16'h4C5A;
 
   tap_state_t  state;
   tap_state_t  state_next;
@@ -111,7 +113,7 @@ module lzp_tap (
       dr_shift <= 32'd0;
     end else if (state == CAPTURE_DR) begin
       case (instruction)
-        IDCODE:      dr_shift <= IDCODE_VALUE;
+        IDCODE:      dr_shift <= {id_version, PART_NUMBER, id_manufacturer, 1'b1};
         BIST_CTRL:   dr_shift <= {19'd0, bist_mask, 1'b0};
         BIST_STATUS: dr_shift <= {18'd0, status};
         default:     dr_shift <= 32'd0;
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
