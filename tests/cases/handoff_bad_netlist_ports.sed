# A port that the abstract does not have
s/^module rba (apb_penable,$/module rba (spare_in, apb_penable,/
/^ input apb_penable;$/i\
 input spare_in;
