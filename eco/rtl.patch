diff -ruN a/rtl/pwl.sv b/rtl/pwl.sv
--- a/rtl/pwl.sv
+++ b/rtl/pwl.sv
@@ -285,6 +285,7 @@
   logic [8:0]  cfg_gran_core;
   logic        cfg_gran_load;
   logic        any_reserved;
+  logic [3:0]  core_reserved;
   logic [3:0]  rel_err;
   logic        al_valid;
   logic [1:0]  al_core;
@@ -312,6 +313,7 @@
     .cfg_gran_core (cfg_gran_core),
     .cfg_gran_load (cfg_gran_load),
     .any_reserved  (any_reserved),
+    .core_reserved (core_reserved),
     .rel_valid     (rel_valid),
     .rel_slot      (rel_slot),
     .rel_dec_valid (rel_dec_valid),
@@ -534,6 +536,8 @@
     .acc_rdata     (acc_rdata),
     .acc_err       (acc_err),
     .any_reserved  (any_reserved),
+    .core_reserved (core_reserved),
+    .warp_waiting  (cw_valid),
     .cfg_enable    (cfg_enable),
     .cfg_core_mask (cfg_core_mask),
     .cfg_gran_warp (cfg_gran_warp),
diff -ruN a/rtl/pwl_allocator.sv b/rtl/pwl_allocator.sv
--- a/rtl/pwl_allocator.sv
+++ b/rtl/pwl_allocator.sv
@@ -17,6 +17,7 @@
   input  logic [8:0]    cfg_gran_core,
   input  logic          cfg_gran_load,
   output logic          any_reserved,
+  output logic [3:0]    core_reserved,
   input  logic [3:0]    rel_valid,
   input  logic [15:0]   rel_slot,
   output logic [3:0]    rel_dec_valid,
@@ -228,6 +229,13 @@
 
   assign any_reserved = any_reserved_q;
 
+  // STATUS BITS
+  always_comb begin
+    for (int c = 0; c < CORES; c++) begin
+      core_reserved[c] = ~&free_slot_q[c];
+    end
+  end
+
   // RELEASE OUTPUTS
   logic [3:0]     rel_dec_valid_q;
   logic [4*6-1:0] rel_dec_slot_q;
diff -ruN a/rtl/pwl_apb_regs.sv b/rtl/pwl_apb_regs.sv
--- a/rtl/pwl_apb_regs.sv
+++ b/rtl/pwl_apb_regs.sv
@@ -23,8 +23,8 @@
   input  logic        rsp_err
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5057_4C01;
-  localparam logic [3:0]  LAST_INDEX = 4'd9;
+  localparam logic [31:0] ID_VALUE = 32'h5057_4C02;
+  localparam logic [3:0]  LAST_INDEX = 4'd10;
 
   logic        started_q;
   logic        waiting_q;
diff -ruN a/rtl/pwl_core_regs.sv b/rtl/pwl_core_regs.sv
--- a/rtl/pwl_core_regs.sv
+++ b/rtl/pwl_core_regs.sv
@@ -12,6 +12,8 @@
   output logic        acc_err,
 
   input  logic        any_reserved,
+  input  logic [3:0]  core_reserved,
+  input  logic        warp_waiting,
   output logic        cfg_enable,
   output logic [3:0]  cfg_core_mask,
   output logic [7:0]  cfg_gran_warp,
@@ -36,6 +38,7 @@
   localparam logic [3:0] WARP_COUNT = 4'd7;
   localparam logic [3:0] COMP_COUNT = 4'd8;
   localparam logic [3:0] READ_COUNT = 4'd9;
+  localparam logic [3:0] STATUS     = 4'd10;
 
   logic        enable_q;
   logic [3:0]  core_mask_q;
@@ -80,6 +83,7 @@
         WARP_COUNT: acc_err = 1'b1;
         COMP_COUNT: acc_err = 1'b1;
         READ_COUNT: acc_err = 1'b1;
+        STATUS:     acc_err = 1'b1;
         default:    acc_err = 1'b0;
       endcase
     end
@@ -222,6 +226,7 @@
       WARP_COUNT: read_value = warp_count_q;
       COMP_COUNT: read_value = comp_count_q;
       READ_COUNT: read_value = read_count_q;
+      STATUS:     read_value = {27'd0, warp_waiting, core_reserved};
       default:    read_value = 32'd0;
     endcase
   end
