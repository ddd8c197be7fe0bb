# scan input of one flop in the middle of a tile chain tied low
/^ *SDFH[^ ]* \\g_lane\[1\]\.u_lane\.s2_row\[35\]\$_DFF_P_ /,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
