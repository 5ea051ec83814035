# out_end left out
/ out_end /d
