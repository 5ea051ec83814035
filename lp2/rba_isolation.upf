# Isolation
# Release 5.2's own section of its RTL UPF, the clamps of release 5.1.
# scripts/upf_level.py writes the whole file (make lp2-upf) with the
# supplies, domains and power states of upf/rba.upf before it.
# The clamps already stand in the RTL as kit AND and OR cells (u_clamp[i].u_iso),
# so these strategies describe them and no tool must insert cells for them. They
# sit in PD_TOP on VDD. The clamps towards the ports take iso_en, which rises
# with col_iso at once and stays high until the region has left reset. The
# clamps of the merge flags and the idle flag, which feed clk_core registers,
# take merge_iso_en, which follows the synchronized iso_core alone. scan_mode
# holds both low for test.
set_isolation iso_col_zero -domain PD_COL -applies_to outputs -clamp_value 0 \
    -isolation_signal iso_en -isolation_sense high -location parent
set_isolation iso_col_one -domain PD_COL -clamp_value 1 \
    -elements {u_lane[3]/u_slice/out_level[7:4] u_lane[4]/u_slice/out_level[7:4]
               u_lane[5]/u_slice/out_level[7:4] u_lane[6]/u_slice/out_level[7:4]} \
    -isolation_signal iso_en -isolation_sense high -location parent
set_isolation iso_col_merge_zero -domain PD_COL -clamp_value 0 \
    -elements {u_lane[3]/u_slice/head_ready u_lane[3]/u_slice/head_start
               u_lane[3]/u_slice/head_cont u_lane[3]/u_slice/head_end
               u_lane[4]/u_slice/head_ready u_lane[4]/u_slice/head_start
               u_lane[4]/u_slice/head_cont u_lane[4]/u_slice/head_end
               u_lane[5]/u_slice/head_ready u_lane[5]/u_slice/head_start
               u_lane[5]/u_slice/head_cont u_lane[5]/u_slice/head_end
               u_lane[6]/u_slice/head_ready u_lane[6]/u_slice/head_start
               u_lane[6]/u_slice/head_cont u_lane[6]/u_slice/head_end} \
    -isolation_signal merge_iso_en -isolation_sense high -location parent
set_isolation iso_col_merge_one -domain PD_COL -clamp_value 1 \
    -elements {u_lane[3]/u_slice/idle u_lane[4]/u_slice/idle
               u_lane[5]/u_slice/idle u_lane[6]/u_slice/idle} \
    -isolation_signal merge_iso_en -isolation_sense high -location parent
map_isolation_cell iso_col_zero -domain PD_COL -lib_cells AND2x2_ASAP7_75t_R
map_isolation_cell iso_col_one -domain PD_COL -lib_cells OR2x2_ASAP7_75t_R
map_isolation_cell iso_col_merge_zero -domain PD_COL -lib_cells AND2x2_ASAP7_75t_R
map_isolation_cell iso_col_merge_one -domain PD_COL -lib_cells OR2x2_ASAP7_75t_R
