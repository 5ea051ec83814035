diff --git a/rtl/rba_apb.sv b/rtl/rba_apb.sv
index b11c676..275d2be 100644
--- a/rtl/rba_apb.sv
+++ b/rtl/rba_apb.sv
@@ -85,6 +85,8 @@ module rba_apb #(
                  | (apb_pwrite & hit_ctrl & apb_pwdata[0] & ~enable & busy);
 
     // Read mux. Only LANE_CFG has bit 31, and no register has bits 30:24.
+    // LANE_CFG reads 0 while CFG_VALID reads 0, because the walker's transfer
+    // registers behind it have no reset and hold no settings until a COMMIT.
     always_comb begin
         read_data = '0;
         read_leaf = 1'b0;
@@ -107,7 +109,7 @@ module rba_apb #(
             read_data[10:0] = node_read_data;
         end
         for (int i = 0; i < LANES; i++) begin
-            if (hit_lane && word[3:0] == 4'(i)) begin
+            if (hit_lane && cfg_valid && word[3:0] == 4'(i)) begin
                 read_data[2:0] = lane_rmax[3*i +: 3];
                 read_data[7:4] = lane_dmax[4*i +: 4];
                 read_data[23:8] = lane_thr[16*i +: 16];
diff --git a/tb/rba_model_pkg.sv b/tb/rba_model_pkg.sv
index f1e55f6..683628c 100644
--- a/tb/rba_model_pkg.sv
+++ b/tb/rba_model_pkg.sv
@@ -483,6 +483,68 @@ package rba_model_pkg;
         endfunction
     endclass
 
+    // Registers as software reads them
+    class register_model;
+        bit        enable;
+        bit [5:0]  nodes;
+        bit [10:0] node[MAX_NODES];
+        bit [31:0] lane_cfg[LANES];
+        bit        idle;
+        bit        cfg_valid;
+        bit        busy;
+        bit        schema_err;
+        bit        iso_err;
+        bit [3:0]  cause;
+        bit [LANES-1:0] active;
+
+        function new();
+            enable = 0;
+            nodes = 0;
+            foreach (node[n]) node[n] = 0;
+            foreach (lane_cfg[lane]) lane_cfg[lane] = 0;
+            idle = 1;
+            cfg_valid = 0;
+            busy = 0;
+            schema_err = 0;
+            iso_err = 0;
+            cause = 0;
+            active = 0;
+        endfunction
+
+        function bit [31:0] status();
+            bit [31:0] word;
+            word = 0;
+            word[STATUS_IDLE] = idle;
+            word[STATUS_CFG_VALID] = cfg_valid;
+            word[STATUS_BUSY] = busy;
+            word[STATUS_SCHEMA_ERR] = schema_err;
+            word[STATUS_ISO_ERR] = iso_err;
+            word[11:8] = cause;
+            word[16 +: LANES] = active;
+            return word;
+        endfunction
+
+        // The walker's transfer registers have no reset, so LANE_CFG is gated by CFG_VALID
+        function bit [31:0] lane_cfg_read(int lane);
+            return cfg_valid ? lane_cfg[lane] : 32'h0;
+        endfunction
+
+        // Read data and pslverr of one address
+        function bit [31:0] read(bit [11:0] address, output bit error);
+            int word;
+            word = address[11:2];
+            error = 0;
+            if (word == REG_CTRL[11:2]) return {31'h0, enable};
+            if (word == REG_STATUS[11:2]) return status();
+            if (word == REG_COMMIT[11:2]) return 0;
+            if (word == REG_NODES[11:2]) return {26'h0, nodes};
+            if (word >= REG_LANE_CFG[11:2] && word < REG_LANE_CFG[11:2] + LANES) return lane_cfg_read(word - REG_LANE_CFG[11:2]);
+            if (word >= REG_NODE[11:2] && word < REG_NODE[11:2] + MAX_NODES) return {21'h0, node[word - REG_NODE[11:2]]};
+            error = 1;
+            return 0;
+        endfunction
+    endclass
+
     class record;
         entry_t entries[$];
         bit chunk_start;
diff --git a/tb/rba_tb.sv b/tb/rba_tb.sv
index 195f230..8478972 100644
--- a/tb/rba_tb.sv
+++ b/tb/rba_tb.sv
@@ -93,12 +93,17 @@ module rba_tb;
     int           empty_percent;
     int           full_percent;
 
+    // STATUS bits compared: all, all but those that follow the core's progress, and those known during a COMMIT
+    localparam bit [31:0] STATUS_ALL = 32'hFFFF_FFFF;
+    localparam bit [31:0] STATUS_SETTLED = STATUS_USED & ~((32'h1 << STATUS_IDLE) | (32'h1 << STATUS_BUSY));
+    localparam bit [31:0] STATUS_COMMIT = (32'h1 << STATUS_IDLE) | (32'h1 << STATUS_CFG_VALID) |
+                                          (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_ISO_ERR);
+
     // Register expectations
     bit        exp_enable;
     bit [5:0]  exp_nodes;
     bit [10:0] exp_node[MAX_NODES];
     bit [31:0] exp_lane_cfg[LANES];
-    bit        lane_cfg_known;
     bit        exp_cfg_valid;
     bit [LANES-1:0] exp_active;
     bit        exp_schema_err;
@@ -159,6 +164,11 @@ module rba_tb;
 
     // APB side checks
     bit trace;
+    int setups_at_ready;
+    int setups_before_ready;
+    bit setup_seen;
+    bit setup_ready;
+    bit pready_before;
     int preset_low_edges;
     int preset_high_edges;
     bit preset_seen;
@@ -262,6 +272,16 @@ module rba_tb;
         if (preset_seen && preset_high_edges >= 5 && apb_pready !== 1'b1) fail("apb_pready is low outside reset");
     end
 
+    // Setup phases next to the rise of apb_pready, sampled 1 ns before each rising pclk edge
+    always @(negedge pclk) begin
+        #(4.0);
+        if (setup_seen && !setup_ready && apb_pready === 1'b1) setups_before_ready++;
+        setup_seen = apb_psel === 1'b1 && apb_penable === 1'b0;
+        setup_ready = apb_pready === 1'b1;
+        if (setup_seen && setup_ready && !pready_before) setups_at_ready++;
+        pready_before = apb_pready === 1'b1;
+    end
+
     function automatic void core_reset_acted();
         core_reset_seen = 1;
         model.flush();
@@ -601,10 +621,28 @@ module rba_tb;
         endtask
 
         task check_lane_cfg();
-            if (!lane_cfg_known) return;
-            for (int lane = 0; lane < LANES; lane++) reg_expect(REG_LANE_CFG + 12'(4 * lane), exp_lane_cfg[lane]);
+            register_model expected;
+            expected = expected_registers();
+            for (int lane = 0; lane < LANES; lane++) reg_expect(REG_LANE_CFG + 12'(4 * lane), expected.lane_cfg_read(lane));
         endtask
 
+        function register_model expected_registers(bit idle = 1, bit busy = 0);
+            register_model expected;
+            expected = new();
+            expected.enable = exp_enable;
+            expected.nodes = exp_nodes;
+            foreach (exp_node[n]) expected.node[n] = exp_node[n];
+            foreach (exp_lane_cfg[lane]) expected.lane_cfg[lane] = exp_lane_cfg[lane];
+            expected.idle = idle;
+            expected.cfg_valid = exp_cfg_valid;
+            expected.busy = busy;
+            expected.schema_err = exp_schema_err;
+            expected.iso_err = exp_iso_err;
+            expected.cause = exp_cause;
+            expected.active = exp_active;
+            return expected;
+        endfunction
+
         task load_schema(schema tree, int nodes);
             for (int n = 1; n < MAX_NODES && n < tree.count; n++) begin
                 reg_write(REG_NODE + 12'(4 * n), 32'(tree.node[n]));
@@ -639,7 +677,6 @@ module rba_tb;
                 exp_cause = 0;
                 exp_iso_err = 0;
                 exp_active = walker.active;
-                lane_cfg_known = 1;
                 model.active = walker.active;
                 rebuild_mask = walker.active;
                 for (int lane = 0; lane < LANES; lane++) begin
@@ -879,7 +916,6 @@ module rba_tb;
             exp_schema_err = 0;
             exp_cause = 0;
             exp_iso_err = 0;
-            lane_cfg_known = 0;
             check_status(status, "reset");
         endtask
 
@@ -1782,6 +1818,245 @@ module rba_tb;
             set_col_iso(0);
         endtask
 
+        // Registers
+        function void register_addresses(ref bit [11:0] addresses[$]);
+            addresses = '{REG_CTRL, REG_STATUS, REG_COMMIT, REG_NODES};
+            for (int lane = 0; lane < LANES; lane++) addresses.push_back(REG_LANE_CFG + 12'(4 * lane));
+            for (int n = 0; n < MAX_NODES; n++) addresses.push_back(REG_NODE + 12'(4 * n));
+        endfunction
+
+        // One read against the model; STATUS is compared under status_mask
+        task check_read(input bit [11:0] address, input register_model expected, input bit [31:0] status_mask,
+                        input string where);
+            logic [31:0] data;
+            logic error;
+            bit [31:0] wanted;
+            bit wanted_error;
+            bit [31:0] mask;
+
+            wanted = expected.read(address, wanted_error);
+            mask = address == REG_STATUS ? status_mask : 32'hFFFF_FFFF;
+            apb_access(0, address, 32'h0, 4'h0, data, error);
+            if ($isunknown({data, error}) || error != wanted_error || (data & mask) != (wanted & mask)) begin
+                fail($sformatf("%s: read of %03h gave %08h pslverr %b, expected %08h pslverr %0d under mask %08h",
+                               where, address, data, error, wanted, wanted_error, mask));
+            end
+        endtask
+
+        task check_registers(input string where, input bit [31:0] status_mask = STATUS_ALL,
+                             input bit idle = 1, input bit busy = 0);
+            bit [11:0] addresses[$];
+            register_model expected;
+            register_addresses(addresses);
+            expected = expected_registers(idle, busy);
+            foreach (addresses[k]) check_read(addresses[k], expected, status_mask, where);
+            check_read(REG_LANE_CFG + 12'(4 * LANES), expected, status_mask, where);
+        endtask
+
+        // LANE_CFG between two STATUS reads, for the cycles in which CFG_VALID may change
+        task check_lane_cfg_around(input string where);
+            bit [31:0] first_status;
+            bit [31:0] last_status;
+            bit [31:0] data[LANES];
+            register_model expected;
+
+            read_status(first_status);
+            for (int lane = 0; lane < LANES; lane++) reg_read(REG_LANE_CFG + 12'(4 * lane), data[lane]);
+            read_status(last_status);
+            expected = expected_registers();
+            for (int lane = 0; lane < LANES; lane++) begin
+                if (first_status[STATUS_CFG_VALID] == last_status[STATUS_CFG_VALID]) begin
+                    expected.cfg_valid = first_status[STATUS_CFG_VALID];
+                    if (data[lane] != expected.lane_cfg_read(lane)) begin
+                        fail($sformatf("%s: LANE_CFG[%0d] read %08h with CFG_VALID %0d, expected %08h",
+                                       where, lane, data[lane], expected.cfg_valid, expected.lane_cfg_read(lane)));
+                    end
+                end else if (data[lane] != 0 && data[lane] != exp_lane_cfg[lane]) begin
+                    fail($sformatf("%s: LANE_CFG[%0d] read %08h while CFG_VALID changed, expected 0 or %08h",
+                                   where, lane, data[lane], exp_lane_cfg[lane]));
+                end
+            end
+        endtask
+
+        // A successful COMMIT with reads of some registers while it is processed
+        task commit_with_reads(schema tree, bit [11:0] addresses[$], input string where);
+            bit [31:0] status;
+            register_model expected;
+
+            load_schema(tree, tree.count);
+            if (walker.walk(tree, tree.count, 0) != 0) fail("bench: the schema for the reads is rejected");
+            reg_write(REG_COMMIT, 32'h1);
+            exp_cfg_valid = 0;
+            expected = expected_registers(1, 1);
+            check_read(REG_STATUS, expected, STATUS_COMMIT, where);
+            foreach (addresses[k]) check_read(addresses[k], expected, STATUS_COMMIT, where);
+            read_status(status);
+            if (!status[STATUS_BUSY]) fail($sformatf("bench: %s: the COMMIT ended before its reads", where));
+
+            wait_status(32'h1 << STATUS_BUSY, 32'h0, 200, status, "the walker");
+            exp_cfg_valid = 1;
+            exp_schema_err = 0;
+            exp_cause = 0;
+            exp_iso_err = 0;
+            exp_active = walker.active;
+            model.active = walker.active;
+            rebuild_mask = walker.active;
+            for (int lane = 0; lane < LANES; lane++) begin
+                exp_lane_cfg[lane] = walker.settings[lane].pack();
+                model.lanes[lane].settings.copy(walker.settings[lane]);
+                rebuild[lane].settings.copy(walker.settings[lane]);
+            end
+            check_status(status, where);
+        endtask
+
+        // presetn pulse with one read whose setup phase starts offset pclk cycles after the pin
+        // rises; a negative offset starts it while the APB side is still in reset
+        task apb_reset_read(input int offset, input bit [11:0] address, input string where);
+            register_model expected;
+
+            set_apb_reset_n(0);
+            progress_check = 0;
+            ready_close_count = 60;
+            wait_pclk(4);
+            exp_enable = 0;
+            exp_nodes = 0;
+            foreach (exp_node[n]) exp_node[n] = 0;
+            exp_schema_err = 0;
+            exp_cause = 0;
+            expected = expected_registers();
+            fork
+                begin
+                    if (offset < 0) wait_pclk(-offset);
+                    request_presetn = 1'b1;
+                end
+                begin
+                    if (offset > 0) wait_pclk(offset);
+                    check_read(address, expected, STATUS_SETTLED, $sformatf("%s, offset %0d", where, offset));
+                end
+            join
+        endtask
+
+        // Core reset released at a pclk edge, with a read whose setup phase spans the end of the reset
+        task core_reset_read(input bit [11:0] address, input string where);
+            register_model expected;
+
+            set_core_reset_n(0);
+            for (int lane = 0; lane < LANES; lane++) source[lane].clear();
+            exp_cfg_valid = 0;
+            exp_active = 0;
+            exp_iso_err = 0;
+            wait_pclk(6);
+            expected = expected_registers();
+            @(negedge pclk);
+            fork
+                begin
+                    @(posedge pclk);
+                    request_rst_core_n = 1'b1;
+                end
+                check_read(address, expected, STATUS_SETTLED, where);
+            join
+            check_read(address == REG_STATUS ? REG_LANE_CFG : REG_STATUS, expected, STATUS_SETTLED, where);
+        endtask
+
+        task check_first_cycle(input string where);
+            if (setups_at_ready == 0) fail($sformatf("bench: %s: no access had its setup phase in the first cycle of apb_pready", where));
+            $display("%s: %0d setup phases in the first cycle of apb_pready, %0d in the cycle before", where,
+                     setups_at_ready, setups_before_ready);
+            setups_at_ready = 0;
+            setups_before_ready = 0;
+        endtask
+
+        // Every register through COMMIT and each reset alone
+        task run_regs();
+            schema tree;
+            schema rejected;
+            bit [11:0] addresses[$];
+            bit [11:0] slice[$];
+            bit [11:0] first;
+
+            check_registers("after reset");
+
+            // APB reset before any COMMIT
+            setups_at_ready = 0;
+            setups_before_ready = 0;
+            for (int offset = -2; offset < 6; offset++) begin
+                first = offset % 2 == 0 ? REG_STATUS : REG_LANE_CFG + 12'(4 * ((offset + 2) % LANES));
+                apb_reset_read(offset, first, "APB reset before COMMIT");
+            end
+            check_first_cycle("APB reset before COMMIT");
+            check_registers("APB reset before COMMIT");
+
+            // Rejected before any accepted COMMIT
+            rejected = flat_schema('1);
+            rejected.node[6][10:8] = 3'd0;
+            commit(rejected, 9);
+            check_registers("first COMMIT rejected");
+
+            // Reads while the walker and the transfer run: 32 nodes keep BUSY up long enough
+            tree = random_schema('1, 4);
+            for (int n = tree.count; n < MAX_NODES; n++) void'(tree.add(0, NODE_REQUIRED, 0, 0));
+            register_addresses(addresses);
+            addresses.push_back(REG_LANE_CFG + 12'(4 * LANES));
+            for (int k = 0; k < addresses.size(); k += 6) begin
+                slice.delete();
+                for (int j = k; j < k + 6 && j < addresses.size(); j++) slice.push_back(addresses[j]);
+                commit_with_reads(tree, slice, $sformatf("during COMMIT %0d", k / 6));
+            end
+            check_registers("after COMMIT");
+
+            // Rejected after an accepted COMMIT
+            commit(rejected, 9);
+            check_registers("COMMIT rejected");
+            commit(tree, 0);
+            set_gaps(10, 10);
+            out_ready_percent = 80;
+            empty_percent = 10;
+            full_percent = 70;
+
+            // APB reset alone in mid-traffic; the core keeps its settings and runs them again
+            for (int offset = -2; offset < 6; offset++) begin
+                queue_traffic('1, 30, 4, 10, 0);
+                enable_core();
+                wait_beats(20);
+                first = offset % 2 == 0 ? REG_LANE_CFG + 12'(4 * ((offset + 2) % LANES)) : REG_STATUS;
+                apb_reset_read(offset, first, "APB reset in mid-traffic");
+                wait_idle("APB reset in mid-traffic");
+                flush_bench();
+            end
+            check_first_cycle("APB reset in mid-traffic");
+            check_registers("APB reset in mid-traffic");
+
+            // Core reset alone in mid-traffic, the first time with reads while it holds
+            for (int round = 0; round < 2; round++) begin
+                queue_traffic('1, 30, 4, 10, 0);
+                enable_core();
+                wait_beats(20);
+                if (round == 0) begin
+                    set_core_reset_n(0);
+                    check_lane_cfg_around("core reset");
+                    exp_cfg_valid = 0;
+                    exp_active = 0;
+                    exp_iso_err = 0;
+                    check_registers("in core reset", STATUS_ALL & ~(32'h1 << STATUS_BUSY), 1, 0);
+                end
+                core_reset_read(round == 0 ? REG_LANE_CFG + 12'h8 : REG_STATUS, "core reset in mid-traffic");
+                check_registers("core reset in mid-traffic", STATUS_SETTLED);
+                reg_write(REG_CTRL, 32'h0);
+                exp_enable = 0;
+                wait_idle("core reset");
+                flush_bench();
+                commit(rejected, 9);
+                check_registers("COMMIT rejected after core reset");
+                commit(tree, 0);
+                check_registers("COMMIT after core reset");
+            end
+
+            queue_traffic('1, 30, 4, 10, 0);
+            enable_core();
+            wait_drained("after the resets");
+            disable_core();
+        endtask
+
     endclass
 
     // Watchdog
@@ -1832,6 +2107,11 @@ module rba_tb;
         prev_ready = 0;
         rebuild_mask = 0;
         latency_watch = 0;
+        setups_at_ready = 0;
+        setups_before_ready = 0;
+        setup_seen = 0;
+        setup_ready = 0;
+        pready_before = 0;
         preset_low_edges = 0;
         preset_high_edges = 0;
         preset_seen = 0;
@@ -1880,6 +2160,7 @@ module rba_tb;
             "stall":    steps.run_stall();
             "reset":    steps.run_reset();
             "iso":      steps.run_iso();
+            "regs":     steps.run_regs();
             default:    fail($sformatf("unknown test %s", test));
         endcase
         steps.wait_core(20);
diff --git a/design.json b/design.json
index d1a2839..667b6f0 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=stall",
       "+test=reset",
       "+test=iso",
-      "+test=latency"
+      "+test=latency",
+      "+test=regs"
     ]
   },
   "spec": "doc/interface.rst",
