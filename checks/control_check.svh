// Control outputs of the block, never unknown once the first reset is over.
// The including bench declares checking and passes its message prefix and
// a note that follows the time.
function automatic void check_controls(string check, string clock, string note);
    logic [2*LANES+3:0] controls;
    string names [6] = '{"in_lvl_ready", "in_val_ready", "out_valid", "out_end", "apb_pready", "apb_pslverr"};
    int widths [6] = '{LANES, LANES, 1, 1, 1, 1};
    int base;

    if (!checking || !$isunknown({in_lvl_ready, in_val_ready, out_valid, out_end, apb_pready, apb_pslverr})) return;
    controls = {apb_pslverr, apb_pready, out_end, out_valid, in_val_ready, in_lvl_ready};
    base = 0;
    foreach (names[port]) begin
        for (int bit_index = 0; bit_index < widths[port]; bit_index++) begin
            if ($isunknown(controls[base + bit_index])) begin
                $error("%s: %s[%0d] is %b at %t%s (%s edge)", check,
                       names[port], bit_index, controls[base + bit_index], $realtime, note, clock);
                $finish;
            end
        end
        base += widths[port];
    end
endfunction
