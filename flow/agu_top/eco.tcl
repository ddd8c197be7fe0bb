source flow/common/flow.tcl

read_libraries {slow fast}
foreach {corner tile_lib} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_128x64.lib]
    read_liberty -corner $corner [file join $platform_dir lib NLDM fakeram7_64x256.lib]
    read_liberty -corner $corner $tile_lib
}
read_stage route
set_wire_parasitics
forbid_cells
unset_dont_use [get_lib_cells */SDFH*]

set block [ord::get_db_block]

# slack on the routed database's extracted parasitics
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/agu_top/eco_extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach scene [sta::scenes] { read_spef -corner $scene [file join $build_dir eco_route.spef] }
set ::clock_tree_built 1
read_flow_constraints
proc slacks {} {
    set_case_analysis 0 [get_ports scan_en]
    set line [format "setup %.1f ps (tns %.1f ps), hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    unset_case_analysis [get_ports scan_en]
    return "$line, hold with shift paths [format %.1f [worst_slack -min]] ps"
}

# each signal net's pins with their cells' masters and places, to find the
# nets that the repair touches
proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set report [open [file join $reports_dir eco.txt] w]
puts $report "extracted after routing: [slacks]"
set before [net_pins]

# repair on the extracted parasitics
# Fill comes out so that the repair and the legaliser can use the rows, and
# goes back after them.
remove_fillers
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin 5} message]} {
    puts "hold repair stopped: $message"
}
forbid_cells
unset_dont_use [get_lib_cells */SDFH*]
detailed_placement
check_placement -verbose

# the wiring of every net whose pins changed, or whose cells were resized or
# moved, is taken up again
set after [net_pins]
set touched 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts $report "nets routed again: $touched"
global_route -end_incremental -allow_congestion

set fill {}
foreach vt $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill ${name}_ASAP7_75t_$vt }
}
filler_placement $fill
check_placement -verbose
global_connect

detailed_route -output_drc [file join $reports_dir eco_drc.rpt] -droute_end_iter 20 -verbose 1
if {![design_is_routed]} { error "unrouted nets remain" }

puts $report "after the repair, extracted and estimated: [slacks]"
close $report
write_stage
