source flow/common/flow.tcl

read_stage pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pairs centred on the core, so that none ends past its edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc centred_offset {span pitch width spacing} {
    set pair [expr {2 * $width + $spacing}]
    set count [expr {int(floor(($span - $pair) / $pitch)) + 1}]
    expr {round(($span - ($count - 1) * $pitch - $pair) / 2 / 0.004) * 0.004}
}
set upright_offset [centred_offset [expr {double([$core dx]) / $dbu}] 2.976 0.12 0.072]
set level_offset [centred_offset [expr {double([$core dy]) / $dbu}] 4.32 0.288 0.096]

# rails on M1 and M2, upright straps on M5 and level straps on M6. the M6
# straps are the tile's supply pins, which the top's M7 grid lands on.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset $upright_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset $level_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage
