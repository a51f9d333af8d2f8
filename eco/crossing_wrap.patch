--- a/rtl/tcs_crossing.sv
+++ b/rtl/tcs_crossing.sv
@@ -31,6 +31,7 @@
   logic [1:0] edges_since_accept;
   logic       first_crossing;
   logic       number_restart;
+  logic       number_wrap;
   logic       update_synced;
   logic       update_previous;
   logic       update_rise;
@@ -93,13 +94,17 @@
     end
   end
 
-  // Crossing number
+  // Crossing number, which wraps after the orbit's last crossing
+  localparam logic [11:0] ORBIT_LAST = 12'd3563;
+
+  assign number_wrap = crossing_number == ORBIT_LAST;
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       crossing_number <= '0;
       number_restart  <= 1'b1;
     end else if (strobe_accepted) begin
-      crossing_number <= (number_restart || counter_reset_sampled) ? 12'd0 : crossing_number + 12'd1;
+      crossing_number <= (number_restart || counter_reset_sampled || number_wrap) ? 12'd0 : crossing_number + 12'd1;
       number_restart  <= 1'b0;
     end else if (counter_reset_sampled) begin
       number_restart <= 1'b1;
