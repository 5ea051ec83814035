# The first M9 shape of VDD_COL taken out
/^  PIN VDD_COL$/,/^  END VDD_COL$/{/LAYER M9/{n;d}}
