# A region cell that the netlist does not have
/^create_power_domain PD_COL -elements/{
n
s/$/_spare/
}
