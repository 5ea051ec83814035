# rtl/rba_lvl_queue.sv
# The ready stays high until 33 words are in use, one more than the RF holds, so new words overwrite unread ones
s/ROOM_LIMIT = 6'd29;/ROOM_LIMIT = 6'd32;/
