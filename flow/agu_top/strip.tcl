# height of the top's south strip, read by the floorplan and macro stages
#
# The tile's shape was planned with a strip of 4.05 um (south_strip in
# flow/common/flow.tcl), which stays as it is so that the tile is unchanged.
# The top's own strip is taller. At 4.05 um the strip held the 2,080 operand
# registers, their port buffers, the instruction fields' broadcast to all
# eight tiles and, after the clock tree, 7,743 buffers: 1,544 um2 of cells in
# 2,837 um2, and global routing then overflowed by 12,360 there (run record
# R08). The operand registers, their inverters and port buffers take about
# 1,100 um2 and one hold buffer on each input about 160 um2 more, 2.0 um of
# full rows along the 633 um tile row; 8.37 um holds them at about a quarter
# of the rows and leaves twice the horizontal tracks for the broadcast. The
# strip now starts one row higher, where the die's margin grew, so it is
# 8.10 um of rows and the tile row stays where it was.
set top_south_strip 8.10
