Probe of the base sources: nets that the hand patch of the ECO taps are kept, so that
flow/eco/hand_patch.py can find each by its value in the base layout's netlist. Built only for that.
diff -ru a/rtl/ldr_discriminator.sv b/rtl/ldr_discriminator.sv
--- a/rtl/ldr_discriminator.sv
+++ b/rtl/ldr_discriminator.sv
@@ -274,8 +274,8 @@
     assign deep_ahead[s] = ~a4_window.repl[s] & (|((16'd1 << a4_hole_depth[s]) & a4_over_whole));
   end
 
-  logic       raise_early;
-  logic       raise_ahead;
+  (* keep *) logic raise_early;
+  (* keep *) logic raise_ahead;
   logic       lower_early;
   logic       lower_ahead;
   logic       hold_early;
diff -ru a/rtl/ldr_slice.sv b/rtl/ldr_slice.sv
--- a/rtl/ldr_slice.sv
+++ b/rtl/ldr_slice.sv
@@ -38,7 +38,7 @@
 
   // RESETS
   logic rst_sync_n;
-  logic rst_core_n;
+  (* keep *) logic rst_core_n;
   logic reg_rst_sync_n;
   logic reg_rst_core_n;
 
@@ -68,7 +68,7 @@
   assign scan_out    = '0;
 
   // REGISTERS
-  logic        access_valid;
+  (* keep *) logic access_valid;
   logic        access_write;
   logic [12:0] access_addr;
   logic [31:0] access_wdata;
