source constraints/agu_tile_func.sdc

# a port that the tile does not have
set_input_delay {*}$outside -max 200 [get_ports in_lane_count]
