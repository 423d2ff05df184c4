diff -ruN a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -39,7 +39,7 @@
   input  logic [63:0] mem_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B4C4D32;   // revision 2
+  localparam logic [31:0] ID_VALUE = 32'h4B4C4D33;   // revision 3
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
@@ -84,6 +84,7 @@
   logic [1:0]    reject_cause;
   logic [7:0]    reject_entry_next;
   logic [1:0]    reject_cause_next;
+  logic          reject_clear;
 
   logic          register_write;
   logic [31:0]   register_value;
@@ -262,7 +263,10 @@
     end
   end
 
-  // A rejection in the same cycle as a clearing write wins, as a status event does.
+  // The first rejection since the last clear is kept: a cause of 0 means that none is held. A
+  // rejection in the same cycle as a clearing write is recorded, as a status event is.
+  assign reject_clear = register_write && (op_address == ADDR_REJECT_ZONE);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reject_entry <= '0;
@@ -270,10 +274,10 @@
     end else if (datapath_reset) begin
       reject_entry <= '0;
       reject_cause <= '0;
-    end else if (zone_reject_pulse) begin
+    end else if (zone_reject_pulse && ((reject_cause == 2'd0) || reject_clear)) begin
       reject_entry <= reject_entry_next;
       reject_cause <= reject_cause_next;
-    end else if (register_write && (op_address == ADDR_REJECT_ZONE)) begin
+    end else if (reject_clear) begin
       reject_entry <= '0;
       reject_cause <= '0;
     end
