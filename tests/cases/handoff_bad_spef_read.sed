# A net name that the netlist does not have
s/^\*1 _0002_$/*1 _0002_renamed/
