--- a/rtl/axi_lite_slave.sv
+++ b/rtl/axi_lite_slave.sv
@@ -47,7 +47,7 @@
     localparam logic [1:0]  SLVERR = 2'b10;
     localparam logic [1:0]  DECERR = 2'b11;
 
-    localparam logic [31:0] ID_VALUE = 32'h494D_5001;
+    localparam logic [31:0] ID_VALUE = 32'h494D_5002;
 
     localparam logic [2:0] TARGET_LOSS   = 3'd0;
     localparam logic [2:0] TARGET_DELAY0 = 3'd1;
@@ -189,6 +189,12 @@
     assign aw_counter_flow = aw_addr[13:5];
     assign aw_counter_word = aw_addr[4:2];
 
+    // A seed of all zeros would stop the generator for ever, so its commit is
+    // refused.
+    logic seed_row_zero;
+
+    assign seed_row_zero = ~|{w_data, staging[2], staging[1], staging[0]};
+
     function automatic logic flow_in_range(input logic [8:0] flow);
         return 32'(flow) < FLOWS_PER_PORT;
     endfunction
@@ -288,6 +294,9 @@
                     end else if (w_strb != 4'hF) begin
                         write_is_error = 1'b1;
                         write_error    = SLVERR;
+                    end else if ((aw_addr[3:2] == 2'd3) & seed_row_zero) begin
+                        write_is_error = 1'b1;
+                        write_error    = SLVERR;
                     end else if (aw_addr[3:2] == 2'd3) begin
                         write_commit = 1'b1;
                     end else begin
