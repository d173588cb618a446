--- a/tb/impairment_engine_tb.sv
+++ b/tb/impairment_engine_tb.sv
@@ -1312,6 +1312,13 @@
         mask = write_response_mask(d, strobe, (d.region == REG_FLOW_STATE) ? port_initialised[d.port] : 1'b1);
         commit = (d.region == REG_LOSS && d.word == 1)
               || ((d.region == REG_DELAY0 || d.region == REG_DELAY1 || d.region == REG_SEED) && d.word == 3);
+
+        // seed row of all zeros
+        if (mask == OK_MASK && commit && d.region == REG_SEED
+            && staging_known[0] && staging_known[1] && staging_known[2]
+            && {data, staging[2], staging[1], staging[0]} == 128'h0)
+            mask = SLVERR_MASK;
+
         log_index = -1;
         clear_index = -1;
         start_edge = edge_count + 1;
@@ -2945,7 +2952,7 @@
         end
         aw_w_order = 0;
 
-        // a zero seed is kept as written, so the port draws zeros from then on
+        // a zero seed is refused, so port 5 keeps drawing from the seed above
         begin
             rng_t zero;
             zero.s0 = 64'h0;
@@ -2972,6 +2979,84 @@
     endtask
 
     // =========================================================================
+    // Test: seed rows refused and accepted
+    // =========================================================================
+    // Reorder-allowed packets that are kept release at A + D, and the linear
+    // distribution gives each u_delay its own D, so every kept verdict shows
+    // all of u_delay. The last packet of a group takes the row of 0x8000
+    // probabilities, whose drop shows bit 15 of u_loss. Seven draws tell
+    // the 128 single-bit seeds apart, and each from a zero seed.
+    task automatic seed_draws(int port, int count);
+        for (int i = 0; i < count; i++) begin
+            arrival_now[port] = arrival_now[port] + 1 + $urandom_range(40);
+            send(port, make_desc(port, $urandom_range(31), arrival_now[port], (i == count - 1) ? 1 : 0, 0, 1'b1));
+        end
+    endtask
+
+    task automatic commit_seed(int port, logic [31:0] top_word, int mask);
+        wait_port_idle(port, 2000);
+        expect_write(seed_address(port, 3), top_word, 4'hF, mask);
+    endtask
+
+    task automatic test_seed_rule();
+        logic [31:0] data;
+        start_run(60000);
+        load_loss_row(0, loss_value(0, 0, 0, 0));
+        load_loss_row(1, loss_value(16'h8000, 16'h8000, 16'h8000, 16'h8000));
+        make_distribution(0, SHAPE_LINEAR);
+        load_distribution(0);
+
+        read_reg(18'h00000, data);
+        if (rd_resp !== RESP_OKAY || data !== 32'h494D_5002)
+            fail($sformatf("ID register reads %08h (%s), expected 494d5002", data, resp_name(rd_resp)));
+
+        // open every port on its default seed
+        for (int p = 0; p < PORTS; p++)
+            seed_draws(p, 4);
+        wait_all_idle(5000);
+
+        // zero rows in every handshake order, then draws from the old state
+        for (int p = 0; p < PORTS; p++) begin
+            aw_w_order = p % 4;
+            for (int w = 0; w < 3; w++)
+                write_reg(seed_address(p, w), 32'h0);
+            commit_seed(p, 32'h0, SLVERR_MASK);
+            seed_draws(p, 7);
+        end
+        aw_w_order = 0;
+        wait_all_idle(5000);
+
+        // walking one over the 128 bits, ports in turn, with the other
+        // staged words at zero
+        for (int b = 0; b < 128; b++) begin
+            int port;
+            int word;
+            port = b % PORTS;
+            word = b / 32;
+            if (word < 3)
+                write_reg(seed_address(port, word), 32'h1 << (b % 32));
+            commit_seed(port, (word == 3) ? 32'h1 << (b % 32) : 32'h0, OK_MASK);
+            seed_draws(port, 7);
+            if (word < 3 && b % 32 == 31)
+                write_reg(seed_address(port, word), 32'h0);
+        end
+        wait_all_idle(5000);
+
+        // s0 zero with s1 set
+        for (int p = 0; p < PORTS; p++) begin
+            logic [63:0] s1;
+            s1 = {$urandom, $urandom};
+            write_reg(seed_address(p, 0), 32'h0);
+            write_reg(seed_address(p, 1), 32'h0);
+            write_reg(seed_address(p, 2), s1[31:0]);
+            commit_seed(p, s1[63:32], OK_MASK);
+            seed_draws(p, 7);
+        end
+        wait_all_idle(5000);
+        final_counters(2, 1'b0);
+    endtask
+
+    // =========================================================================
     // Run selection
     // =========================================================================
     initial begin
@@ -2992,6 +3077,7 @@
             "aging":         test_aging();
             "idle_wrap":     test_idle_wrap();
             "axi_map":       test_axi_map();
+            "seed_rule":     test_seed_rule();
             default:         fail($sformatf("unknown test %s", test_name));
         endcase
         wait_cycles(20);
--- a/tb/impairment_engine_tb_pkg.sv
+++ b/tb/impairment_engine_tb_pkg.sv
@@ -15,7 +15,7 @@
     localparam longint NO_HISTORY = -(64'sd1 <<< 60);
     localparam longint NEVER      = 64'sd1 <<< 60;
 
-    localparam logic [31:0] ID_VALUE = 32'h494D_5001;
+    localparam logic [31:0] ID_VALUE = 32'h494D_5002;
 
     localparam logic [1:0] RESP_OKAY   = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
