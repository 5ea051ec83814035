# A retention strategy, which the block does not have
$a\
set_retention ret_col -domain PD_COL
