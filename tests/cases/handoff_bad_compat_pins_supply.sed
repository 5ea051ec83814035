# Pin VDD_COL taken out, which no grid of its own may do
/^  PIN VDD_COL$/,/^  END VDD_COL$/d
