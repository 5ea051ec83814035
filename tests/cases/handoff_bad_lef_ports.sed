# The abstract without the pin out_end
/^  PIN out_end$/,/^  END out_end$/d
