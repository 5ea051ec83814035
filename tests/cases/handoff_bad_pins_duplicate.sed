# in_lvl_data[0] listed twice
/ in_lvl_data\[0\] /p
