// Formal harness of one lane's level path: packer, level queue and level RF
module packing_check #(
    parameter int WINDOW = 3,
    parameter bit STALL = 1'b0,
    parameter bit LEMMAS = 1'b0,
    parameter int CAPACITY = 60
) (
    input  logic        clk,
    input  logic [15:0] in_lvl_data,
    input  logic        in_lvl_valid,
    input  logic        accept_enable,
    input  logic [3:0]  cfg_dmax,
    input  logic        move,
    input  logic        watch,
    input  logic        watch_high
);

    logic        started = 1'b0;
    logic        clear;
    logic        in_lvl_ready;
    logic        accept;

    logic        room;
    logic        waiting;
    logic        backlog;
    logic        write_enable;
    logic        write_skip;
    logic        word_new;
    logic        word_close;
    logic [45:0] write_data;
    logic [45:0] write_mask;
    logic        ingress_empty;

    logic [7:0]  head_pair;
    logic        head_value;
    logic        head_ready;
    logic        head_start;
    logic        head_cont;
    logic        head_end;
    logic        queue_empty;

    logic [1:0]  arriving;
    logic [8:0]  held;
    logic        picked;
    logic        watched;
    logic [5:0]  age;
    logic        check_ready;
    logic [3:0]  dmax_previous;
    logic        enable_previous;
    logic [1:0]  settle;

    // Reset in the first cycle only
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign clear = ~started;

    // Lane under check
    // The signal that holds a part-filled word open is waiting in release 5.1
    // and backlog in 5.2. Implicit port connections pick whichever the
    // sources have, so one harness serves both.
    rba_lvl_ingress u_ingress (
        .empty(ingress_empty),
        .*
    );

    rba_lvl_queue u_queue (
        .value_hold(1'b1),
        .value_consume(1'b1),
        .empty(queue_empty),
        .*
    );

    // Inputs
    // The merge moves a lane only when its head is ready.
    always_comb begin
        assume (~move | head_ready);
        assume (clear | (cfg_dmax == dmax_previous));
        if (STALL) begin
            assume (~move);
        end
    end

    always_ff @(posedge clk) begin
        dmax_previous <= cfg_dmax;
    end

    // Entries held by the lane
    assign accept = in_lvl_valid & in_lvl_ready;
    assign arriving = accept ? 2'(in_lvl_data[7:4] != 4'hF) + 2'(in_lvl_data[15:12] != 4'hF) : 2'd0;

    always_ff @(posedge clk) begin
        if (clear) begin
            held <= '0;
        end else begin
            held <= held + 9'(arriving) - 9'(move);
        end
    end

    // Watched entry
    // One accepted entry, chosen freely, is the only one with an odd def, so
    // the harness sees it leave as the head. Readiness looks at no pair bit
    // beyond the empty code, so this costs no generality, and a one-bit tag
    // keeps the other data bits of the RF out of the problem.
    always_comb begin
        if (~STALL & accept) begin
            if (in_lvl_data[7:4] != 4'hF) begin
                assume (in_lvl_data[0] == (watch & ~watch_high));
            end
            if (in_lvl_data[15:12] != 4'hF) begin
                assume (in_lvl_data[8] == (watch & watch_high));
            end
        end
        if (watch) begin
            assume (~STALL & accept & ~picked);
            assume (watch_high ? (in_lvl_data[15:12] != 4'hF) : (in_lvl_data[7:4] != 4'hF));
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            picked <= 1'b0;
            watched <= 1'b0;
            age <= '0;
        end else if (watch) begin
            picked <= 1'b1;
            watched <= 1'b1;
            age <= 6'd1;
        end else begin
            if (move & head_pair[0]) begin
                watched <= 1'b0;
            end
            if (watched & (age != 6'd63)) begin
                age <= age + 6'd1;
            end
        end
    end

    // Move with the watched entry behind the head, accepted WINDOW or more
    // cycles earlier
    always_ff @(posedge clk) begin
        if (clear) begin
            check_ready <= 1'b0;
        end else begin
            check_ready <= move & watched & ~head_pair[0] & (age >= 6'(WINDOW));
        end
    end

    // Stall bookkeeping
    always_ff @(posedge clk) begin
        if (clear) begin
            settle <= '0;
        end else if (settle != 2'd2) begin
            settle <= settle + 2'd1;
        end
        enable_previous <= accept_enable;
    end

    // Properties
    // With the lane stalled, the ready may fall only after a cycle with
    // accept_enable low, or once CAPACITY entries are held.
    always_comb begin
        if (~clear) begin
            ready_after_move: assert (~check_ready | head_ready);
        end
        if (STALL & ~clear & (settle == 2'd2) & enable_previous & (held < 9'(CAPACITY))) begin
            ready_until_full: assert (in_lvl_ready);
        end
        if (~STALL) begin
            long_wait: cover (move & watched & ~head_pair[0] & (age >= 6'd20));
        end
    end

    // Lemmas of the mended close rule
    // They hold in every reachable state of release 5.2, and together they
    // carry the properties from one cycle to the next. This keeps each step of
    // the search short and lets induction close. They are left out on 5.1,
    // whose close rule breaks open_behind.
    if (LEMMAS) begin : g_lemmas
        logic [45:0] words [32];
        logic [5:0]  pending;
        logic [4:0]  offset;
        logic [45:0] open_word;
        logic [3:0]  open_mask;
        logic        readable_previous;
        logic        words_legal;
        logic [9:0]  queued;
        logic [9:0]  unpacked;
        logic        tag_port;
        logic        tag_open;
        logic        tag_closed;
        logic        tag_read;
        logic        tag_rest;
        logic        tag_head;
        logic        tag_any;

        always_comb begin
            for (int word = 0; word < 32; word++) begin
                words[word] = u_queue.u_ram.g_level.u_rf.mem[word];
            end
        end

        assign pending = u_queue.write_pointer - u_queue.read_pointer;
        assign open_word = words[u_queue.write_pointer[4:0]];
        assign open_mask = 4'((5'd1 << u_ingress.fill) - 5'd1);

        always_ff @(posedge clk) begin
            readable_previous <= ~clear & (pending != 6'd0);
        end

        // Closed words and the tagged entry
        always_comb begin
            words_legal = 1'b1;
            tag_closed = 1'b0;
            for (int word = 0; word < 32; word++) begin
                offset = 5'(word) - u_queue.read_pointer[4:0];
                if ({1'b0, offset} < pending) begin
                    words_legal &= words[word][32] & (words[word][33] | ~words[word][34])
                                 & (words[word][34] | ~words[word][35]);
                    for (int slot = 0; slot < 4; slot++) begin
                        tag_closed |= words[word][32 + slot] & words[word][8 * slot];
                    end
                end
            end

            tag_open = 1'b0;
            tag_read = 1'b0;
            for (int slot = 0; slot < 4; slot++) begin
                tag_open |= open_mask[slot] & open_word[8 * slot];
                tag_read |= u_queue.word_valid & u_queue.read_word[32 + slot] & u_queue.read_word[8 * slot];
            end
            tag_port = (u_ingress.keep_low & u_ingress.port_data[0]) | (u_ingress.keep_high & u_ingress.port_data[8]);
            tag_rest = |(u_queue.rest_valid & {u_queue.rest_pair[2][0], u_queue.rest_pair[1][0], u_queue.rest_pair[0][0]});
            tag_head = u_queue.entry_valid & head_pair[0];
            tag_any = tag_port | tag_open | tag_closed | tag_read | tag_rest | tag_head;

            queued = 10'(u_ingress.keep_low) + 10'(u_ingress.keep_high) + 10'(u_ingress.fill);
            unpacked = 10'd4 * 10'(u_queue.word_valid) + 10'(u_queue.rest_valid[0]) + 10'(u_queue.rest_valid[1])
                     + 10'(u_queue.rest_valid[2]) + 10'(u_queue.entry_valid);
        end

        always_comb begin
            if (~clear) begin
                // Head, unpacking and RF words
                head_flag: assert (head_ready == u_queue.entry_valid);
                rest_order: assert ((u_queue.rest_valid[0] | ~u_queue.rest_valid[1])
                                    & (u_queue.rest_valid[1] | ~u_queue.rest_valid[2]));
                read_word_legal: assert (~u_queue.word_valid | (u_queue.read_word[32]
                                         & (u_queue.read_word[33] | ~u_queue.read_word[34])
                                         & (u_queue.read_word[34] | ~u_queue.read_word[35])));
                closed_words_legal: assert (words_legal);
                open_word_fill: assert ((u_ingress.fill == 2'd0) | (open_word[35:32] == open_mask));

                // Words in use
                words_used: assert (u_queue.used == pending + 6'(u_ingress.fill != 2'd0));
                used_limit: assert ((u_queue.used <= 6'd32) & (pending <= 6'd32));
                used_ready: assert (~u_ingress.ready_q | (u_queue.used <= 6'd30));
                used_port: assert (~u_ingress.port_valid | (u_queue.used <= 6'd31));

                // Close rule
                read_follows: assert (~readable_previous | u_queue.word_valid);
                open_behind: assert ((u_ingress.fill == 2'd0) | (pending != 6'd0));
                dry_queue: assert (u_queue.word_valid | ((u_ingress.fill == 2'd0) & (pending <= 6'd1)));
            end

            // Tagged entry
            if (~clear & ~STALL) begin
                tag_before_pick: assert (picked | ~tag_any);
                tag_tracked: assert (~watched | tag_any);
                tag_fresh: assert (~tag_port | (watched & (age == 6'd1)
                                   & ~tag_open & ~tag_closed & ~tag_read & ~tag_rest & ~tag_head));
                tag_dry: assert (u_queue.word_valid | ~(tag_open | tag_closed) | (watched & (age == 6'd2) & ~tag_head));
            end

            // Packing while stalled
            // Once two closed words wait, a word closes only with three or four
            // entries, so 30 words in use hold at least 83 entries.
            if (~clear & STALL) begin
                stall_bound: assert ({1'b0, held} <= queued + 10'd4 * 10'(pending) + unpacked);
                stall_words: assert ({1'b0, held} >= queued + 10'(pending));
                stall_packing: assert ({1'b0, held} + 10'd4 >= queued + 10'd3 * 10'(pending));
            end
        end
    end

endmodule
