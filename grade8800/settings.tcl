# Speed grade 8800: settings that flow/setup.tcl reads over its own

# Constraints
# clk_core at 909 ps, lane ports at 365 and 410 ps, RFs derated by 50%
set sdc_dir $project_dir/constraints/rba8800

# Floorplan
# Release 1.0's outline, so that either grade fits the same slot. The pins
# follow from the outline as in release 1.0.
set die_size {94.176 150.660}

# Grid
# On release 1.0's grid the workload's 32 mW at 1.1 GHz dropped 2.33% on
# VSS, two thirds of it along M8 and M9. VSS gets 3.2 um straps on M9 and a
# second, 0.64 um strap on M8 between the VDD straps of each pitch, and the
# VDD and VDD_COL straps are widened to 1.6 um on M9, which leaves VSS as
# wide there as both together. Wider VSS straps on M9, or M8 straps less
# than 1.0 um apart, make pdngen drop most VDD straps without an error.
set vss_straps {M8 {{0.0 2.0} {5.4 0.64}} M9 {{0.0 3.2}}}
set m9_supply_width 1.6

# Clock tree
# With the 50% derate the RFs' early clock-to-output is half its typical
# value, so the RFs are clocked two stages later than in release 1.0. Their
# output paths then keep hold without chains of hold buffers, and their
# inputs gain setup time at 909 ps.
set rf_clock_stage 4

# Hold repair
# Sign-off's timer read FF hold 5 ps below the router's on the first layout,
# so the grade keeps 8 ps in hand. At 10 ps the extra buffers overflowed one
# gcell edge beside the level RFs.
set hold_margin 8

# Drop estimate
# The RFs' fixed power scaled to 1.1 GHz, as the grade's limits give it
set rf_power {fakeregfile_128x64 2.2e-3 fakeregfile_32x46 0.74e-3}
