# An eighth lane in the switched domain
s/-elements {u_lane\[3\] u_lane\[4\] u_lane\[5\] u_lane\[6\]}/-elements {u_lane[3] u_lane[4] u_lane[5] u_lane[6] u_lane[7]}/
