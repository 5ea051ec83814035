# VDD_COL declared with its on state alone
s/^add_port_state VDD_COL -state {on 0.7} -state {off off}$/add_port_state VDD_COL -state {on 0.7}/
