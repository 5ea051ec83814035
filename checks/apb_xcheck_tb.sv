// Register reads of a netlist from an unknown start and after each reset alone
`timescale 1ns/1ps
`include "netlist.svh"

module apb_xcheck_tb;

    `include "rba_ports.svh"

    localparam real CORE_PERIOD_NS = 1.111;
    localparam real PCLK_PERIOD_NS = 10.0;
    localparam int RESET_PCLK_CYCLES = 8;
    localparam int RESET_CORE_CYCLES = 24;
    localparam int STREAM_BEATS = 40;
    localparam int REPORT_LIMIT = 24;
    localparam real TIME_LIMIT_NS = 100_000.0;

    `include "apb_tasks.svh"

    localparam bit [11:0] LANE_CFG_BASE = 12'h040;
    localparam bit [11:0] ID = 12'h010;

    // A part with ID reads it too, and must return the value given as +id=HEX
    bit [31:0] id_value;
    bit read_id;
    initial read_id = $value$plusargs("id=%h", id_value);

    // Lane 0 holds a required leaf and lane 4 an optional one, so that one
    // switched lane streams too. Every entry is a one-entry record with a value.
    localparam int STREAM_LANES [2] = '{0, 4};
    localparam bit [15:0] LEVEL_WORDS [2] = '{16'h0000, 16'h0101};

    // Clocks, pclk at an offset to clk_core
    always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

    initial begin
        #0.37;
        forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
    end

    bit checking = 1'b0;
    bit streaming = 1'b0;
    int core_cycles = 0;
    int beats = 0;
    int reads = 0;
    int unknown_reads = 0;
    int wrong_id_reads = 0;
    int value_count [2] = '{0, 0};

    `include "control_check.svh"

    always @(negedge pclk) check_controls("apb read check", "pclk", "");

    // Lane traffic, driven on falling clk_core edges. Ready is a register, so
    // a transfer is known at the falling edge before the rising edge that makes it.
    always @(negedge clk_core) begin
        int lane;

        if (checking) core_cycles++;
        check_controls("apb read check", "clk_core", "");
        if (out_valid === 1'b1 && out_ready) beats++;

        foreach (STREAM_LANES[index]) begin
            lane = STREAM_LANES[index];
            in_lvl_valid[lane] = streaming;
            in_lvl_data[16*lane +: 16] = LEVEL_WORDS[index];
            in_val_valid[lane] = streaming;
            in_val_data[64*lane +: 64] = {8'hC0 + 8'(lane), 24'h0, 32'(value_count[index])};
            if (in_val_valid[lane] && in_val_ready[lane] === 1'b1) value_count[index]++;
        end
    end

    initial begin
        #(TIME_LIMIT_NS);
        $error("apb read check: no result after %0.0f ns, at %0d register reads", TIME_LIMIT_NS, reads);
        $finish;
    end

    // Register reads
    function automatic string register_name(bit [11:0] address);
        case (address)
            CTRL: return "CTRL";
            STATUS: return "STATUS";
            COMMIT: return "COMMIT";
            NODES: return "NODES";
            ID: return "ID";
        endcase
        if (address >= NODE_BASE) return $sformatf("NODE[%0d]", (address - NODE_BASE) / 4);
        return $sformatf("LANE_CFG[%0d]", (address - LANE_CFG_BASE) / 4);
    endfunction

    task automatic check_read(bit [11:0] address, string when, output logic [31:0] data);
        logic error;
        logic [31:0] unknown_bits;

        apb_access(1'b0, address, '0, data, error);
        reads++;
        if (read_id && address == ID && data !== id_value) begin
            wrong_id_reads++;
            $error("apb read check: ID reads %h, expected %h, at %t, %s", data, id_value, $realtime, when);
        end
        if (!$isunknown(data) && error === 1'b0) return;

        unknown_reads++;
        foreach (unknown_bits[index]) unknown_bits[index] = $isunknown(data[index]);
        if (unknown_reads <= REPORT_LIMIT) begin
            $error("apb read check: %s reads %h (unknown bits %h), pslverr %b, at %t, %s",
                   register_name(address), data, unknown_bits, error, $realtime, when);
        end
    endtask

    // LANE_CFG goes first, so that it is the access whose setup phase falls
    // in the first pclk cycle after a reset.
    task automatic read_registers(string when);
        bit [11:0] addresses [$];
        logic [31:0] data;

        for (int lane = 0; lane < LANES; lane++) addresses.push_back(LANE_CFG_BASE + 12'(4 * lane));
        addresses.push_back(CTRL);
        addresses.push_back(STATUS);
        addresses.push_back(COMMIT);
        addresses.push_back(NODES);
        if (read_id) addresses.push_back(ID);
        for (int node = 0; node < 32; node++) addresses.push_back(NODE_BASE + 12'(4 * node));

        foreach (addresses[index]) check_read(addresses[index], when, data);
        $display("apb read check: %0d registers read %s, %0d unknown reads so far", addresses.size(), when,
                 unknown_reads);
    endtask

    // Software steps
    task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what, output logic [31:0] status);
        for (int attempt = 0; attempt < 200; attempt++) begin
            check_read(STATUS, what, status);
            if ((status & mask) === value) return;
        end
        $error("apb read check: STATUS is %h at %t, still not %s", status, $realtime, what);
        $finish;
    endtask

    task automatic stream(string next_step);
        int first;
        int limit;

        first = beats;
        limit = core_cycles + 20 * STREAM_BEATS + 200;
        wait (beats >= first + STREAM_BEATS || core_cycles >= limit);
        if (beats < first + STREAM_BEATS) begin
            $error("apb read check: only %0d output beats in %0d clk_core cycles before %s", beats - first,
                   20 * STREAM_BEATS + 200, next_step);
            $finish;
        end
    endtask

    initial begin
        logic [31:0] status;

        $timeformat(-9, 3, " ns", 0);

        // Both resets from time 0, with the clocks running. Every release
        // lands just after a rising pclk edge, so that the first read sets up
        // on the next falling edge, in the first pclk cycle after the reset.
        rst_core_n = 1'b0;
        presetn = 1'b0;
        out_ready = 1'b1;
        repeat (RESET_PCLK_CYCLES) @(negedge pclk);
        @(posedge pclk);
        #1;
        rst_core_n = 1'b1;
        presetn = 1'b1;
        checking = 1'b1;
        read_registers("after both resets, before any COMMIT");

        // Schema: NODE[1] required leaf on lane 0, NODE[2] optional leaf on lane 4
        apb_write(NODE_BASE + 12'h4, 32'h0000_0080);
        apb_write(NODE_BASE + 12'h8, 32'h0000_04A0);
        apb_write(NODES, 3);
        apb_write(COMMIT, 0);
        wait_status(32'h4, 32'h0, "done with COMMIT", status);
        if (status[3] !== 1'b0 || status[1] !== 1'b1) begin
            $error("apb read check: COMMIT left STATUS at %h", status);
            $finish;
        end
        apb_write(CTRL, 1);
        streaming = 1'b1;
        stream("presetn");
        read_registers("while streaming");

        // presetn alone in mid-traffic
        #3.3;
        presetn = 1'b0;
        repeat (RESET_PCLK_CYCLES) @(negedge pclk);
        @(posedge pclk);
        #1;
        presetn = 1'b1;
        read_registers("after presetn alone");

        // The core kept its configuration, so it only needs enabling again
        wait_status(32'h7, 32'h3, "idle with CFG_VALID after presetn", status);
        apb_write(CTRL, 1);
        stream("rst_core_n");

        // rst_core_n alone in mid-traffic
        #0.7;
        rst_core_n = 1'b0;
        repeat (RESET_CORE_CYCLES) @(negedge clk_core);
        @(posedge pclk);
        #1;
        rst_core_n = 1'b1;
        read_registers("after rst_core_n alone");
        repeat (200) @(negedge clk_core);

        if (unknown_reads > 0) begin
            $error("apb read check: FAIL, %0d of %0d register reads had unknown bits", unknown_reads, reads);
            $finish;
        end
        if (wrong_id_reads > 0) begin
            $error("apb read check: FAIL, %0d reads of ID gave a value other than %h", wrong_id_reads, id_value);
            $finish;
        end
        $display("apb read check: PASS, %0d register reads known%s, %0d output beats, %0d clk_core cycles",
                 reads, read_id ? $sformatf(", ID at %h", id_value) : "", beats, core_cycles);
        $finish;
    end

endmodule
