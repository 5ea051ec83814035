# rtl/rba_lvl_ingress.sv
# A one-pair beat is taken for a two-pair beat, so a word that reaches three pairs is closed there
s/assign both = keep_low & keep_high;/assign both = keep_low | keep_high;/
