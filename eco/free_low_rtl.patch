--- a/rtl/qm_csr_core.sv
+++ b/rtl/qm_csr_core.sv
@@ -35,6 +35,7 @@
   localparam logic [9:0] ADDRESS_STATUS = 10'h001;
   localparam logic [9:0] ADDRESS_CONTROL = 10'h002;
   localparam logic [9:0] ADDRESS_INJECT = 10'h003;
+  localparam logic [9:0] ADDRESS_FREE_LOW = 10'h007;
   localparam logic [9:0] COUNTER_ADDRESS [9] = '{
     10'h004,
     10'h005,
@@ -58,6 +59,7 @@
   logic known;
   logic [31:0] read_value;
   logic [7:0] revision;
+  logic [11:0] free_low;
   logic [2:0] inject;
   logic [31:0] counter_value [9];
   logic counter_clear [9];
@@ -105,7 +107,9 @@
     end
   end
 
-  qm_revision u_revision (
+  qm_revision #(
+    .REVISION(8'h02)
+  ) u_revision (
     .revision(revision)
   );
 
@@ -118,6 +122,7 @@
       ADDRESS_STATUS: read_value = {4'd0, free_blocks, 15'd0, init_done};
       ADDRESS_CONTROL: read_value = {31'd0, event_enable};
       ADDRESS_INJECT: read_value = {29'd0, inject};
+      ADDRESS_FREE_LOW: read_value = {4'd0, free_low, 16'd0};
       default: known = 1'b0;
     endcase
     for (int i = 0; i < 9; i++) begin
@@ -146,6 +151,17 @@
     end
   end
 
+  // fewest free blocks since the initialisation or the last write
+  always_ff @(posedge clk) begin
+    if (!init_done) begin
+      free_low <= 12'd2048;
+    end else if (write_strobe && address == ADDRESS_FREE_LOW) begin
+      free_low <= free_blocks;
+    end else if (free_blocks < free_low) begin
+      free_low <= free_blocks;
+    end
+  end
+
   // one-shot injection requests
   always_ff @(posedge clk) begin
     if (reset) begin
