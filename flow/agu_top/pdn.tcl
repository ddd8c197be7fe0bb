source flow/common/flow.tcl

read_stage pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the mesh over the whole die
# M5 and M6 reach the rails only where the top has rows. M6 straps take 6% of
# the layer, as the bus channel's track count assumes. M7 runs over the tiles
# and meets their M6 straps. M8 and M9 carry power alone. The pitches of M7 to
# M9 and of the table macros' grid were halved after a static estimate with
# bumps on a 50 um pitch read 16.7 mV at a table macro, and 5.4 mV after.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 6.0 -extend_to_boundary

# Via arrays from the default rules break the kit's cut spacing: V6 cuts need
# 45 nm (0.032 um cuts on a 0.078 um pitch) and V8 cuts a 0.114 um pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: the top's M7 straps land on each tile's M6 straps
define_pdn_grid -macro -name tiles -cells agu_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM macros: supply pins run along each macro on M4, crossed by M5 straps
# Over the queue macros M6 keeps the strap share of the bus channel count.
define_pdn_grid -macro -name queues -cells fakeram7_64x256 -grid_over_boundary
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid queues -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -macro -name tables -cells fakeram7_128x64 -grid_over_boundary
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch 0.078

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage
