--- a/rtl/ldq_pred_ssit_ctrl.sv
+++ b/rtl/ldq_pred_ssit_ctrl.sv
@@ -34,7 +34,7 @@
   output logic                          st_clearing
 );
 
-  localparam int READ_LIMIT = 16;
+  localparam int READ_LIMIT = 32;
   localparam logic [31:0] INTERVAL_FLOOR = 32'd4096;
   localparam int HALF_W = DATA_W / 2;
   localparam int RECORD_W = 2 * PCHASH_W + 1 + SSID_W;
@@ -129,7 +129,7 @@
   // fresh reads in free banks
   // the load's row goes first when both rows share a bank, and a shared row is read once for both
   logic       reading;
-  logic [3:0] read_timer;
+  logic [4:0] read_timer;
   logic       load_issued;
   logic       store_issued;
   logic       issue_load;
@@ -148,7 +148,7 @@
   assign issue_store = reading && !same_row && !store_issued && !bank_busy[store_bank] && !(same_bank && issue_load);
   assign store_read = issue_store || (same_row && issue_load);
   assign read_complete = (load_issued || issue_load) && (store_issued || store_read);
-  assign read_timeout = reading && !read_complete && read_timer == 4'(READ_LIMIT - 1);
+  assign read_timeout = reading && !read_complete && read_timer == 5'(READ_LIMIT - 1);
   assign deciding = reading && load_have && store_have;
   assign read_pending = load_capture[0] || store_capture[0];
 
@@ -315,7 +315,7 @@
           end
         end
         TRAIN_READ: begin
-          read_timer <= read_timer + 4'd1;
+          read_timer <= read_timer + 5'd1;
           if (issue_load) begin
             load_issued <= 1'b1;
           end
