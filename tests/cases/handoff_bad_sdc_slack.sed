# Lane input budget of 400 ps in place of 445
s/^set_input_delay 445.0000 /set_input_delay 400.0000 /
