// Self-checking top-level testbench of rba
`timescale 1ns/1ps

module rba_tb;
    import rba_model_pkg::*;

    // Clocks and resets
    real period_ns;
    real pclk_offset_ns;
    int seed;
    string test;

    logic clk_core;
    logic pclk;
    logic rst_core_n;
    logic presetn;

    // Lane ports
    logic [16*LANES-1:0] in_lvl_data;
    logic [LANES-1:0]    in_lvl_valid;
    logic [LANES-1:0]    in_lvl_ready;
    logic [64*LANES-1:0] in_val_data;
    logic [LANES-1:0]    in_val_valid;
    logic [LANES-1:0]    in_val_ready;
    logic [64*LANES-1:0] out_value;
    logic [32*LANES-1:0] out_offset;
    logic [2*LANES-1:0]  out_validity;
    logic [8*LANES-1:0]  out_level;
    logic                out_valid;
    logic                out_ready;
    logic                out_end;

    // APB, power and test
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [3:0]  apb_pstrb;
    logic [2:0]  apb_pprot;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        col_iso;
    logic        scan_en;
    logic        scan_mode;
    logic [LANES+1:0] scan_in;
    logic [LANES+1:0] scan_out;

    rba dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .in_lvl_data  (in_lvl_data),
        .in_lvl_valid (in_lvl_valid),
        .in_lvl_ready (in_lvl_ready),
        .in_val_data  (in_val_data),
        .in_val_valid (in_val_valid),
        .in_val_ready (in_val_ready),
        .out_value    (out_value),
        .out_offset   (out_offset),
        .out_validity (out_validity),
        .out_level    (out_level),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_end      (out_end),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_pstrb    (apb_pstrb),
        .apb_pprot    (apb_pprot),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .col_iso      (col_iso),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Bench state
    merge_model   model;
    walker_model  walker;
    random_source content_random;
    random_source timing_random;
    lane_source   source[LANES];
    lane_rebuild  rebuild[LANES];
    bit           chunk_start[LANES];
    int           empty_percent;
    int           full_percent;

    // Register expectations
    bit        exp_enable;
    bit [5:0]  exp_nodes;
    bit [10:0] exp_node[MAX_NODES];
    bit [31:0] exp_lane_cfg[LANES];
    bit        lane_cfg_known;
    bit        exp_cfg_valid;
    bit [LANES-1:0] exp_active;
    bit        exp_schema_err;
    bit [3:0]  exp_cause;
    bit        exp_iso_err;

    // Requests from the test steps to the input drivers
    bit        request_psel;
    bit        request_penable;
    bit        request_pwrite;
    bit [11:0] request_paddr;
    bit [31:0] request_pwdata;
    bit [3:0]  request_pstrb;
    bit        request_rst_core_n;
    bit        request_presetn;
    bit        request_col_iso;

    // Core side checks
    longint cycle;
    int     core_low_edges;
    bit     core_reset_seen;
    bit     ready_window;
    int     ready_close_count;
    bit     quiet;
    bit     progress_check;
    int     waiting_cycles;
    int     out_ready_percent;
    bit     out_ready_low;
    bit     prev_valid;
    bit     prev_ready;
    beat    prev_beat;
    beat    seen_beat;
    beat    expected_beat;
    bit [LANES-1:0] rebuild_mask;
    bit [LANES-1:0] level_taken;
    bit [LANES-1:0] value_taken;

    // Figures
    int     beats_taken;
    int     ends_taken;
    longint first_beat_cycle;
    longint first_end_cycle;
    longint last_end_cycle;
    longint first_level_cycle[LANES];
    longint first_value_cycle[LANES];

    // Latency of each entry, from the edge that accepts its level beat
    bit     latency_watch;
    longint accepted_cycles[LANES][256];
    int     accepted_count[LANES];
    int     measured_count[LANES];
    int     latency_first;
    int     latency_worst;
    int     latency_count;

    // Shape of each beat: {out_end, lanes present}
    bit [LANES:0] beat_shapes[$];

    // APB side checks
    bit trace;
    int preset_low_edges;
    int preset_high_edges;
    bit preset_seen;

    // Half periods are rounded to the picosecond apart, so that 1.111 ns stays 1.111 ns
    initial begin
        real high_ns;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        clk_core = 0;
        forever begin
            #(period_ns - high_ns) clk_core = 1'b1;
            #(high_ns) clk_core = 1'b0;
        end
    end

    // pclk is 10 ns with a start phase that follows the seed
    initial begin
        int phase_seed;
        if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
        pclk_offset_ns = 0.37 + 0.913 * (phase_seed % 10);
        pclk = 0;
        #(pclk_offset_ns);
        forever #5.0 pclk = ~pclk;
    end

    // Every design input is driven from a module process, because some simulators do not wake the
    // design's combinational logic on a write from a class task. The APB pins change on falling pclk
    // edges, and each pin without a clock of its own changes at an offset to the other clock.
    always @(negedge pclk) begin
        apb_psel = request_psel;
        apb_penable = request_penable;
        apb_pwrite = request_pwrite;
        apb_paddr = request_paddr;
        apb_pwdata = request_pwdata;
        apb_pstrb = request_pstrb;
    end

    always @(posedge clk_core) begin
        #(0.3);
        rst_core_n = request_rst_core_n;
    end

    always @(posedge pclk) begin
        #(2.9);
        presetn = request_presetn;
    end

    always @(posedge clk_core) begin
        #(0.2);
        col_iso = request_col_iso;
    end

    // The bench drives and samples on the falling edges, so that no order of events within a rising
    // edge (gated clocks among them) can change what the design sees. Each transfer is counted at
    // the falling edge before the rising edge that makes it.
    always @(negedge clk_core) begin
        bit judging;
        bit ready_next;

        cycle++;
        if (rst_core_n === 1'b0) core_low_edges++;
        else core_low_edges = 0;
        if (core_low_edges == 4) core_reset_acted();
        judging = core_reset_seen && (core_low_edges == 0 || core_low_edges >= 4);

        if (ready_close_count > 0) begin
            ready_close_count--;
            if (ready_close_count == 0) ready_window = 0;
        end

        if (judging) begin
            check_readys();
            check_held_beat();
        end

        // Next drives
        ready_next = 1'b0;
        if (rst_core_n === 1'b1 && !out_ready_low) ready_next = timing_random.chance(out_ready_percent);
        drive_ingress();
        out_ready = ready_next;

        // Transfers at the coming rising edge
        if (judging && out_valid === 1'b1 && ready_next) take_beat();
        if (judging) check_progress();
        take_ingress(judging);

        capture_beat(prev_beat);
        prev_valid = rst_core_n === 1'b1 && out_valid === 1'b1;
        prev_ready = ready_next;
    end

    // APB side: pready is low exactly while the pclk domain is in reset
    always @(negedge pclk) begin
        if (presetn === 1'b0) preset_low_edges++;
        else preset_low_edges = 0;
        if (presetn === 1'b1) preset_high_edges++;
        else preset_high_edges = 0;
        if (preset_low_edges >= 4) preset_seen = 1;
        if (preset_low_edges >= 4 && apb_pready !== 1'b0) fail("apb_pready is high while presetn holds the APB side in reset");
        if (preset_seen && preset_high_edges >= 5 && apb_pready !== 1'b1) fail("apb_pready is low outside reset");
    end

    function automatic void core_reset_acted();
        core_reset_seen = 1;
        model.flush();
        model.active = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            rebuild[lane].clear();
            chunk_start[lane] = 1;
        end
        quiet = 1;
        ready_window = 0;
        ready_close_count = 0;
        progress_check = 0;
        prev_valid = 0;
    endfunction

    function automatic void capture_beat(beat target);
        target.last = out_end === 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            target.level[lane] = out_level[8*lane +: 8];
            target.validity[lane] = out_validity[2*lane +: 2];
            target.offset[lane] = out_offset[32*lane +: 32];
            target.value[lane] = out_value[64*lane +: 64];
        end
    endfunction

    function automatic void check_readys();
        for (int lane = 0; lane < LANES; lane++) begin
            if (in_lvl_ready[lane] !== 1'b0 || in_val_ready[lane] !== 1'b0) begin
                if (!ready_window || !model.active[lane]) begin
                    fail($sformatf("lane %0d: ready is %b/%b where no transfer may be accepted (enabled %0d, active %b)",
                                   lane, in_lvl_ready[lane], in_val_ready[lane], ready_window, model.active));
                end else if (col_iso === 1'b1 && lane >= FIRST_SWITCHED) begin
                    fail($sformatf("lane %0d: ready is high while col_iso is high", lane));
                end
            end
        end
        if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid is unknown");
        if (quiet && out_valid !== 1'b0) fail("out_valid is high while the core is idle, disabled or in reset");
    endfunction

    // A beat held by out_ready low must stay as it is, but for the clamped lanes
    function automatic void check_held_beat();
        if (!(prev_valid && !prev_ready)) return;
        if (out_valid !== 1'b1) begin
            fail("out_valid fell before the held beat was taken");
            return;
        end
        capture_beat(seen_beat);
        expected_beat.copy(prev_beat);
        if (col_iso === 1'b1) begin
            for (int lane = FIRST_SWITCHED; lane < LANES; lane++) begin
                expected_beat.level[lane] = ABSENT_LEVEL;
                expected_beat.validity[lane] = 0;
                expected_beat.offset[lane] = 0;
                expected_beat.value[lane] = 0;
            end
        end
        void'(expected_beat.compare(seen_beat, "held beat"));
    endfunction

    function automatic void take_beat();
        bit [LANES:0] shape;

        capture_beat(seen_beat);
        if ($isunknown({out_end, out_level, out_validity, out_offset, out_value})) begin
            fail($sformatf("beat %0d has unknown bits: %s", beats_taken, seen_beat.text()));
        end
        if (trace) $display("%0.3f ns beat %0d: %s", $realtime, beats_taken, seen_beat.text());
        if (!model.next(expected_beat)) begin
            fail($sformatf("beat %0d came out with no beat due: %s", beats_taken, seen_beat.text()));
        end else begin
            void'(expected_beat.compare(seen_beat, $sformatf("beat %0d", beats_taken)));
        end

        for (int lane = 0; lane < LANES; lane++) begin
            if (seen_beat.present(lane)) begin
                rebuild[lane].check_pin(lane, seen_beat.level[lane], seen_beat.validity[lane], seen_beat.offset[lane]);
            end
        end
        if (latency_watch) measure_latency();

        // Rebuild
        shape = {seen_beat.last, LANES'(0)};
        for (int lane = 0; lane < LANES; lane++) begin
            if (seen_beat.present(lane)) shape[lane] = 1;
            if (!rebuild_mask[lane]) continue;
            if (seen_beat.last) begin
                rebuild[lane].close(lane);
            end else if (seen_beat.present(lane)) begin
                rebuild[lane].add(seen_beat.level[lane], seen_beat.validity[lane],
                                  seen_beat.offset[lane], seen_beat.value[lane]);
            end
        end
        beat_shapes.push_back(shape);

        if (beats_taken == 0) first_beat_cycle = cycle;
        beats_taken++;
        if (seen_beat.last) begin
            if (ends_taken == 0) first_end_cycle = cycle;
            last_end_cycle = cycle;
            ends_taken++;
        end
    endfunction

    function automatic void note_accepted(int lane);
        if (accepted_count[lane] - measured_count[lane] == 256) fail($sformatf("lane %0d: more than 256 entries in flight", lane));
        accepted_cycles[lane][accepted_count[lane] % 256] = cycle;
        accepted_count[lane]++;
    endfunction

    function automatic void measure_latency();
        int latency;
        for (int lane = 0; lane < LANES; lane++) begin
            if (!seen_beat.present(lane)) continue;
            if (measured_count[lane] == accepted_count[lane]) begin
                fail($sformatf("lane %0d: an entry came out that was never accepted", lane));
                continue;
            end
            latency = int'(cycle - accepted_cycles[lane][measured_count[lane] % 256]);
            measured_count[lane]++;
            if (latency > latency_worst) latency_worst = latency;
            if (beats_taken == 0 && latency > latency_first) latency_first = latency;
            latency_count++;
            if (latency > 9) begin
                fail($sformatf("lane %0d: beat %0d taken %0d edges after its entry was accepted, the limit is nine",
                               lane, beats_taken, latency));
            end
        end
    endfunction

    // While the output buffer is empty and the model has a beat due, one must come
    function automatic void check_progress();
        if (progress_check && out_valid === 1'b0 && model.ready()) waiting_cycles++;
        else waiting_cycles = 0;
        if (waiting_cycles == 40) fail("no beat for 40 cycles although every active lane has its head");
    endfunction

    function automatic void take_ingress(bit judging);
        bit [15:0] word;
        for (int lane = 0; lane < LANES; lane++) begin
            level_taken[lane] = in_lvl_valid[lane] === 1'b1 && in_lvl_ready[lane] === 1'b1;
            value_taken[lane] = in_val_valid[lane] === 1'b1 && in_val_ready[lane] === 1'b1;
            if (level_taken[lane]) begin
                word = in_lvl_data[16*lane +: 16];
                source[lane].pop_word();
                if (judging) begin
                    model.lanes[lane].push_pair(word[7:0]);
                    model.lanes[lane].push_pair(word[15:8]);
                end
                if (latency_watch) begin
                    if (word[7:4] < REP_CHUNK_END) note_accepted(lane);
                    if (word[15:12] < REP_CHUNK_END) note_accepted(lane);
                end
                if (first_level_cycle[lane] < 0) first_level_cycle[lane] = cycle;
            end
            if (value_taken[lane]) begin
                source[lane].pop_value();
                if (judging) model.lanes[lane].push_value(in_val_data[64*lane +: 64]);
                if (first_value_cycle[lane] < 0) first_value_cycle[lane] = cycle;
            end
        end
    endfunction

    // A valid stays up until its transfer; a new one may wait a random gap
    function automatic void drive_ingress();
        logic [16*LANES-1:0] level_data;
        logic [LANES-1:0]    level_valid;
        logic [64*LANES-1:0] value_data;
        logic [LANES-1:0]    value_valid;

        level_data = in_lvl_data;
        level_valid = in_lvl_valid;
        value_data = in_val_data;
        value_valid = in_val_valid;
        for (int lane = 0; lane < LANES; lane++) begin
            if (source[lane].word_count() == 0) begin
                level_valid[lane] = 0;
            end else begin
                if (!(in_lvl_valid[lane] === 1'b1 && !level_taken[lane])) begin
                    level_valid[lane] = !source[lane].level_hold && !timing_random.chance(source[lane].level_gap);
                end
                level_data[16*lane +: 16] = source[lane].first_word();
            end
            if (source[lane].value_count() == 0) begin
                value_valid[lane] = 0;
            end else begin
                if (!(in_val_valid[lane] === 1'b1 && !value_taken[lane])) begin
                    value_valid[lane] = !source[lane].value_hold && !timing_random.chance(source[lane].value_gap);
                end
                value_data[64*lane +: 64] = source[lane].first_value();
            end
        end
        in_lvl_data = level_data;
        in_lvl_valid = level_valid;
        in_val_data = value_data;
        in_val_valid = value_valid;
    endfunction

    function automatic void reset_figures();
        beats_taken = 0;
        ends_taken = 0;
        first_beat_cycle = -1;
        first_end_cycle = -1;
        last_end_cycle = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            first_level_cycle[lane] = -1;
            first_value_cycle[lane] = -1;
        end
        beat_shapes.delete();
    endfunction

    // Test steps sit in a class, so that each task is compiled once rather than at every call
    class bench_steps;

        // APB master
        task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        input bit [3:0] strobe, output logic [31:0] read_data, output logic error);
            int waited;
            @(posedge pclk);
            request_psel = 1'b1;
            request_penable = 1'b0;
            request_pwrite = write;
            request_paddr = address;
            request_pwdata = write ? data : 32'h0;
            request_pstrb = write ? strobe : 4'h0;
            @(posedge pclk);
            request_penable = 1'b1;

            // Sample a quarter period before the rising edge that would complete the access
            waited = 0;
            forever begin
                #(7.5);
                if (apb_pready === 1'b1) break;
                waited++;
                if (waited == 300) begin
                    fail($sformatf("APB access to %03h never completed", address));
                    break;
                end
                @(posedge pclk);
            end
            read_data = apb_prdata;
            error = apb_pslverr;
            if (trace) $display("%0.3f ns APB %s %03h data %08h read %08h error %b", $realtime,
                                write ? "write" : "read", address, data, read_data, error);
            @(posedge pclk);
            request_psel = 1'b0;
            request_penable = 1'b0;
        endtask

        task set_core_reset_n(input bit value);
            request_rst_core_n = value;
            while (rst_core_n !== value) @(posedge clk_core);
        endtask

        task set_apb_reset_n(input bit value);
            request_presetn = value;
            while (presetn !== value) @(posedge clk_core);
        endtask

        task set_col_iso(input bit value);
            request_col_iso = value;
            while (col_iso !== value) @(posedge clk_core);
        endtask

        task reg_write(input bit [11:0] address, input bit [31:0] data,
                                 input bit error_expected = 0, input bit [3:0] strobe = 4'hF);
            logic [31:0] read_data;
            logic error;
            apb_access(1, address, data, strobe, read_data, error);
            if (error !== error_expected) begin
                fail($sformatf("write of %08h to %03h (strobes %b): pslverr %b, expected %0d",
                               data, address, strobe, error, error_expected));
            end
        endtask

        task reg_read(input bit [11:0] address, output bit [31:0] data, input bit error_expected = 0);
            logic [31:0] read_data;
            logic error;
            apb_access(0, address, 32'h0, 4'h0, read_data, error);
            if (error !== error_expected) begin
                fail($sformatf("read of %03h: pslverr %b, expected %0d", address, error, error_expected));
            end
            if (!error_expected && ^read_data === 1'bx) fail($sformatf("read of %03h returned %h", address, read_data));
            data = read_data;
        endtask

        task reg_expect(input bit [11:0] address, input bit [31:0] expected);
            bit [31:0] data;
            reg_read(address, data);
            if (data != expected) fail($sformatf("read of %03h gave %08h, expected %08h", address, data, expected));
        endtask

        task read_status(output bit [31:0] status);
            reg_read(REG_STATUS, status);
            if ((status & ~STATUS_USED) != 0) fail($sformatf("STATUS %08h has unused bits set", status));
        endtask

        task wait_status(input bit [31:0] mask, input bit [31:0] value, input int limit,
                                   output bit [31:0] status, input string what);
            int tries;
            tries = 0;
            forever begin
                read_status(status);
                if ((status & mask) == value) break;
                tries++;
                if (tries == limit) begin
                    fail($sformatf("STATUS stayed %08h for %0d reads waiting for %s", status, limit, what));
                    break;
                end
            end
        endtask

        function void check_status(bit [31:0] status, string where);
            bit [31:0] expected;
            bit [31:0] mask;
            mask = 32'h0;
            expected = 32'h0;
            mask[STATUS_CFG_VALID] = 1;
            expected[STATUS_CFG_VALID] = exp_cfg_valid;
            mask[STATUS_SCHEMA_ERR] = 1;
            expected[STATUS_SCHEMA_ERR] = exp_schema_err;
            mask[STATUS_ISO_ERR] = 1;
            expected[STATUS_ISO_ERR] = exp_iso_err;
            mask[11:8] = 4'hF;
            expected[11:8] = exp_cause;
            mask[16 +: LANES] = '1;
            expected[16 +: LANES] = exp_active;
            if ((status & mask) != expected) begin
                fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", where, status, expected, mask));
            end
        endfunction

        task wait_idle(input string where, input int limit = 100);
            bit [31:0] status;
            wait_status(32'h5, 32'h1, limit, status, {"IDLE after ", where});
            check_status(status, where);
        endtask

        task check_lane_cfg();
            if (!lane_cfg_known) return;
            for (int lane = 0; lane < LANES; lane++) reg_expect(REG_LANE_CFG + 12'(4 * lane), exp_lane_cfg[lane]);
        endtask

        task load_schema(schema tree, int nodes);
            for (int n = 1; n < MAX_NODES && n < tree.count; n++) begin
                reg_write(REG_NODE + 12'(4 * n), 32'(tree.node[n]));
                exp_node[n] = tree.node[n];
            end
            reg_write(REG_NODES, 32'(nodes));
            exp_nodes = 6'(nodes);
        endtask

        // Loads a schema and commits it; the walker model decides the outcome
        task commit(schema tree, int cause_intended, int nodes = -1);
            bit [31:0] status;
            int cause;

            if (nodes < 0) nodes = tree.count;
            load_schema(tree, nodes);
            cause = walker.walk(tree, nodes, col_iso === 1'b1);
            if (cause != cause_intended) fail($sformatf("bench schema gives cause %0d, meant %0d", cause, cause_intended));

            reg_write(REG_COMMIT, 32'h1);
            if (cause == 0) begin
                read_status(status);
                if (!status[STATUS_BUSY] || status[STATUS_CFG_VALID]) begin
                    fail($sformatf("STATUS %08h right after COMMIT: BUSY must be set and CFG_VALID clear", status));
                end
            end
            wait_status(32'h1 << STATUS_BUSY, 32'h0, 200, status, "the walker");

            if (cause == 0) begin
                exp_cfg_valid = 1;
                exp_schema_err = 0;
                exp_cause = 0;
                exp_iso_err = 0;
                exp_active = walker.active;
                lane_cfg_known = 1;
                model.active = walker.active;
                rebuild_mask = walker.active;
                for (int lane = 0; lane < LANES; lane++) begin
                    exp_lane_cfg[lane] = walker.settings[lane].pack();
                    model.lanes[lane].settings.copy(walker.settings[lane]);
                    rebuild[lane].settings.copy(walker.settings[lane]);
                end
            end else begin
                exp_schema_err = 1;
                exp_cause = 4'(cause);
            end
            check_status(status, $sformatf("COMMIT with cause %0d", cause));
            if (!status[STATUS_IDLE]) fail("IDLE fell during a COMMIT while disabled");
            check_lane_cfg();
        endtask

        task enable_core();
            bit [31:0] status;
            ready_window = exp_cfg_valid;
            ready_close_count = 0;
            quiet = !exp_cfg_valid;
            reg_write(REG_CTRL, 32'h1);
            exp_enable = 1;
            progress_check = exp_cfg_valid;
            waiting_cycles = 0;
            if (exp_cfg_valid) begin
                wait_status(32'h5, 32'h0, 20, status, "the core to follow ENABLE");
                check_status(status, "enable");
            end
        endtask

        // Clears what the bench holds once the core has flushed
        function void flush_bench();
            model.flush();
            for (int lane = 0; lane < LANES; lane++) begin
                source[lane].clear();
                rebuild[lane].clear();
                    chunk_start[lane] = 1;
            end
            quiet = 1;
        endfunction

        task disable_core(input int limit = 100);
            progress_check = 0;
            reg_write(REG_CTRL, 32'h0);
            exp_enable = 0;
            ready_close_count = 10;
            wait_idle("disable", limit);
            flush_bench();
        endtask

        // Traffic
        function void send_record(int lane, record made);
            made.chunk_start = chunk_start[lane];
            chunk_start[lane] = 0;
            rebuild[lane].expect_record(made);
            foreach (made.entries[n]) begin
                source[lane].push_pair({made.entries[n].rep, made.entries[n].def}, content_random, empty_percent);
                if (model.lanes[lane].settings.defined(made.entries[n].def)) begin
                    source[lane].push_value(made.entries[n].value);
                end
            end
        endfunction

        function void send_entries(int lane, bit [7:0] levels[$]);
            record made;
            entry_t entry;
            made = new();
            foreach (levels[n]) begin
                entry.rep = levels[n][7:4];
                entry.def = levels[n][3:0];
                entry.value = model.lanes[lane].settings.defined(entry.def) ? content_random.next() : 64'h0;
                made.entries.push_back(entry);
            end
            send_record(lane, made);
        endfunction

        function void send_chunk_end(int lane);
            source[lane].push_pair({4'(REP_CHUNK_END), 4'(content_random.below(16))}, content_random, empty_percent);
            chunk_start[lane] = 1;
        endfunction

        function void seal(int lane);
            source[lane].seal(content_random);
        endfunction

        function void set_gaps(int level_gap, int value_gap);
            for (int lane = 0; lane < LANES; lane++) begin
                source[lane].level_gap = level_gap;
                source[lane].value_gap = value_gap;
            end
        endfunction

        // Every active lane sends the same number of record slots, so that all records can leave
        function void queue_traffic(bit [LANES-1:0] lanes, int records, int max_entries,
                                              int chunk_percent, int double_percent);
            int slots[LANES];
            bit closed[LANES];
            int most;
            most = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                slots[lane] = 0;
                closed[lane] = 0;
                if (!lanes[lane]) continue;
                for (int n = 0; n < records; n++) begin
                    send_record(lane, make_record(model.lanes[lane].settings, content_random, max_entries, full_percent));
                    slots[lane]++;
                    closed[lane] = 0;
                    if (content_random.chance(chunk_percent)) begin
                        send_chunk_end(lane);
                        closed[lane] = 1;
                        if (content_random.chance(double_percent)) begin
                            send_chunk_end(lane);
                            slots[lane]++;
                        end
                    end
                end
                if (slots[lane] > most) most = slots[lane];
            end

            // A chunk end right after a record is free; each further one costs the lane a record
            for (int lane = 0; lane < LANES; lane++) begin
                if (!lanes[lane]) continue;
                if (!closed[lane]) send_chunk_end(lane);
                for (int n = slots[lane]; n < most; n++) send_chunk_end(lane);
                seal(lane);
            end
        endfunction

        function bit drained();
            for (int lane = 0; lane < LANES; lane++) begin
                if (model.active[lane] && !source[lane].empty()) return 0;
                if (rebuild_mask[lane] && rebuild[lane].waiting() > 0) return 0;
            end
            return out_valid !== 1'b1 && !model.ready();
        endfunction

        task wait_drained(input string where, input int limit = 20000);
            int waited;
            waited = 0;
            while (!drained()) begin
                @(posedge clk_core);
                waited++;
                if (waited == limit) begin
                    fail($sformatf("%s: traffic did not drain in %0d cycles", where, limit));
                    for (int lane = 0; lane < LANES; lane++) begin
                        $display("  lane %0d: %0d words and %0d values unsent, %0d records unseen, model holds %0d entries and %0d values, head %s",
                                 lane, source[lane].word_count(), source[lane].value_count(),
                                 rebuild[lane].waiting(), model.lanes[lane].entry_count(),
                                 model.lanes[lane].value_count(), model.lanes[lane].head().name());
                    end
                    return;
                end
            end
            repeat (4) @(posedge clk_core);
            for (int lane = 0; lane < LANES; lane++) begin
                if (model.active[lane] && (model.lanes[lane].entry_count() > 0 || model.lanes[lane].value_count() > 0)) begin
                    fail($sformatf("%s: lane %0d keeps %0d entries and %0d values after the traffic",
                                   where, lane, model.lanes[lane].entry_count(), model.lanes[lane].value_count()));
                end
            end
        endtask

        // Schemas
        function schema flat_schema(bit [LANES-1:0] lanes);
            schema tree;
            tree = new();
            for (int lane = 0; lane < LANES; lane++) begin
                if (lanes[lane]) void'(tree.add(0, NODE_REQUIRED, 1, lane));
            end
            return tree;
        endfunction

        // Random tree: each leaf hangs below the root or below an earlier group
        function schema random_schema(bit [LANES-1:0] lanes, int most_reps);
            schema tree;
            int groups[$];
            int reps[MAX_NODES];
            int order[$];
            int parent;
            int kind;
            int added;
            int index;
            int swap;

            tree = new();
            reps[0] = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (lanes[lane]) order.push_back(lane);
            end
            for (int n = order.size() - 1; n > 0; n--) begin
                index = content_random.below(n + 1);
                swap = order[n];
                order[n] = order[index];
                order[index] = swap;
            end

            foreach (order[k]) begin
                parent = 0;
                if (groups.size() > 0 && content_random.chance(40)) parent = groups[content_random.below(groups.size())];
                added = content_random.range(0, 3);
                for (int n = 0; n <= added; n++) begin
                    case (content_random.below(3))
                        0: kind = NODE_REQUIRED;
                        1: kind = NODE_OPTIONAL;
                        default: kind = NODE_REPEATED;
                    endcase
                    if (kind == NODE_REPEATED && reps[parent] >= most_reps) kind = NODE_OPTIONAL;
                    index = tree.add(parent, kind, n == added, order[k]);
                    reps[index] = reps[parent] + (kind == NODE_REPEATED ? 1 : 0);
                    if (n < added) groups.push_back(index);
                    parent = index;
                end
            end
            return tree;
        endfunction

        function void pin(int lane, bit [7:0] level, bit [1:0] validity, bit [31:0] offset);
            rebuild[lane].pin(level, validity, offset);
        endfunction

        // Reset and start
        task start_up();
            bit [31:0] status;

            wait_core(12);
            set_core_reset_n(1);
            wait_pclk(3);
            set_apb_reset_n(1);
            wait_pclk(4);
            wait_status(32'h7, 32'h1, 50, status, "IDLE after reset");
            exp_enable = 0;
            exp_nodes = 0;
            foreach (exp_node[n]) exp_node[n] = 0;
            exp_cfg_valid = 0;
            exp_active = 0;
            exp_schema_err = 0;
            exp_cause = 0;
            exp_iso_err = 0;
            lane_cfg_known = 0;
            check_status(status, "reset");
        endtask

        task wait_beats(input int count);
            int target;
            int waited;
            target = beats_taken + count;
            waited = 0;
            while (beats_taken < target) begin
                @(posedge clk_core);
                waited++;
                if (waited == 20000) begin
                    fail($sformatf("%0d beats did not come", count));
                    return;
                end
            end
        endtask

        task wait_core(input int cycles);
            repeat (cycles) @(posedge clk_core);
        endtask

        task wait_pclk(input int cycles);
            repeat (cycles) @(posedge pclk);
        endtask


        // Sustained stream of one-entry records on every lane
        task run_workload();
            longint accepted;
            int latency;
            int records;
            int cycles;

            commit(flat_schema('1), 0);
            set_gaps(0, 0);
            out_ready_percent = 100;
            empty_percent = 0;
            queue_traffic('1, 2000, 1, 0, 0);
            reset_figures();
            enable_core();
            wait_drained("workload", 20000);

            accepted = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (first_level_cycle[lane] > accepted) accepted = first_level_cycle[lane];
                if (first_value_cycle[lane] > accepted) accepted = first_value_cycle[lane];
            end
            latency = int'(first_beat_cycle - accepted);
            records = ends_taken - 1;
            cycles = int'(last_end_cycle - first_end_cycle);
            $display("FIGURE workload_cycles %0d", cycles);
            $display("FIGURE workload_records %0d", records);
            $display("FIGURE latency_cycles %0d", latency);
            if (records != 2000 - 1) fail($sformatf("workload: %0d records ended, expected %0d", ends_taken, 2000));
            if (cycles > 2 * records) fail($sformatf("workload: %0d cycles for %0d records, more than two a record", cycles, records));
            if (latency > 9 || latency < 1) fail($sformatf("workload: latency %0d cycles, the limit is nine", latency));
            disable_core();
        endtask

        // One entry a beat, the other pair an empty slot. Odd lanes carry the entry in pair 1.
        function void send_single(int lane, bit [7:0] pair);
            bit [7:0] empty;
            empty = {4'(REP_EMPTY), 4'(content_random.below(16))};
            if (lane % 2 == 0) begin
                source[lane].add_pair(pair);
                source[lane].add_pair(empty);
            end else begin
                source[lane].add_pair(empty);
                source[lane].add_pair(pair);
            end
        endfunction

        // One-pair beats back to back into empty queues
        task run_latency();
            schema tree;
            int kinds[$];
            record made;
            int entries;
            int waited;

            tree = new();
            kinds = '{NODE_REPEATED};
            for (int lane = 0; lane < LANES; lane++) void'(tree.add_path(0, kinds, lane));
            commit(tree, 0);
            set_gaps(0, 0);
            out_ready_percent = 100;
            full_percent = 80;

            // Every lane sends the same records, each closed by a chunk end. A record of n entries
            // then takes n + 1 pairs in and n + 1 beats out, so no queue builds up behind the merge.
            entries = 0;
            for (int n = 0; n < 24; n++) begin
                made = make_record(model.lanes[0].settings, content_random, 1 + n % 6, full_percent);
                for (int lane = 0; lane < LANES; lane++) begin
                    made.chunk_start = 1;
                    rebuild[lane].expect_record(made);
                    foreach (made.entries[k]) begin
                        send_single(lane, {made.entries[k].rep, made.entries[k].def});
                        if (model.lanes[lane].settings.defined(made.entries[k].def)) begin
                            source[lane].push_value(made.entries[k].value);
                        end
                    end
                    send_single(lane, {4'(REP_CHUNK_END), 4'(content_random.below(16))});
                end
                entries += LANES * made.entries.size();
            end

            // Start every lane at one edge once all readys are up
            for (int lane = 0; lane < LANES; lane++) begin
                source[lane].level_hold = 1;
                source[lane].value_hold = 1;
                accepted_count[lane] = 0;
                measured_count[lane] = 0;
            end
            latency_first = 0;
            latency_worst = 0;
            latency_count = 0;
            latency_watch = 1;
            reset_figures();
            enable_core();
            waited = 0;
            while (!(in_lvl_ready === '1 && in_val_ready === '1) && waited < 100) begin
                @(posedge clk_core);
                waited++;
            end
            if (waited == 100) fail("latency: the readys did not all rise");
            for (int lane = 0; lane < LANES; lane++) begin
                source[lane].level_hold = 0;
                source[lane].value_hold = 0;
            end
            wait_drained("latency");
            latency_watch = 0;

            if (latency_count != entries) fail($sformatf("latency: %0d entries measured of %0d sent", latency_count, entries));
            $display("latency: first entry %0d edges, worst %0d over %0d entries, planned 8, limit 9",
                     latency_first, latency_worst, latency_count);
            $display("FIGURE latency_cycles %0d", latency_worst);
            disable_core();
        endtask

        // Random nested records with gaps and back-pressure
        task run_random();
            bit [LANES-1:0] lanes;

            for (int phase = 0; phase < 3; phase++) begin
                lanes = '1;
                if (phase > 0) begin
                    lanes = LANES'(content_random.below(1 << LANES));
                    if (lanes == 0) lanes = 6'b100101;
                end
                commit(random_schema(lanes, 4), 0);
                set_gaps(content_random.range(0, 60), content_random.range(0, 60));
                out_ready_percent = content_random.range(30, 100);
                empty_percent = content_random.range(0, 30);
                full_percent = content_random.range(30, 90);
                queue_traffic(lanes, 250, 6, 15, 20);
                enable_core();
                wait_drained($sformatf("random phase %0d", phase));
                disable_core();
            end
        endtask

        // Fixed cases: deep columns, the offset example and the merge example
        task run_nesting();
            schema tree;
            int kinds[$];
            bit [7:0] levels[$];

            // Lane 0 is a required list<list<list<int64>>>
            tree = new();
            kinds = '{NODE_REPEATED, NODE_REPEATED, NODE_REPEATED};
            void'(tree.add_path(0, kinds, 0));
            // Lane 1 has four list levels and two optional groups
            kinds = '{NODE_OPTIONAL, NODE_REPEATED, NODE_REPEATED, NODE_OPTIONAL, NODE_REPEATED, NODE_REPEATED};
            void'(tree.add_path(0, kinds, 1));
            // Lane 2 is the column of the offset example
            kinds = '{NODE_REPEATED, NODE_REPEATED};
            void'(tree.add_path(0, kinds, 2));
            kinds = '{NODE_OPTIONAL};
            void'(tree.add_path(0, kinds, 3));
            kinds = '{NODE_REPEATED, NODE_OPTIONAL};
            void'(tree.add_path(0, kinds, 4));
            kinds = '{NODE_REQUIRED};
            void'(tree.add_path(0, kinds, 5));
            commit(tree, 0);
            if (exp_lane_cfg[1] != 32'h8065_3264) fail($sformatf("bench: lane 1 settings %08h", exp_lane_cfg[1]));

            set_gaps(20, 20);
            out_ready_percent = 80;
            empty_percent = 20;
            full_percent = 60;

            // Records [[[1, 2]]], [[[1], [2]]] and [[[1]], [[2]]], each in its own chunk
            for (int n = 0; n < 3; n++) begin
                levels = '{8'h03, n == 0 ? 8'h33 : n == 1 ? 8'h23 : 8'h13};
                send_entries(0, levels);
                send_chunk_end(0);
                pin(0, 8'h03, 2'b11, 0);
                pin(0, levels[1], 2'b11, 1);
            end

            // Depth four: full, every level repeated, then each kind of missing level
            levels = '{8'h06, 8'h46, 8'h36, 8'h26, 8'h16};
            send_entries(1, levels);
            levels = '{8'h00};
            send_entries(1, levels);
            levels = '{8'h02, 8'h13, 8'h14, 8'h25, 8'h36, 8'h46};
            send_entries(1, levels);

            // The offset example: [[1, 2], [3]], [[4]], [] and [[]]
            levels = '{8'h02, 8'h22, 8'h12};
            send_entries(2, levels);
            levels = '{8'h02};
            send_entries(2, levels);
            levels = '{8'h00};
            send_entries(2, levels);
            pin(2, 8'h02, 2'b11, 0);
            pin(2, 8'h22, 2'b11, 1);
            pin(2, 8'h12, 2'b11, 2);
            pin(2, 8'h02, 2'b11, 3);
            pin(2, 8'h00, 2'b00, 3);
            pin(2, 8'h01, 2'b00, 4);

            // Other lengths on the other lanes
            for (int lane = 3; lane < LANES; lane++) begin
                for (int n = 0; n < 3; n++) begin
                    send_record(lane, make_record(model.lanes[lane].settings, content_random, 5, full_percent));
                end
            end

            // Fourth record everywhere, then random ones
            levels = '{8'h01};
            send_entries(1, levels);
            send_entries(2, levels);
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane != 1 && lane != 2) send_record(lane, make_record(model.lanes[lane].settings, content_random, 8, full_percent));
            end
            queue_traffic('1, 40, 8, 10, 10);

            // Lane 4 starts late
            source[4].level_hold = 1;
            enable_core();
            wait_core(300);
            if (beats_taken != 0) fail("beats left while lane 4 had sent nothing");
            source[4].level_hold = 0;
            wait_drained("nesting");
            for (int lane = 0; lane < LANES; lane++) begin
                if (rebuild[lane].pins_left() > 0) fail($sformatf("lane %0d: %0d pinned entries never came out", lane, rebuild[lane].pins_left()));
            end
            disable_core();

            // The merge example: lane 0 sends [a, b] and [c], lane 1 sends [x] and [y] late
            tree = new();
            kinds = '{NODE_REPEATED};
            void'(tree.add_path(0, kinds, 0));
            void'(tree.add_path(0, kinds, 1));
            commit(tree, 0);
            levels = '{8'h01, 8'h11};
            send_entries(0, levels);
            levels = '{8'h01};
            send_entries(0, levels);
            send_entries(1, levels);
            send_entries(1, levels);
            for (int lane = 0; lane < 2; lane++) begin
                send_chunk_end(lane);
                seal(lane);
            end
            source[1].level_hold = 1;
            reset_figures();
            enable_core();
            wait_core(60);
            source[1].level_hold = 0;
            wait_drained("merge example");
            if (beat_shapes.size() != 5 || beat_shapes[0] != (LANES+1)'(2'b11) || beat_shapes[1] != (LANES+1)'(1'b1) ||
                beat_shapes[2] != (LANES+1)'(1) << LANES || beat_shapes[3] != (LANES+1)'(2'b11) ||
                beat_shapes[4] != (LANES+1)'(1) << LANES) begin
                fail($sformatf("merge example: %0d beats, or lanes and ends out of place, against five expected", beat_shapes.size()));
            end
            disable_core();
        endtask

        // Walker, registers and every PSLVERR case
        task run_schema();
            schema tree;
            int kinds[$];
            int group;
            bit [31:0] data;
            bit [11:0] bad_addresses[$];

            // Reset values
            reg_expect(REG_CTRL, 0);
            reg_expect(REG_NODES, 0);
            reg_expect(REG_COMMIT, 0);
            for (int n = 0; n < MAX_NODES; n++) reg_expect(REG_NODE + 12'(4 * n), 0);

            // Addresses outside the table
            bad_addresses = '{12'h010, 12'h014, 12'h03C, 12'(REG_LANE_CFG + 4 * LANES), 12'h05C, 12'h060, 12'h0FC, 12'h180, 12'h200, 12'hFFC};
            foreach (bad_addresses[k]) begin
                reg_read(bad_addresses[k], data, 1);
                reg_write(bad_addresses[k], 32'hFFFF_FFFF, 1);
            end
            reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
            reg_write(REG_LANE_CFG, 32'hFFFF_FFFF, 1);
            reg_write(REG_LANE_CFG + 12'h14, 32'h1, 1);

            // Strobes
            reg_write(REG_NODES, 32'h5, 1, 4'b1110);
            reg_write(REG_NODES, 32'h5, 1, 4'b0111);
            reg_write(REG_NODES, 32'h5, 1, 4'b0000);
            reg_write(REG_NODE + 12'h14, 32'h7FF, 1, 4'b1101);
            reg_write(REG_CTRL, 32'h1, 1, 4'b1011);
            reg_write(REG_COMMIT, 32'h1, 1, 4'b0001);
            reg_expect(REG_NODES, 0);
            reg_expect(REG_NODE + 12'h14, 0);
            reg_expect(REG_CTRL, 0);
            wait_idle("strobe errors");

            // Field widths and the ignored address bits
            reg_write(REG_NODES | 12'h3, 32'hFFFF_FFFF);
            reg_expect(REG_NODES | 12'h2, 32'h3F);
            reg_write(REG_CTRL, 32'hFFFF_FFFE);
            reg_expect(REG_CTRL, 0);
            for (int n = 0; n < MAX_NODES; n++) reg_write(REG_NODE + 12'(4 * n), 32'hFFFF_F800 | 32'((n * 173) & 12'h7FF));
            for (int n = 0; n < MAX_NODES; n++) reg_expect(REG_NODE + 12'(4 * n), 32'((n * 173) & 12'h7FF));
            reg_write(REG_NODE + 12'h7C, 32'hFFFF_FFFF);
            reg_expect(REG_NODE + 12'h7C, 32'h7FF);
            reg_expect(REG_COMMIT, 0);

            // A rejected COMMIT before any accepted one
            tree = flat_schema(6'b000111);
            commit(tree, 1, 0);
            commit(tree, 1, 33);

            // Deep settings: fifteen definition levels and four list levels on lane 0
            tree = new();
            kinds = '{};
            for (int n = 0; n < 11; n++) kinds.push_back(NODE_OPTIONAL);
            for (int n = 0; n < 4; n++) kinds.push_back(NODE_REPEATED);
            void'(tree.add_path(0, kinds, 0));
            void'(tree.add(5, NODE_REQUIRED, 1, 1));
            void'(tree.add(0, NODE_REPEATED, 1, 2));
            kinds = '{NODE_REPEATED, NODE_OPTIONAL, NODE_REPEATED};
            void'(tree.add_path(0, kinds, 3));
            group = tree.add(0, NODE_OPTIONAL, 0, 0);
            group = tree.add(group, NODE_REQUIRED, 0, 0);
            void'(tree.add(group, NODE_REPEATED, 1, 5));
            commit(tree, 0);
            if (exp_lane_cfg[0] != 32'h80FE_DCF4 || exp_lane_cfg[4] != 0 || exp_lane_cfg[3] != 32'h8000_3132) begin
                fail("bench: deep schema settings");
            end

            // Each cause after an accepted COMMIT keeps the settings
            tree = flat_schema('1);
            tree.node[3][4:0] = 5'd3;
            tree.node[3][6:5] = 2'd3;
            commit(tree, 2);
            tree = flat_schema('1);
            tree.node[4][4:0] = 5'd9;
            commit(tree, 2);
            tree = flat_schema('1);
            tree.node[2][6:5] = 2'd3;
            tree.node[5][4:0] = 5'd1;
            commit(tree, 3);
            tree = flat_schema('1);
            tree.node[5][4:0] = 5'd1;
            tree.node[5][6:5] = 2'd2;
            commit(tree, 4);

            tree = new();
            group = 0;
            for (int n = 0; n < 5; n++) group = tree.add(group, NODE_REPEATED, 0, 0);
            void'(tree.add(group, NODE_REQUIRED, 1, 0));
            commit(tree, 5);

            tree = new();
            kinds = '{};
            for (int n = 0; n < 16; n++) kinds.push_back(NODE_OPTIONAL);
            void'(tree.add_path(0, kinds, 1));
            commit(tree, 6);
            tree = new();
            kinds = '{};
            for (int n = 0; n < 15; n++) kinds.push_back(NODE_OPTIONAL);
            kinds.push_back(NODE_REQUIRED);
            void'(tree.add_path(0, kinds, 1));
            group = tree.add(0, NODE_REPEATED, 1, 7);
            commit(tree, 7);

            tree = flat_schema(6'b011111);
            tree.node[2][10:8] = 3'(LANES);
            tree.node[3][10:8] = 3'd0;
            commit(tree, 7);
            tree = flat_schema(6'b011111);
            tree.node[4][10:8] = 3'd1;
            commit(tree, 9);
            tree = flat_schema(6'b000011);
            void'(tree.add(0, NODE_OPTIONAL, 0, 0));
            void'(tree.add(3, NODE_REPEATED, 1, 1));
            commit(tree, 9);

            // Check 8, with col_iso high while disabled and no switched lane active
            commit(flat_schema(6'b000111), 0);
            set_col_iso(1);
            wait_core(8);
            commit(flat_schema(6'b001111), 8);
            tree = flat_schema(6'b000011);
            void'(tree.add(0, NODE_REQUIRED, 1, LANES));
            commit(tree, 7);
            tree = flat_schema(6'b100011);
            tree.node[2][10:8] = 3'd5;
            commit(tree, 8);
            commit(flat_schema(6'b000111), 0);
            set_col_iso(0);
            wait_core(8);

            // The largest schema: 32 nodes, only the root and one leaf
            tree = new();
            group = 0;
            for (int n = 1; n < 31; n++) group = tree.add(group, n % 7 == 0 ? NODE_REPEATED : NODE_REQUIRED, 0, 0);
            void'(tree.add(group, NODE_OPTIONAL, 1, 4));
            commit(tree, 0);

            // Writes while the walker runs
            tree = flat_schema(6'b001100);
            for (int n = tree.count; n < MAX_NODES; n++) void'(tree.add(0, NODE_REQUIRED, 0, 0));
            load_schema(tree, tree.count);
            reg_write(REG_COMMIT, 32'h1);
            reg_write(REG_CTRL, 32'h1, 1);
            reg_write(REG_NODES, 32'h2, 1);
            reg_write(REG_NODE + 12'h8, 32'h0, 1);
            reg_write(REG_COMMIT, 32'h1, 1);
            reg_expect(REG_CTRL, 0);
            reg_expect(REG_NODES, 32'(MAX_NODES));
            reg_expect(REG_NODE + 12'h8, 32'(tree.node[2]));
            void'(walker.walk(tree, tree.count, 0));
            wait_status(32'h1 << STATUS_BUSY, 32'h0, 100, data, "the walker");
            exp_cfg_valid = 1;
            exp_active = 6'b001100;
            for (int lane = 0; lane < LANES; lane++) begin
                exp_lane_cfg[lane] = walker.settings[lane].pack();
                model.lanes[lane].settings.copy(walker.settings[lane]);
                rebuild[lane].settings.copy(walker.settings[lane]);
            end
            model.active = walker.active;
            rebuild_mask = walker.active;
            check_status(data, "COMMIT under writes");
            check_lane_cfg();

            // Writes while enabled
            enable_core();
            reg_write(REG_NODES, 32'h3, 1);
            reg_write(REG_NODE + 12'h4, 32'h0, 1);
            reg_write(REG_COMMIT, 32'h1, 1);
            reg_write(REG_CTRL, 32'h1);
            reg_expect(REG_CTRL, 1);
            reg_expect(REG_NODES, 32'(MAX_NODES));
            reg_expect(REG_NODE + 12'h4, 32'(tree.node[1]));
            read_status(data);
            check_status(data, "writes while enabled");
            queue_traffic(6'b001100, 10, 4, 10, 0);
            wait_drained("schema traffic");
            disable_core();

            // Only the root: no lane active
            tree = new();
            commit(tree, 0);
            enable_core();
            wait_core(50);
            disable_core();
        endtask

        // COMMIT with ENABLE at once, then a rejected COMMIT
        task run_commit();
            schema first;
            schema second;
            bit [31:0] status;

            first = random_schema('1, 3);
            commit(first, 0);
            set_gaps(10, 10);
            out_ready_percent = 90;
            empty_percent = 10;
            full_percent = 70;
            queue_traffic('1, 30, 5, 10, 0);
            enable_core();
            wait_drained("first schema");
            disable_core();

            // Every sender is valid while the walker runs; ENABLE on the next access is refused
            second = random_schema('1, 4);
            load_schema(second, second.count);
            void'(walker.walk(second, second.count, 0));
            for (int lane = 0; lane < LANES; lane++) begin
                model.lanes[lane].settings.copy(walker.settings[lane]);
                rebuild[lane].settings.copy(walker.settings[lane]);
            end
            set_gaps(0, 0);
            queue_traffic('1, 30, 6, 10, 0);
            wait_core(4);
            reg_write(REG_COMMIT, 32'h1);
            reg_write(REG_CTRL, 32'h1, 1);
            read_status(status);
            if (!status[STATUS_BUSY] || status[STATUS_CFG_VALID]) fail($sformatf("STATUS %08h during the walk", status));
            wait_status(32'h1 << STATUS_BUSY, 32'h0, 200, status, "the walker");
            exp_cfg_valid = 1;
            exp_active = walker.active;
            model.active = walker.active;
            rebuild_mask = walker.active;
            for (int lane = 0; lane < LANES; lane++) exp_lane_cfg[lane] = walker.settings[lane].pack();
            check_status(status, "COMMIT then ENABLE");
            check_lane_cfg();
            reset_figures();
            enable_core();
            wait_drained("second schema");
            disable_core();

            // A rejected COMMIT keeps the second settings
            first = flat_schema('1);
            first.node[6][10:8] = 3'd0;
            commit(first, 9);
            if (!exp_cfg_valid) fail("bench: CFG_VALID");
            set_gaps(30, 30);
            out_ready_percent = 60;
            queue_traffic('1, 30, 6, 10, 10);
            enable_core();
            wait_drained("old settings");

            // Schema writes and COMMIT while enabled change nothing
            reg_write(REG_NODE + 12'h4, 32'h0, 1);
            reg_write(REG_NODES, 32'h1, 1);
            reg_write(REG_COMMIT, 32'h1, 1);
            reg_expect(REG_NODE + 12'h4, 32'(first.node[1]));
            reg_expect(REG_NODES, 32'(first.count));
            read_status(status);
            check_status(status, "writes while enabled");
            queue_traffic('1, 20, 6, 10, 10);
            wait_drained("after refused writes");
            disable_core();
        endtask

        // Disable in mid-record with a beat held
        task run_flush();
            bit [31:0] status;
            schema tree;
            int kinds[$];

            tree = new();
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane % 2 == 0) kinds = '{NODE_REPEATED, NODE_OPTIONAL};
                else kinds = '{NODE_OPTIONAL, NODE_REPEATED, NODE_REPEATED};
                void'(tree.add_path(0, kinds, lane));
            end
            commit(tree, 0);
            set_gaps(0, 0);
            out_ready_percent = 100;
            empty_percent = 10;
            full_percent = 80;
            queue_traffic('1, 60, 12, 10, 0);
            enable_core();

            // Hold a beat in the middle of a record
            wait_beats(40);
            while (!model.open) @(posedge clk_core);
            @(posedge clk_core);
            out_ready_low = 1;
            wait_core(20);
            if (out_valid !== 1'b1) fail("no beat is held");
            progress_check = 0;
            reg_write(REG_CTRL, 32'h0);
            exp_enable = 0;
            ready_close_count = 10;

            // Refused while the flush waits for the held beat
            reg_write(REG_CTRL, 32'h1, 1);
            reg_write(REG_COMMIT, 32'h1, 1);
            reg_write(REG_NODES, 32'h2, 1);
            reg_write(REG_NODE + 12'h8, 32'h0, 1);
            reg_expect(REG_CTRL, 0);
            reg_expect(REG_NODES, 32'(tree.count));
            reg_expect(REG_NODE + 12'h8, 32'(tree.node[2]));
            read_status(status);
            if (!status[STATUS_BUSY] || status[STATUS_IDLE]) fail($sformatf("STATUS %08h while a beat is held", status));
            check_status(status, "flush with a held beat");
            if (out_valid !== 1'b1) fail("the held beat is gone before it was taken");

            // Release the beat and wait for IDLE
            out_ready_low = 0;
            wait_idle("flush");
            flush_bench();
            wait_core(20);

            // A clean record in a new chunk
            queue_traffic('1, 20, 8, 10, 0);
            enable_core();
            wait_drained("after the flush");
            disable_core();
        endtask

        // Each stall, then disable, a bounded wait for IDLE, COMMIT and a clean record
        task run_stall();
            schema tree;
            int kinds[$];
            record made;

            tree = new();
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane < FIRST_SWITCHED) kinds = '{NODE_REPEATED};
                else kinds = '{NODE_REQUIRED};
                void'(tree.add_path(0, kinds, lane));
            end
            set_gaps(10, 10);
            out_ready_percent = 90;
            empty_percent = 10;
            full_percent = 100;

            for (int cause = 0; cause < 3; cause++) begin
                commit(tree, 0);
                for (int n = 0; n < 10; n++) begin
                    for (int lane = 0; lane < LANES; lane++) begin
                        send_record(lane, make_record(model.lanes[lane].settings, content_random, 4, full_percent));
                    end
                end
                case (cause)
                    // A value that never comes
                    0: begin
                        for (int lane = 0; lane < LANES; lane++) begin
                            send_record(lane, make_record(model.lanes[lane].settings, content_random, 3, full_percent));
                            if (lane == 1) source[lane].drop_last_value();
                            send_chunk_end(lane);
                        end
                    end
                    // A stream that stops in mid-record
                    1: begin
                        for (int lane = 0; lane < LANES; lane++) begin
                            if (lane == 2) continue;
                            send_record(lane, make_record(model.lanes[lane].settings, content_random, 3, full_percent));
                            send_chunk_end(lane);
                        end
                        source[2].push_pair(8'h01, content_random, 0);
                        source[2].push_value(64'h1234);
                        source[2].push_pair(8'h11, content_random, 0);
                        source[2].push_value(64'h5678);
                    end
                    // Levels far ahead of their values
                    default: begin
                        for (int n = 0; n < 200; n++) begin
                            source[0].push_pair(n % 3 == 0 ? 8'h01 : 8'h11, content_random, 0);
                            source[0].push_value(content_random.next());
                        end
                        source[0].value_hold = 1;
                    end
                endcase
                for (int lane = 0; lane < LANES; lane++) seal(lane);
                enable_core();
                wait_core(600);
                if (out_valid !== 1'b0 || model.ready()) fail($sformatf("bench: stall %0d did not stall the merge", cause));
                if (cause == 1 && !model.open) fail("bench: the stopped stream left no record open");
                if (cause == 2 && in_lvl_ready[0] !== 1'b0) fail("lane 0 still takes levels with 128 entries waiting for values");
                if (cause == 2 && in_val_ready[0] !== 1'b1) fail("lane 0 refuses values while its levels wait for them");
                disable_core(60);
                wait_core(10);
            end

            commit(tree, 0);
            queue_traffic('1, 10, 4, 10, 0);
            enable_core();
            wait_drained("after the stalls");
            disable_core();
        endtask

        // Each reset alone in mid-traffic, with an access in the first cycle after it
        task run_reset();
            schema tree;
            bit [31:0] status;
            logic [31:0] data;
            logic error;

            tree = random_schema('1, 4);
            commit(tree, 0);
            set_gaps(20, 20);
            out_ready_percent = 70;
            empty_percent = 10;
            full_percent = 70;
            queue_traffic('1, 200, 6, 10, 0);
            enable_core();
            wait_beats(100);

            // Core reset alone
            set_core_reset_n(0);
            wait_core(6);
            for (int lane = 0; lane < LANES; lane++) source[lane].clear();
            queue_traffic('1, 20, 6, 10, 0);
            wait_core(10);
            if (in_lvl_valid !== '1 || in_val_valid !== '1) fail("bench: a lane is not valid when the core reset ends");
            set_core_reset_n(1);
            fork
                wait_core(40);
                read_status(status);
            join
            exp_cfg_valid = 0;
            exp_active = 0;
            exp_iso_err = 0;
            read_status(status);
            check_status(status, "core reset");
            reg_expect(REG_CTRL, 1);
            check_lane_cfg();
            reg_write(REG_CTRL, 32'h0);
            exp_enable = 0;
            wait_idle("core reset");
            flush_bench();
            commit(tree, 0);
            queue_traffic('1, 40, 6, 10, 0);
            enable_core();
            wait_drained("after the core reset");
            disable_core();

            // Core reset while a COMMIT is handed over
            tree = flat_schema('1);
            for (int n = tree.count; n < MAX_NODES; n++) void'(tree.add(0, NODE_REQUIRED, 0, 0));
            load_schema(tree, tree.count);
            void'(walker.walk(tree, tree.count, 0));
            reg_write(REG_COMMIT, 32'h1);
            wait_pclk(20);
            set_core_reset_n(0);
            wait_pclk(20);
            set_core_reset_n(1);
            wait_status(32'h1 << STATUS_BUSY, 32'h0, 200, status, "a COMMIT across a core reset");

            // The transfer completes without a load, so the core has no valid configuration
            exp_cfg_valid = 0;
            exp_active = 0;
            exp_schema_err = 0;
            exp_cause = 0;
            for (int lane = 0; lane < LANES; lane++) exp_lane_cfg[lane] = walker.settings[lane].pack();
            check_status(status, "COMMIT across a core reset");
            check_lane_cfg();
            tree.node[6][10:8] = 3'd0;
            commit(tree, 9);
            tree.node[6][10:8] = 3'd5;
            commit(tree, 0);
            queue_traffic('1, 20, 1, 10, 0);
            enable_core();
            wait_drained("after a COMMIT across a core reset");

            // APB reset alone: the core flushes as after ENABLE = 0 and keeps its settings
            queue_traffic('1, 200, 1, 10, 0);
            wait_beats(60);
            out_ready_low = 1;
            wait_core(10);
            set_apb_reset_n(0);
            progress_check = 0;
            ready_close_count = 60;
            wait_pclk(6);
            if (in_lvl_valid === '0) fail("bench: no lane is valid when the APB reset ends");
            request_presetn = 1'b1;
            fork
                begin
                    wait_pclk(6);
                    out_ready_low = 0;
                end
                apb_access(0, REG_STATUS, 32'h0, 4'h0, data, error);
            join
            if (error !== 1'b0) fail("the STATUS read after the APB reset got pslverr");
            exp_enable = 0;
            exp_nodes = 0;
            foreach (exp_node[n]) exp_node[n] = 0;
            exp_schema_err = 0;
            exp_cause = 0;
            wait_idle("APB reset");
            flush_bench();
            reg_expect(REG_CTRL, 0);
            reg_expect(REG_NODES, 0);
            reg_expect(REG_NODE + 12'h4, 0);
            check_lane_cfg();
            queue_traffic('1, 30, 1, 10, 0);
            enable_core();
            wait_drained("after the APB reset");
            disable_core();
        endtask

        // col_iso with a held beat, falling in mid-record, and reconfiguration with the rail off
        task run_iso();
            schema six;
            schema three;
            int kinds[$];
            bit [31:0] status;
            record made;

            // Four repeated nodes a lane give every lane four list levels
            // within the 32 nodes
            six = new();
            kinds = '{NODE_REPEATED, NODE_REPEATED, NODE_REPEATED, NODE_REPEATED};
            for (int lane = 0; lane < LANES; lane++) void'(six.add_path(0, kinds, lane));
            three = new();
            for (int lane = 0; lane < FIRST_SWITCHED; lane++) void'(three.add_path(0, kinds, lane));
            commit(six, 0);
            set_gaps(0, 0);
            out_ready_percent = 100;
            empty_percent = 0;
            full_percent = 70;

            // Every lane sends the same shapes, so dropping lanes leaves the others' beats unchanged.
            // Defined all-ones values make every value clamp show in the beat held when col_iso rises.
            for (int n = 0; n < 60; n++) begin
                made = make_record(model.lanes[0].settings, content_random, 5, 100);
                foreach (made.entries[k]) begin
                    if (model.lanes[0].settings.defined(made.entries[k].def)) made.entries[k].value = '1;
                end
                for (int lane = 0; lane < LANES; lane++) send_record(lane, made);
            end
            enable_core();
            wait_beats(30);

            // Hold a data beat, so that every lane's fields are present when col_iso rises
            for (int tries = 0; tries < 20; tries++) begin
                @(posedge clk_core);
                out_ready_low = 1;
                wait_core(12);
                if (out_valid === 1'b1 && out_end === 1'b0) break;
                out_ready_low = 0;
                wait_core(1);
            end
            if (out_end !== 1'b0) fail("bench: no data beat could be held when col_iso rises");

            // Rise with a beat held
            if (out_valid !== 1'b1) fail("bench: no beat is held when col_iso rises");
            set_col_iso(1);
            model.active[LANES-1:FIRST_SWITCHED] = 0;
            rebuild_mask[LANES-1:FIRST_SWITCHED] = 0;
            for (int lane = FIRST_SWITCHED; lane < LANES; lane++) rebuild[lane].clear();
            exp_active[LANES-1:FIRST_SWITCHED] = 0;
            exp_iso_err = 1;
            wait_core(10);
            out_ready_low = 0;
            wait_core(40);
            read_status(status);
            check_status(status, "col_iso rising");

            // Lanes 0 to 2 stop in mid-record while col_iso falls
            for (int waited = 0; waited < 5000 && rebuild[0].waiting() > 1; waited++) @(posedge clk_core);
            made = make_record(model.lanes[0].settings, content_random, 1, 100);
            for (int lane = 0; lane < LANES; lane++) send_record(lane, made);
            for (int lane = 0; lane < LANES; lane++) seal(lane);
            wait_core(60);
            if (!model.open || rebuild[0].waiting() != 1) fail("bench: no record is open when col_iso falls");
            set_col_iso(0);
            wait_core(30);
            for (int n = 0; n < 20; n++) begin
                made = make_record(model.lanes[0].settings, content_random, 5, full_percent);
                for (int lane = 0; lane < LANES; lane++) send_record(lane, made);
            end
            for (int lane = 0; lane < LANES; lane++) begin
                send_chunk_end(lane);
                seal(lane);
            end
            wait_drained("col_iso falling");
            read_status(status);
            check_status(status, "col_iso falling");
            disable_core();

            // Reconfigure with the rail off
            set_col_iso(1);
            wait_core(8);
            commit(six, 8);
            commit(three, 0);
            queue_traffic(6'b000111, 20, 5, 10, 0);
            enable_core();
            wait_drained("three lanes with col_iso high");
            disable_core(200);

            // Rail back: the switched lanes start from 0
            set_col_iso(0);
            wait_core(8);
            commit(six, 0);
            queue_traffic('1, 30, 5, 10, 0);
            enable_core();
            wait_drained("six lanes after col_iso");

            // A core reset clears ISO_ERR with the settings
            set_col_iso(1);
            model.active[LANES-1:FIRST_SWITCHED] = 0;
            exp_active[LANES-1:FIRST_SWITCHED] = 0;
            exp_iso_err = 1;
            wait_core(40);
            read_status(status);
            check_status(status, "col_iso rising while idle");
            set_core_reset_n(0);
            wait_core(10);
            set_core_reset_n(1);
            wait_core(10);
            exp_cfg_valid = 0;
            exp_active = 0;
            exp_iso_err = 0;
            read_status(status);
            check_status(status, "core reset after ISO_ERR");
            reg_write(REG_CTRL, 32'h0);
            exp_enable = 0;
            wait_idle("core reset after ISO_ERR");
            flush_bench();
            set_col_iso(0);
        endtask

    endclass

    // Watchdog
    initial begin
        #(400_000.0);
        fail("watchdog: the run took longer than 400 us");
        finish_run();
    end

    function automatic void finish_run();
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d mismatches", error_count);
        $finish;
    endfunction

    initial begin
        bench_steps steps;

        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        trace = $test$plusargs("trace");

        model = new();
        walker = new();
        content_random = new(seed);
        timing_random = new(seed + 1000);
        prev_beat = new();
        seen_beat = new();
        expected_beat = new();
        for (int lane = 0; lane < LANES; lane++) begin
            source[lane] = new();
            rebuild[lane] = new();
            chunk_start[lane] = 1;
        end
        empty_percent = 0;
        full_percent = 70;
        cycle = 0;
        core_low_edges = 0;
        core_reset_seen = 0;
        ready_window = 0;
        ready_close_count = 0;
        quiet = 1;
        progress_check = 0;
        waiting_cycles = 0;
        out_ready_percent = 100;
        out_ready_low = 0;
        prev_valid = 0;
        prev_ready = 0;
        rebuild_mask = 0;
        latency_watch = 0;
        preset_low_edges = 0;
        preset_high_edges = 0;
        preset_seen = 0;
        reset_figures();

        in_lvl_data = '0;
        in_lvl_valid = '0;
        in_val_data = '0;
        in_val_valid = '0;
        out_ready = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        apb_pstrb = '0;
        apb_pprot = '0;
        col_iso = 1'b0;
        rst_core_n = 1'b0;
        presetn = 1'b0;
        request_psel = 1'b0;
        request_penable = 1'b0;
        request_pwrite = 1'b0;
        request_paddr = '0;
        request_pwdata = '0;
        request_pstrb = '0;
        request_rst_core_n = 1'b0;
        request_presetn = 1'b0;
        request_col_iso = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;

        $display("rba_tb: test %s, seed %0d, clk_core %0.3f ns", test, seed, period_ns);
        steps = new();
        steps.start_up();

        case (test)
            "workload": steps.run_workload();
            "latency":  steps.run_latency();
            "random":   steps.run_random();
            "nesting":  steps.run_nesting();
            "schema":   steps.run_schema();
            "commit":   steps.run_commit();
            "flush":    steps.run_flush();
            "stall":    steps.run_stall();
            "reset":    steps.run_reset();
            "iso":      steps.run_iso();
            default:    fail($sformatf("unknown test %s", test));
        endcase
        steps.wait_core(20);
        finish_run();
    end

endmodule
