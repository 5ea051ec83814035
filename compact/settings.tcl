# Compact part: settings that flow/setup.tcl reads over its own

# Constraints
# Release 1.0's clocks and port budgets, RFs derated by 50%
set sdc_dir $project_dir/constraints/rba7200c

# Floorplan
# The slot of the chip's cost-reduced floorplan: release 1.0's west edge of
# 150.66 um and 185 steps of 0.432 um across. The pins follow from the
# outline as in release 1.0, the east pins on the new east edge.
set die_size {79.920 150.660}

# PD_COL's east edge
# Set from the area split: with release 1.0's 3,360 um2 of cells and RFs in
# the region and 3,599 um2 outside, both sides sit near 63% with the edge at
# 71.2 um. The VDD_COL M9 strap at 62.56 to 64.16 um lies whole inside, under
# the pad of the bump at (65, 100) um. The VDD strap at 69.76 to 71.36 um
# crosses the edge, which is harmless since the region's grid carries VDD as
# its second net.
set region_east 71.28

# Value RFs
# Below the region's south edge (64.8 um) a column holds one value RF, so
# lanes 0 to 2 keep release 1.0's three columns and places; the north half
# holds two per column, at the region's south edge and against the core's
# north edge, or as near their bands as a halo between them allows.
set value_column_x {36.720 52.272 67.824}
set value_rf_place {
  0 {0 2.160}
  1 {1 16.704}
  2 {2 31.200}
  3 {0 64.800}
  4 {1 79.104}
  5 {0 100.560}
  6 {1 114.864}
}

# The configuration logic, in 1.0's full-height east column, gets no
# guide. Guided into the south half east of the level RFs, it pushed lanes
# 0 to 2's value-queue logic away from their RFs to the west edge, at 84%
# local density. Unguided, it goes to the south-east and the north-east
# strip behind the APB pins.
set config_guide {}

# Grid
# Speed grade 8800's grid: VSS 3.2 um on M9 and a second 0.64 um strap on
# M8 in each pitch, VDD and VDD_COL 1.6 um on M9. On release 1.0's grid the
# narrower die's VSS drop is estimated near 2.2% of the 2.4%.
set vss_straps {M8 {{0.0 2.0} {5.4 0.64}} M9 {{0.0 3.2}}}
set m9_supply_width 1.6

# Clock tree
# With the 50% derate the RFs' early clock-to-output is half its typical
# value; as in speed grade 8800 the RFs are clocked two stages later than in
# release 1.0, so that their read data keeps hold without chains of hold
# buffers.
set rf_clock_stage 4

# Hold repair
# Speed grade 8800's margin: sign-off's timer read FF hold 5 ps below the
# router's there.
set hold_margin 8
