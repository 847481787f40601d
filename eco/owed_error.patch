--- a/rtl/dba_ahb.sv
+++ b/rtl/dba_ahb.sv
@@ -111,13 +111,24 @@ module dba_ahb (
     else $error("dba_ahb: bus_error used without bus_done to end the access");
 `endif
 
+  // Track whether the data phase on the bus is a transfer to this port
+  // Loaded at every edge that ends a data phase and kept through the fabric reset, so that a low
+  // ahb_hready in reset is owed an ERROR only when this port's own NONSEQ or SEQ transfer waits on
+  // it, not for an IDLE to this port or another subordinate's wait states.
+  logic data_phase_ours;
+
+  always_ff @(posedge clk) begin
+    if (ahb_hready) begin
+      data_phase_ours <= ahb_hsel && ahb_htrans[1];
+    end
+  end
+
   // Owe an ERROR to a manager left waiting by the fabric reset
-  // A manager in a data phase on this port sees ahb_hreadyout low through the reset and so holds
-  // ahb_hready low, and an address phase taken in the last reset cycle shows as address_phase.
-  // The last reset cycle decides, so an idle bus owes nothing and the register is known after any reset.
+  // An address phase taken in the last reset cycle shows as address_phase. The last reset cycle
+  // decides, so an idle bus owes nothing.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      owed_error <= address_phase || !ahb_hready;
+      owed_error <= address_phase || (!ahb_hready && data_phase_ours);
     end else if (state == STATE_ERROR) begin
       owed_error <= 1'b0;
     end
