# A VDD_COL strap on M9 stretched south onto the VDD strap below it
/^  PIN VDD_COL$/,/^  END VDD_COL$/s/RECT  73.7 65.34 74.62 149.319/RECT  73.7 60.0 74.62 149.319/
