# Compact part: settings of the own checks, over the part's flow settings

source [file join [file dirname [info script]] settings.tcl]

# Outline
# The slot's height over its width, in place of the specification's 1.6
set aspect_ratio [expr {150.660 / 79.920}]

# Utilization
# Release 1.1's 6,962 um2 of cells, taps and RFs fill 62.9% of the
# 11,063 um2 core, and timing growth may take the routed design to 65%. The
# floor of 62% only catches a layout that has lost cells.
set target_utilization 0.63
set utilization_below 0.01
set utilization_above 0.02

# The placed design is held to 61.5%, 3.5 points under 65%. The part's first
# layout grew by that much from placement to routing (60.8% to 64.3%), more
# than the grade's 2.5 points, which are 3.0 points of this smaller core.
set placed_utilization_above -0.015

# Domain density
# The measure is the area of cells, taps and RFs in the PD_COL box, or in the
# core outside it, over that area, halos and blocked rows included. Release
# 1.0's logic puts 3,360 and 3,599 um2 on the two sides. No side may be
# placed as dense as the whole core may be once routed, since it still gains
# 3 to 4 points from the clock tree and repair (3.9 and 3.2 in the first
# layout). A split with 1.0's configuration column, whose region would reach
# 71.5% routed, fails this.
set placed_domain_density_max 0.65
