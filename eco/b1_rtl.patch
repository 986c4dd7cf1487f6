--- a/rtl/sce_apb_regs.sv
+++ b/rtl/sce_apb_regs.sv
@@ -1,7 +1,7 @@
 // Control and status registers in the core clock domain.
 module sce_apb_regs #(
   parameter int NUM_MUL = 4,
-  parameter logic [7:0] REVISION = 8'h01   // ID[15:8], counts revisions of function
+  parameter logic [7:0] REVISION = 8'h02   // ID[15:8], counts revisions of function
 ) (
   input  logic        clk,
   input  logic        rst,
@@ -57,6 +57,7 @@
   logic [3:0]  config_phases_m1;
   logic [10:0] config_records;
   logic [2:0]  error_bits;
+  logic        start_rejected;
   logic [31:0] pass_count;
   logic [31:0] config_value;
 
@@ -105,7 +106,7 @@
           access_error = access_write;
         end
         ADDR_ERROR: begin
-          access_rdata = {29'd0, error_bits};
+          access_rdata = {27'd0, start_rejected, 1'b0, error_bits};
         end
         ADDR_PASS_COUNT: begin
           access_rdata = pass_count;
@@ -156,6 +157,16 @@
     end
   end
 
+  // START_REJECTED, set by the core's refusal of a START and cleared by writing 1
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      start_rejected <= 1'b0;
+    end else begin
+      start_rejected <= (start_rejected && !(write_error && access_strb[0] && access_wdata[4]))
+          || (start && !commit);
+    end
+  end
+
   // PASS_COUNT
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/sce_prefix.sv
+++ b/rtl/sce_prefix.sv
@@ -12,6 +12,7 @@
 
   // ROUND SIDE
   input  logic                    beat_taken,     // a round beat was taken at the last edge
+  input  logic                    rounds_active,  // STATUS.ROUNDS
   input  logic [2:0]              table_code,     // taken at ck_clear
   input  logic                    ck_clear,
   input  logic                    ck_y,
@@ -129,7 +130,7 @@
       expecting <= window && !accept_now;
       chal_accept <= accept_now;
       chal_noncanonical <= accept_now && noncanonical;
-      chal_unexpected <= transport_valid && !window;
+      chal_unexpected <= transport_valid && !window && rounds_active;
     end
   end
 
--- a/rtl/sce_slice.sv
+++ b/rtl/sce_slice.sv
@@ -385,6 +385,7 @@
     .chal_valid        (chal_valid),
     .chal_data         (chal_data),
     .beat_taken        (beat_taken),
+    .rounds_active     (rounds_active),
     .table_code        (phase_table),
     .ck_clear          (ck_clear),
     .ck_y              (ck_y),
