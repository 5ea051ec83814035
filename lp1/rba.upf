# Power intent of rba release 5.1 with LANES = 7, lanes 3 to 6 on the switched rail
upf_version 2.1

# Supplies, all at 0.7 V
create_supply_port VDD
create_supply_port VDD_COL
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_COL
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_COL -ports VDD_COL
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_COL -elements {u_lane[3] u_lane[4] u_lane[5] u_lane[6]}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_COL -primary_power_net VDD_COL -primary_ground_net VSS

# Power states
# VDD_COL is switched off at the external regulator, and there is no switch cell in the block.
add_port_state VDD -state {on 0.7}
add_port_state VDD_COL -state {on 0.7} -state {off off}
add_port_state VSS -state {ground 0}
create_pst rba_states -supplies {VDD VDD_COL VSS}
add_pst_state all_on -pst rba_states -state {on on ground}

# Isolation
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
