source constraints/agu_tile_func.sdc

# one leaf buffer of the tree made 150 ps slower, which skews its registers
set leaf [lindex [get_cells clkbuf_leaf_*] 0]
set_assigned_delay -cell -from [get_pins [get_full_name $leaf]/A] -to [get_pins [get_full_name $leaf]/Y] 150
