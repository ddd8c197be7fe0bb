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
# A placement estimate ahead of the SPEF leaves the repair with mixed
# parasitics, and repair_design then stops (EST-0104). New nets have none until
# they are routed.
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/agu_top/eco_extract.tcl >@ stdout 2>@ stderr
foreach scene [sta::scenes] { read_spef -corner $scene [file join $build_dir eco_route.spef] }
set ::clock_tree_built 1
read_flow_constraints

# 30 ps more hold margin at the tiles' inputs
# Flat timing of both levels read hold into the tiles up to 25 ps worse than
# the tiles' fast views give the top (run record R09).
set_clock_uncertainty -hold 40 [get_pins u_tile*/clk]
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
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# hold buffers that the routed clock no longer needs
# Hold repair after global route ran while some clock nets at the centre took
# long detours. Routed again they arrive earlier, and chains of HB4xp67
# buffers, about 120 ps each at SS, stood on failing setup paths with over
# 100 ps of hold slack (run record R10). Such a buffer is taken out where the
# hold slack at both of its pins exceeds 55 ps in either mode, the worst
# setup path first.
# remove_buffers left those chains in place, so the loads move to the input
# net by hand.
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] || [llength [$input getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $input }
    return 1
}

set hold_keep 55.0
set_case_analysis 0 [get_ports scan_en]
set candidates {}
foreach cell [get_cells -filter "ref_name =~ HB*"] {
    set setup [get_property [get_pins [get_full_name $cell]/Y] slack_max]
    if {$setup < 0} { lappend candidates [list [get_full_name $cell] $setup] }
}
unset_case_analysis [get_ports scan_en]
set bypassed 0
foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    if {[get_property [get_pins $name/Y] slack_min] <= $hold_keep || [get_property [get_pins $name/A] slack_min] <= $hold_keep} continue
    incr bypassed [bypass_buffer [$block findInst $name]]
}
puts $report "hold buffers taken out: $bypassed of [llength $candidates] on failing setup paths"
puts $report "after that: [slacks]"
flush $report

# repair on the extracted parasitics
# Fill comes out so that the repair and the legaliser can use the rows, and
# goes back after them.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin 5} message]} {
    puts "hold repair stopped: $message"
}
forbid_cells
unset_dont_use [get_lib_cells */SDFH*]

# only new and resized cells move in legalisation, so that the wiring of
# their neighbours stays valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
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
flush $report
global_route -end_incremental -allow_congestion

set fill {}
foreach vt $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill ${name}_ASAP7_75t_$vt }
}
filler_placement $fill
check_placement -verbose
global_connect

# The router can stop on a pin without an access point (DRT-1231), on a net
# whose wiring the repair left in place. The wiring of every net within half a
# micron of that cell is taken up as well, and the route starts again.
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable route_log [list detailed_route -output_drc [file join $reports_dir eco_drc.rpt] \
        -droute_end_iter 20 -verbose 1]} message]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt >= 8 || ![llength $pins]} { error $message }
    foreach {line pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} { error "no pin $pin_name" }
        set nets [dict create [[$iterm getNet] getName] [$iterm getNet]]
        set box [[$iterm getInst] getBBox]
        set reach [expr {[$block getDbUnitsPerMicron] / 2}]
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
                [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
            foreach neighbour [$inst getITerms] {
                set net [$neighbour getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
            }
        }
        puts $report "route attempt $attempt stopped at $pin_name; [dict size $nets] nets there taken up"
        flush $report
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}
if {![design_is_routed]} { error "unrouted nets remain" }

puts $report "after the repair, extracted and estimated: [slacks]"
close $report
write_stage
