# The power state with VDD_COL off left out of the power-state table
/^add_pst_state col_off /d
