# Crossing of col_iso in releases 1.0 to 5.0 and their grade and part, where
# the pin also closes the clamps of the merge flags and idle flags

[[crossing]]
scheme = "other"
from = ["col_iso"]
reason = "The power manager's isolation request closes every clamp of the switched lanes at once, the merge flags' and idle flags' too, and passes a synchronizer in each clock domain. Changed as the Integration notes allow, only while the core is disabled and idle with no switched lane active, it changes no register: the clamped flags are masked out of the merge and the clamped idle flags already read 1. Changed at another time, its direct path reaches the merge's registers without a synchronizer, an erratum of these releases that the Release notes list. The isolation runs of the testbench and the isolation simulation of the netlist test the allowed sequence."
