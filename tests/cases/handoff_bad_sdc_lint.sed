# Port budgets from the sign-off's SDC procedures again
2a\
source /opt/signoff/sdc.tcl
