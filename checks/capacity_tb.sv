// Level entries that a held lane takes from one-pair beats, and their order after release
`timescale 1ns/1ps

`ifndef RBA_LANES
`define RBA_LANES 7
`endif
`ifndef RBA_CHAINS
`define RBA_CHAINS (`RBA_LANES + 2)
`endif

module capacity_tb;

    `include "rba_ports.svh"

    localparam real CORE_PERIOD_NS = 1.111;
    localparam real PCLK_PERIOD_NS = 10.0;
    localparam int RESET_PCLK_CYCLES = 8;
    localparam int ENTRIES = 200;  // more than a held lane can take
    localparam int SETTLE_CYCLES = 64;
    localparam int PHASE_CYCLES = 5000;
    localparam int CYCLE_LIMIT = 40000;
    localparam int REPORTED_MISMATCHES = 4;
    localparam bit [11:0] LANE_CFG_BASE = 12'h040;

    // With beats back to back every level word fills to four pairs, except at most two closed early
    // while the queue is nearly empty and the one open when the ready falls, and two words stay free
    // for the beats already accepted. At least 27 of the 32 words are then full, where words of three
    // pairs would hold 96 entries in all.
    localparam int MIN_ENTRIES = 27 * 4;

    `include "apb_tasks.svh"

    typedef struct packed {
        logic                  end_beat;
        logic [64*LANES-1:0]   value;
        logic [32*LANES-1:0]   offset;
        logic [2*LANES-1:0]    validity;
        logic [8*LANES-1:0]    level;
    } output_beat;

    int lane;
    bit offering = 1'b0;
    bit releasing = 1'b0;
    int core_cycles = 0;
    int taken = 0;
    int ready_low_cycles = 0;
    int beats_compared = 0;
    int mismatches = 0;
    bit [31:0] random_state;

    logic [15:0] level_beats [$];
    output_beat expected [$];
    string failures [$];

    // Clocks
    initial begin
        forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
    end

    initial begin
        #0.37;
        forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
    end

    // Cycle limit
    initial begin
        repeat (CYCLE_LIMIT) @(negedge clk_core);
        $error("capacity check: no end after %0d clk_core cycles", CYCLE_LIMIT);
        $fatal(1, "capacity check: stopped at the cycle limit");
    end

    function automatic void fail(string message);
        failures.push_back($sformatf("capacity check: %s", message));
    endfunction

    // Beats
    function automatic output_beat absent_beat();
        output_beat beat;

        beat = '0;
        for (int index = 0; index < LANES; index++) beat.level[8*index +: 8] = 8'hF0;
        return beat;
    endfunction

    function automatic string beat_text(output_beat beat);
        return $sformatf("out_end %b level %h offset %0d validity %b value %h", beat.end_beat, beat.level[8*lane +: 8],
                         beat.offset[32*lane +: 32], beat.validity[2*lane +: 2], beat.value[64*lane +: 64]);
    endfunction

    function automatic void take_beat();
        output_beat seen;
        output_beat wanted;

        seen = '{out_end, out_value, out_offset, out_validity, out_level};
        if (expected.size() == 0) begin
            fail($sformatf("lane %0d: beat %0d (%s) after the last record", lane, beats_compared, beat_text(seen)));
            return;
        end
        wanted = expected.pop_front();
        if (seen !== wanted) begin
            mismatches++;
            if (mismatches <= REPORTED_MISMATCHES) begin
                fail($sformatf("lane %0d: beat %0d has %s, expected %s", lane, beats_compared, beat_text(seen),
                               beat_text(wanted)));
            end
        end
        beats_compared++;
    endfunction

    // Ingress and egress on falling edges. A transfer is counted at the falling edge before the
    // rising edge that makes it, since the readys and out_valid come from registers.
    always @(negedge clk_core) begin
        core_cycles++;

        out_ready = releasing;
        if (out_valid === 1'b1 && out_ready) take_beat();

        in_lvl_valid = '0;
        in_lvl_data = '0;
        if (offering && level_beats.size() > 0) begin
            in_lvl_valid[lane] = 1'b1;
            in_lvl_data[16*lane +: 16] = level_beats[0];
            if (in_lvl_ready[lane] === 1'b1) begin
                void'(level_beats.pop_front());
                taken++;
            end
        end
        if (in_lvl_ready[lane] === 1'b1) ready_low_cycles = 0;
        else ready_low_cycles++;
    end

    // Stream
    function automatic int next_random(int range);
        random_state = random_state * 32'd1103515245 + 32'd12345;
        return int'(random_state[30:16]) % range;
    endfunction

    // Every third entry goes in pair 1
    function automatic logic [15:0] one_pair_beat(logic [7:0] pair, int index);
        return (index % 3 == 2) ? {pair, 8'hF0} : {8'hF0, pair};
    endfunction

    // Records of a list of optional elements (R = 1, D = 2, T[1] = 1), no value defined. An empty
    // list is a record of one entry {0, 0}, and a list of n nulls is {0, 1} then n - 1 times {1, 1}.
    task automatic make_stream();
        output_beat beat;
        logic [31:0] count;
        logic [7:0] pair;
        int length;
        int sent;

        level_beats.delete();
        expected.delete();
        random_state = 32'h1234_5678 + lane;
        count = 0;
        sent = 0;
        while (sent < ENTRIES) begin
            length = (next_random(6) == 0) ? 0 : 1 + next_random(5);
            for (int index = 0; index < ((length == 0) ? 1 : length); index++) begin
                pair = (length == 0) ? 8'h00 : (index == 0) ? 8'h01 : 8'h11;
                level_beats.push_back(one_pair_beat(pair, sent));
                beat = absent_beat();
                beat.level[8*lane +: 8] = pair;
                beat.offset[32*lane +: 32] = count;
                beat.validity[2*lane +: 2] = {1'b0, pair[3:0] >= 4'd1};
                expected.push_back(beat);
                if (pair[3:0] >= 4'd1) count++;
                sent++;
            end
            beat = absent_beat();
            beat.end_beat = 1'b1;
            expected.push_back(beat);
        end
        level_beats.push_back(16'hF0E0);
    endtask

    // Software steps
    task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what, output logic [31:0] status);
        for (int attempt = 0; attempt < 200; attempt++) begin
            apb_read(STATUS, status);
            if ((status & mask) === value) return;
        end
        $error("capacity check: STATUS is %h, still not %s", status, what);
        $fatal(1, "capacity check: the block did not answer");
    endtask

    task automatic configure();
        logic [31:0] status;
        logic [31:0] settings;

        apb_write(NODE_BASE + 12'd4, 32'h0000_0040);
        apb_write(NODE_BASE + 12'd8, 32'h0000_00A1 | (lane << 8));
        apb_write(NODES, 3);
        apb_write(COMMIT, 0);
        wait_status(32'h4, 32'h0, "done with COMMIT", status);
        if (status[3] !== 1'b0 || status[1] !== 1'b1 || status[16 +: LANES] !== LANES'(1 << lane)) begin
            $error("capacity check: COMMIT of a leaf on lane %0d left STATUS at %h", lane, status);
            $fatal(1, "capacity check: the schema was not taken");
        end
        apb_read(LANE_CFG_BASE + 12'(4 * lane), settings);
        if (settings !== 32'h8000_0121) begin
            $error("capacity check: LANE_CFG[%0d] reads %h, expected 80000121", lane, settings);
            $fatal(1, "capacity check: the schema was not taken");
        end
    endtask

    task automatic reset_both();
        rst_core_n = 1'b0;
        presetn = 1'b0;
        repeat (RESET_PCLK_CYCLES) @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (4) @(negedge pclk);
    endtask

    // One lane held with out_ready low, then released
    task automatic run_lane(int chosen);
        logic [31:0] status;
        int start;
        int held;

        lane = chosen;
        configure();
        make_stream();
        taken = 0;
        ready_low_cycles = 0;
        mismatches = 0;
        beats_compared = 0;
        releasing = 1'b0;
        offering = 1'b1;
        apb_write(CTRL, 1);

        start = core_cycles;
        wait ((taken > 0 && ready_low_cycles >= SETTLE_CYCLES) || level_beats.size() == 0
              || core_cycles >= start + PHASE_CYCLES);
        held = taken;
        if (level_beats.size() == 0) begin
            fail($sformatf("lane %0d took all %0d entries with nothing leaving, so its ready never fell", lane,
                           held));
        end else if (taken == 0) begin
            fail($sformatf("lane %0d took no level entry in %0d cycles", lane, PHASE_CYCLES));
        end else if (ready_low_cycles < SETTLE_CYCLES) begin
            fail($sformatf("lane %0d still raises its ready after %0d cycles with nothing leaving (%0d taken)", lane,
                           PHASE_CYCLES, held));
        end else if (held < MIN_ENTRIES) begin
            fail($sformatf("lane %0d took %0d level entries with nothing leaving, at least %0d expected", lane,
                           held, MIN_ENTRIES));
        end
        $display("capacity check: lane %0d took %0d level entries with nothing leaving (at least %0d)", lane,
                 held, MIN_ENTRIES);

        releasing = 1'b1;
        start = core_cycles;
        wait ((expected.size() == 0 && level_beats.size() == 0) || core_cycles >= start + PHASE_CYCLES);
        repeat (SETTLE_CYCLES) @(negedge clk_core);
        if (expected.size() != 0) begin
            fail($sformatf("lane %0d: %0d beats missing %0d cycles after out_ready rose (%0d compared)", lane,
                           expected.size(), core_cycles - start, beats_compared));
        end
        if (mismatches > 0) begin
            fail($sformatf("lane %0d: %0d of %0d beats differ", lane, mismatches, beats_compared));
        end
        $display("capacity check: lane %0d released %0d beats, %0d differ, %0d missing", lane, beats_compared,
                 mismatches, expected.size());

        offering = 1'b0;
        releasing = 1'b0;
        apb_write(CTRL, 0);
        wait_status(32'h5, 32'h1, "idle", status);
        expected.delete();
        level_beats.delete();
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);
        reset_both();

        // An always-on lane, then a switched one
        run_lane(0);
        run_lane(3);

        if (failures.size() == 0) begin
            $display("capacity check: PASS");
            $finish;
        end else begin
            foreach (failures[index]) $error("%s", failures[index]);
            $fatal(1, "capacity check: %0d failures", failures.size());
        end
    end

endmodule
