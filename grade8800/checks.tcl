# Speed grade 8800: settings of the own checks, over the grade's flow settings

source [file join [file dirname [info script]] settings.tcl]

# Metrics
# The specification's 53% stands, and the cells may grow for timing up to
# 55% of the core. The placed design is held 2.5 points lower, which is what
# the grade's cells grew by from global placement to the routed layout
# (51.1% to 53.6%), so that a placement which passes can still route within
# 55%.
set utilization_above 0.02
set placed_utilization_above -0.005
