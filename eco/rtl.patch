diff -ruN a/rtl/cse_capture.sv b/rtl/cse_capture.sv
--- a/rtl/cse_capture.sv	2026-12-26 07:20:20.168467110 +0000
+++ b/rtl/cse_capture.sv	2026-12-26 07:20:23.472845079 +0000
@@ -4,6 +4,7 @@
 (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                test_mode,
 
   // CHIP STREAM
   input  logic                chip_shift,
@@ -69,6 +70,8 @@
   logic [15:0]         captures_q;
   logic                position_q;
   logic                strobe_q;
+  logic                hold_q;                      // first strobe cycle, cleared in test mode
+  logic                hold_rst_n;
 
   // SRAMS
   logic [1:0]          read;
@@ -194,11 +197,21 @@
       strobe_q <= 1'b0;
       position_q <= 1'b0;
     end else begin
-      strobe_q <= detected_chip;
+      strobe_q <= detected_chip | hold_q;
       position_q <= detected_chip & active_q & ~halt;
     end
   end
 
+  assign hold_rst_n = rst_n & ~test_mode;
+
+  always_ff @(posedge clk or negedge hold_rst_n) begin
+    if (!hold_rst_n) begin
+      hold_q <= 1'b0;
+    end else begin
+      hold_q <= detected_chip;
+    end
+  end
+
   // SRAM PORTS
   // The capture writes one SRAM while the midamble unit may read the other, and only a valid SRAM is read. Even
   // chips take bits 31..0 and odd chips bits 63..32 through the bit mask.
diff -ruN a/rtl/cse_pkg.sv b/rtl/cse_pkg.sv
--- a/rtl/cse_pkg.sv	2026-12-26 07:20:20.168948032 +0000
+++ b/rtl/cse_pkg.sv	2026-12-26 07:20:23.473346249 +0000
@@ -46,7 +46,7 @@
   localparam logic [11:0] REG_MID_CONTROL = 12'h040;
   localparam logic [11:0] REG_MID_CODE    = 12'h100;  // 16 words, 0x100 to 0x13C
 
-  localparam logic [31:0] ID_VALUE = 32'h4F4C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4F4C_0101;
 
   // EVENT BITS
   localparam int EV_DETECTED      = 0;
diff -ruN a/rtl/olingo_cse.sv b/rtl/olingo_cse.sv
--- a/rtl/olingo_cse.sv	2026-12-26 07:20:20.169578134 +0000
+++ b/rtl/olingo_cse.sv	2026-12-26 07:20:23.473162394 +0000
@@ -390,6 +390,7 @@
   cse_capture u_capture (
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .test_mode        (test_mode),
     .chip_shift       (chip_shift),
     .chip_index       (chip_index),
     .chip_data        (chip_data),
