# A ninth bit of the level output on lane 6
s/u_lane\[6\]\/u_slice\/out_level\[7:4\]/u_lane[6]\/u_slice\/out_level[8:4]/
