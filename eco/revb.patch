--- a/rtl/effingham_eq.sv
+++ b/rtl/effingham_eq.sv
@@ -255,10 +255,10 @@
   logic [17:0] acs_rb_wdata;
   logic [7:0]  start_bit8;
 
-  // revision B reconnects the tail state's tie in metal
+  // the tail state starts 256 above the other seven
   for (genvar state = 0; state < 8; state++) begin : start_bit8_ties
     eq_eco_const #(
-      .VALUE(1'b0)
+      .VALUE(state == 0)
     ) tie (
       .y(start_bit8[state])
     );
--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -38,7 +38,6 @@
   logic [1:0] w_strobe;
   logic write_fire;
 
-  // revision B loads its halving flop from this bit, so it is kept although nothing reads it here
   (* keep *) logic w_halve;
 
   assign aw_take = axi_awvalid & axi_awready;
@@ -108,7 +107,6 @@
   logic ctrl_write;
   logic ctrl_byte1_write;
 
-  // revision B gates its halving flop with this enable
   (* keep *) logic ctrl_byte0_write;
 
   assign ctrl_write = write_fire & aw_ctrl;
@@ -132,12 +130,14 @@
     end
   end
 
-  // halving bit, a tie cell that revision B replaces with a spare flop
-  eq_eco_const #(
-    .VALUE(1'b0)
-  ) halve_tie (
-    .y(halve_bit)
-  );
+  // halving bit
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      halve_bit <= 1'b0;
+    end else if (ctrl_byte0_write) begin
+      halve_bit <= w_halve;
+    end
+  end
 
   // read address slot
   logic ar_take;
@@ -147,7 +147,6 @@
   logic read_errors;
   logic read_load;
 
-  // revision B reads its halving flop through this select
   (* keep *) logic read_ctrl;
 
   assign ar_take = axi_arvalid & axi_arready;
