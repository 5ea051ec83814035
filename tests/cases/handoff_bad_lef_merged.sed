# Every VDD_COL shape stretched south to the core's edge, onto the VDD straps
/^  PIN VDD_COL$/,/^  END VDD_COL$/s/^\(        RECT  [0-9.]*\) [0-9.]* /\1 2.16 /
