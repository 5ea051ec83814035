diff -ruN a/rtl/rba_apb.sv b/rtl/rba_apb.sv
--- a/rtl/rba_apb.sv
+++ b/rtl/rba_apb.sv
@@ -1,4 +1,4 @@
-// APB4 slave with the CTRL and NODES registers and the register read mux.
+// APB4 slave with the CTRL, NODES and ID registers and the register read mux.
 // We take the address decode, the error decision and the read data into
 // registers in the setup phase, so that no path runs from an APB input to an
 // APB output within one cycle. A write then acts at the end of its access
@@ -51,6 +51,7 @@
     logic        hit_nodes;
     logic        hit_lane;
     logic        hit_node;
+    logic        hit_id;
     logic        known;
     logic        config_write;
     logic        error;
@@ -58,6 +59,7 @@
     logic        read_leaf;
     logic [23:0] read_low;
     logic        read_top;
+    logic        read_id;
     logic        ready;
     logic        decide;
     logic        transfer;
@@ -71,7 +73,8 @@
     assign hit_nodes = word == 10'h003;
     assign hit_lane = word[9:4] == 6'h01 && word[3:0] < LANE_LIMIT;
     assign hit_node = word[9:5] == 5'h02;
-    assign known = hit_ctrl | hit_status | hit_commit | hit_nodes | hit_lane | hit_node;
+    assign hit_id = word == 10'h004;
+    assign known = hit_ctrl | hit_status | hit_commit | hit_nodes | hit_lane | hit_node | hit_id;
 
     assign node_index = word[4:0];
     assign node_write_data = apb_pwdata[10:0];
@@ -79,12 +82,12 @@
     // Error rules
     assign config_write = apb_pwrite & (hit_nodes | hit_node | hit_commit);
     assign error = ~known
-                 | (apb_pwrite & (hit_status | hit_lane))
+                 | (apb_pwrite & (hit_status | hit_lane | hit_id))
                  | (apb_pwrite & ~(&apb_pstrb))
                  | (config_write & (enable | busy))
                  | (apb_pwrite & hit_ctrl & apb_pwdata[0] & ~enable & busy);
 
-    // Read mux. Only LANE_CFG has bit 31, and no register has bits 30:24.
+    // Read mux. Only LANE_CFG has bit 31, and only ID has bits 30:24.
     // LANE_CFG reads 0 while CFG_VALID reads 0, because the walker's transfer
     // registers behind it have no reset and hold no settings until a COMMIT.
     always_comb begin
@@ -108,6 +111,10 @@
         if (hit_node) begin
             read_data[10:0] = node_read_data;
         end
+        if (hit_id) begin
+            read_data[10] = 1'b1;
+            read_data[0] = 1'b1;
+        end
         for (int i = 0; i < LANES; i++) begin
             if (hit_lane && cfg_valid && word[3:0] == 4'(i)) begin
                 read_data[2:0] = lane_rmax[3*i +: 3];
@@ -133,19 +140,25 @@
         if (prst) begin
             read_low <= '0;
             read_top <= 1'b0;
+            read_id <= 1'b0;
             apb_pslverr <= 1'b0;
         end else if (decide) begin
             read_low <= apb_pwrite ? '0 : read_data;
             read_top <= ~apb_pwrite & read_leaf;
+            read_id <= ~apb_pwrite & hit_id;
             apb_pslverr <= error;
         end else if (transfer) begin
             read_low <= '0;
             read_top <= 1'b0;
+            read_id <= 1'b0;
             apb_pslverr <= 1'b0;
         end
     end
 
-    assign apb_prdata = {read_top, 7'b0, read_low};
+    // ID reads 0x7200_0401. Its bits 30, 29, 28 and 25 share the one flop
+    // read_id and its bits 10 and 0 pass through read_low, because ID was
+    // added by a metal-only change with a single spare flop.
+    assign apb_prdata = {read_top, {3{read_id}}, 2'b0, read_id, 1'b0, read_low};
 
     // Register writes
     assign write_accepted = transfer & apb_pwrite & ~apb_pslverr;
diff -ruN a/tb/rba_model_pkg.sv b/tb/rba_model_pkg.sv
--- a/tb/rba_model_pkg.sv
+++ b/tb/rba_model_pkg.sv
@@ -21,6 +21,7 @@
     localparam bit [11:0] REG_STATUS = 12'h004;
     localparam bit [11:0] REG_COMMIT = 12'h008;
     localparam bit [11:0] REG_NODES = 12'h00C;
+    localparam bit [11:0] REG_ID = 12'h010;
     localparam bit [11:0] REG_LANE_CFG = 12'h040;
     localparam bit [11:0] REG_NODE = 12'h100;
 
@@ -32,6 +33,9 @@
     localparam int STATUS_ISO_ERR = 4;
     localparam bit [31:0] STATUS_USED = 32'h0000_0F1F | ({16'd0, 16'((1 << LANES) - 1)} << 16);
 
+    // ID: PART 0x7200, MAJOR 4, MINOR 1, a fixed value rather than a reset value
+    localparam bit [31:0] ID_VALUE = {16'h7200, 8'd4, 8'd1};
+
     typedef enum int {HEAD_NONE, HEAD_START, HEAD_CONTINUE, HEAD_END} head_class_e;
 
     typedef struct packed {
@@ -538,6 +542,7 @@
             if (word == REG_STATUS[11:2]) return status();
             if (word == REG_COMMIT[11:2]) return 0;
             if (word == REG_NODES[11:2]) return {26'h0, nodes};
+            if (word == REG_ID[11:2]) return ID_VALUE;
             if (word >= REG_LANE_CFG[11:2] && word < REG_LANE_CFG[11:2] + LANES) return lane_cfg_read(word - REG_LANE_CFG[11:2]);
             if (word >= REG_NODE[11:2] && word < REG_NODE[11:2] + MAX_NODES) return {21'h0, node[word - REG_NODE[11:2]]};
             error = 1;
diff -ruN a/tb/rba_tb.sv b/tb/rba_tb.sv
--- a/tb/rba_tb.sv
+++ b/tb/rba_tb.sv
@@ -172,6 +172,8 @@
     int preset_low_edges;
     int preset_high_edges;
     bit preset_seen;
+    bit preset_high_before;
+    int id_setups_after_reset;
 
     // Half periods are rounded to the picosecond apart, so that 1.111 ns stays 1.111 ns
     initial begin
@@ -282,6 +284,14 @@
         pready_before = apb_pready === 1'b1;
     end
 
+    // ID reads whose setup phase is sampled at the first rising pclk edge after presetn ends
+    always @(negedge pclk) begin
+        #(4.0);
+        if (presetn === 1'b1 && !preset_high_before && apb_psel === 1'b1 && apb_penable === 1'b0 &&
+            apb_pwrite === 1'b0 && apb_paddr === REG_ID) id_setups_after_reset++;
+        preset_high_before = presetn === 1'b1;
+    end
+
     function automatic void core_reset_acted();
         core_reset_seen = 1;
         model.flush();
@@ -496,11 +506,13 @@
     // Test steps sit in a class, so that each task is compiled once rather than at every call
     class bench_steps;
 
-        // APB master
+        // APB master. With at_once the setup phase follows the access that the last call completed,
+        // with no idle cycle between them.
         task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
-                        input bit [3:0] strobe, output logic [31:0] read_data, output logic error);
+                        input bit [3:0] strobe, output logic [31:0] read_data, output logic error,
+                        input bit at_once = 0);
             int waited;
-            @(posedge pclk);
+            if (!at_once) @(posedge pclk);
             request_psel = 1'b1;
             request_penable = 1'b0;
             request_pwrite = write;
@@ -546,6 +558,29 @@
             while (col_iso !== value) @(posedge clk_core);
         endtask
 
+        // ID failures are also raised with $error, so that the simulator's exit status shows them
+        function void fail_loudly(string message);
+            fail(message);
+            $error("%s", message);
+        endfunction
+
+        task check_id(input string where);
+            logic [31:0] data;
+            logic error;
+            apb_access(0, REG_ID, 32'h0, 4'h0, data, error);
+            if (data !== ID_VALUE || error !== 1'b0) begin
+                fail_loudly($sformatf("%s: read of ID gave %08h pslverr %b, expected %08h pslverr 0",
+                                      where, data, error, ID_VALUE));
+            end
+        endtask
+
+        task write_id(input bit [31:0] data, input string where);
+            logic [31:0] read_data;
+            logic error;
+            apb_access(1, REG_ID, data, 4'hF, read_data, error);
+            if (error !== 1'b1) fail_loudly($sformatf("%s: write of %08h to ID: pslverr %b, expected 1", where, data, error));
+        endtask
+
         task reg_write(input bit [11:0] address, input bit [31:0] data,
                                  input bit error_expected = 0, input bit [3:0] strobe = 4'hF);
             logic [31:0] read_data;
@@ -1211,9 +1246,10 @@
             reg_expect(REG_NODES, 0);
             reg_expect(REG_COMMIT, 0);
             for (int n = 0; n < MAX_NODES; n++) reg_expect(REG_NODE + 12'(4 * n), 0);
+            check_id("reset values");
 
             // Addresses outside the table
-            bad_addresses = '{12'h010, 12'h014, 12'h03C, 12'(REG_LANE_CFG + 4 * LANES), 12'h05C, 12'h060, 12'h0FC, 12'h180, 12'h200, 12'hFFC};
+            bad_addresses = '{12'h014, 12'h03C, 12'(REG_LANE_CFG + 4 * LANES), 12'h05C, 12'h060, 12'h0FC, 12'h180, 12'h200, 12'hFFC};
             foreach (bad_addresses[k]) begin
                 reg_read(bad_addresses[k], data, 1);
                 reg_write(bad_addresses[k], 32'hFFFF_FFFF, 1);
@@ -1221,6 +1257,10 @@
             reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
             reg_write(REG_LANE_CFG, 32'hFFFF_FFFF, 1);
             reg_write(REG_LANE_CFG + 12'h14, 32'h1, 1);
+            write_id(32'hFFFF_FFFF, "read-only registers");
+            write_id(32'h0, "read-only registers");
+            check_id("read-only registers");
+            check_read(REG_ID + 12'h4, expected_registers(), STATUS_ALL, "unmapped address beside ID");
 
             // Strobes
             reg_write(REG_NODES, 32'h5, 1, 4'b1110);
@@ -1232,6 +1272,7 @@
             reg_expect(REG_NODES, 0);
             reg_expect(REG_NODE + 12'h14, 0);
             reg_expect(REG_CTRL, 0);
+            check_id("strobe errors");
             wait_idle("strobe errors");
 
             // Field widths and the ignored address bits
@@ -1621,6 +1662,7 @@
             read_status(status);
             check_status(status, "core reset");
             reg_expect(REG_CTRL, 1);
+            check_id("core reset");
             check_lane_cfg();
             reg_write(REG_CTRL, 32'h0);
             exp_enable = 0;
@@ -1689,6 +1731,7 @@
             reg_expect(REG_CTRL, 0);
             reg_expect(REG_NODES, 0);
             reg_expect(REG_NODE + 12'h4, 0);
+            check_id("APB reset");
             check_lane_cfg();
             queue_traffic('1, 30, 1, 10, 0);
             enable_core();
@@ -1823,6 +1866,9 @@
             addresses = '{REG_CTRL, REG_STATUS, REG_COMMIT, REG_NODES};
             for (int lane = 0; lane < LANES; lane++) addresses.push_back(REG_LANE_CFG + 12'(4 * lane));
             for (int n = 0; n < MAX_NODES; n++) addresses.push_back(REG_NODE + 12'(4 * n));
+
+            // ID last, so that the slices read during a COMMIT keep their registers
+            addresses.push_back(REG_ID);
         endfunction
 
         // One read against the model; STATUS is compared under status_mask
@@ -1830,18 +1876,26 @@
                         input string where);
             logic [31:0] data;
             logic error;
+            apb_access(0, address, 32'h0, 4'h0, data, error);
+            compare_read(address, data, error, expected, status_mask, where);
+        endtask
+
+        function void compare_read(input bit [11:0] address, input logic [31:0] data, input logic error,
+                                   input register_model expected, input bit [31:0] status_mask, input string where);
             bit [31:0] wanted;
             bit wanted_error;
             bit [31:0] mask;
+            string message;
 
             wanted = expected.read(address, wanted_error);
             mask = address == REG_STATUS ? status_mask : 32'hFFFF_FFFF;
-            apb_access(0, address, 32'h0, 4'h0, data, error);
             if ($isunknown({data, error}) || error != wanted_error || (data & mask) != (wanted & mask)) begin
-                fail($sformatf("%s: read of %03h gave %08h pslverr %b, expected %08h pslverr %0d under mask %08h",
-                               where, address, data, error, wanted, wanted_error, mask));
+                message = $sformatf("%s: read of %03h gave %08h pslverr %b, expected %08h pslverr %0d under mask %08h",
+                                    where, address, data, error, wanted, wanted_error, mask);
+                if (address == REG_ID || address == REG_ID + 12'h4) fail_loudly(message);
+                else fail(message);
             end
-        endtask
+        endfunction
 
         task check_registers(input string where, input bit [31:0] status_mask = STATUS_ALL,
                              input bit idle = 1, input bit busy = 0);
@@ -1851,6 +1905,39 @@
             expected = expected_registers(idle, busy);
             foreach (addresses[k]) check_read(addresses[k], expected, status_mask, where);
             check_read(REG_LANE_CFG + 12'(4 * LANES), expected, status_mask, where);
+            check_read(REG_ID + 12'h4, expected, status_mask, where);
+        endtask
+
+        // ID and the addresses that differ from it in one decoded bit (0x014, 0x018, 0x000, 0x030 up to
+        // 0x810), so that a decode of ID on part of the address answers at one of them. Some of these
+        // are registers, read against the model with all 32 bits.
+        task check_id_decode(input string where);
+            register_model expected;
+            expected = expected_registers();
+            for (int k = 2; k < 12; k++) begin
+                check_read(REG_ID, expected, STATUS_ALL, where);
+                check_read(REG_ID ^ 12'(1 << k), expected, STATUS_ALL, where);
+            end
+        endtask
+
+        // STATUS right after a read and after a write of ID, with no idle cycle between the two
+        // accesses, so that ID bits left over from the first transfer show in STATUS
+        task check_id_back_to_back(input string where);
+            register_model expected;
+            logic [31:0] data;
+            logic error;
+
+            expected = expected_registers();
+            apb_access(0, REG_ID, 32'h0, 4'h0, data, error);
+            compare_read(REG_ID, data, error, expected, STATUS_ALL, {where, ", ID read then STATUS"});
+            apb_access(0, REG_STATUS, 32'h0, 4'h0, data, error, 1);
+            compare_read(REG_STATUS, data, error, expected, STATUS_ALL, {where, ", ID read then STATUS"});
+
+            apb_access(1, REG_ID, ~ID_VALUE, 4'hF, data, error);
+            if (error !== 1'b1) fail_loudly($sformatf("%s: write of %08h to ID: pslverr %b, expected 1", where, ~ID_VALUE, error));
+            apb_access(0, REG_STATUS, 32'h0, 4'h0, data, error, 1);
+            compare_read(REG_STATUS, data, error, expected, STATUS_ALL, {where, ", ID write then STATUS"});
+            check_read(REG_ID, expected, STATUS_ALL, {where, ", ID write then STATUS"});
         endtask
 
         // LANE_CFG between two STATUS reads, for the cycles in which CFG_VALID may change
@@ -1973,9 +2060,17 @@
             bit [11:0] addresses[$];
             bit [11:0] slice[$];
             bit [11:0] first;
+            bit [31:0] id_writes[$];
 
             check_registers("after reset");
 
+            // Writes to ID change nothing, before any COMMIT and after one
+            id_writes = '{32'hFFFF_FFFF, 32'h0, ~ID_VALUE};
+            foreach (id_writes[k]) write_id(id_writes[k], "after reset");
+            check_registers("writes to ID after reset");
+            check_id_decode("ID decode after reset");
+            check_id_back_to_back("after reset");
+
             // APB reset before any COMMIT
             setups_at_ready = 0;
             setups_before_ready = 0;
@@ -1986,6 +2081,12 @@
             check_first_cycle("APB reset before COMMIT");
             check_registers("APB reset before COMMIT");
 
+            // ID with its setup phase in reset (offset -2), in the first pclk cycle after presetn ends (-1) and later
+            id_setups_after_reset = 0;
+            for (int offset = -2; offset < 6; offset++) apb_reset_read(offset, REG_ID, "ID after APB reset");
+            check_first_cycle("ID after APB reset");
+            if (id_setups_after_reset == 0) fail_loudly("bench: no ID read had its setup phase in the first pclk cycle after presetn");
+
             // Rejected before any accepted COMMIT
             rejected = flat_schema('1);
             rejected.node[6][10:8] = 3'd0;
@@ -2003,6 +2104,10 @@
                 commit_with_reads(tree, slice, $sformatf("during COMMIT %0d", k / 6));
             end
             check_registers("after COMMIT");
+            foreach (id_writes[k]) write_id(id_writes[k], "after COMMIT");
+            check_registers("writes to ID after COMMIT");
+            check_id_decode("ID decode after COMMIT");
+            check_id_back_to_back("after COMMIT");
 
             // Rejected after an accepted COMMIT
             commit(rejected, 9);
@@ -2115,6 +2220,8 @@
         preset_low_edges = 0;
         preset_high_edges = 0;
         preset_seen = 0;
+        preset_high_before = 0;
+        id_setups_after_reset = 0;
         reset_figures();
 
         in_lvl_data = '0;
