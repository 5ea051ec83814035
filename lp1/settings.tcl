# Release 5.1: release 5.0's settings, which flow/setup.tcl reads over its own,
# with sizing for power on global routes

# Floorplan
# Release 1.0's outline, as its final DEF gives it. Release 1.1's netlist is
# a little larger, and an outline solved from it could round to the next
# step. The pins, the region and the RF columns follow from it as in 1.0.
set die_size {94.176 150.660}
# The region's east edge of 1.0 and 4.0. Solved from 5.0's smaller
# configuration logic it would move 0.432 um east, with the RF columns and
# the power grid's straps, and the grid must stay 1.0's.
set region_east 77.760

# Global placement
# Timing-driven only. The routability mode's swelling cost 4.0 about 12% of
# its wire and saved no overflow.
set place_routability 0
set place_clock_gates 1

# Spare cells
# One cluster in one row, at the threshold of release 1.0's flops: 4.212 um
# wide, 1.137 um2. 56 clusters are 63.7 um2, 1.5% of the 4,280 um2 of routed
# cells and taps. The tie cell sits in the middle and holds every input.
set spare_cells {
  DFFHQNx1_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
}
set spare_clusters 56
set spare_config_clusters 8

# Port buffers
set keep_port_buffers 1

# Hold
# The ECO stage repairs every end below 8 ps on the extracted wires, which
# sign-off's extraction reads about 2.5 ps faster at the lane inputs, so
# that sign-off keeps the 5 ps margin.
set eco_hold_target 8

# Sizing for power
# 5.1's netlist, laid out with 5.0's settings, routed at 54.2%, over the 54%
# ceiling: its tree took 65 more clk_core buffers and its repairs 186 more
# hold buffers, most of them on the output slots' head registers, since in
# four lanes the tree clocks the tail registers' gate 13 to 21 ps before the
# head registers' gate. With setup at +122 ps, the repair on global routes
# gives back what is above 80 ps as smaller cells before hold is repaired,
# and the slower cells spare 189 hold buffers, most of them at the lane
# inputs.
set power_setup_margin 80

# Timing models
# The inputs of a gate that carry one signal are timed one by one, as
# sign-off times them. Timed as switching together, the complex gates of the
# APB decode with one net on two inputs (an OA331 on apb_paddr[4]'s path
# reads 30.6 ps against sign-off's 51.4 ps) made the SS model time that
# port's hold 26.3 ps more pessimistically than flat timing, over the
# read-back's 25 ps. Taken one by one, every port reads back within 5.3 ps.
set view_single_inputs 1
