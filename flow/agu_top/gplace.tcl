source flow/common/flow.tcl

read_stage scan
read_libraries slow
read_liberty [file join $platform_dir lib NLDM fakeram7_128x64.lib]
read_liberty [file join $platform_dir lib NLDM fakeram7_64x256.lib]
read_liberty $::env(TILE_LIB)
read_flow_constraints
set_wire_parasitics
forbid_cells

set block [ord::get_db_block]

# tiles and SRAMs fixed inside the core, apart and on the rows' grid
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED} ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend illegal [$macro getName]
        continue
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set keep [$other getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            lappend illegal "[$macro getName] over [$other getName]"
        }
    }
}
if {[llength $macros] == 0 || [llength $illegal]} { error "illegal macros ([llength $macros] checked): [lrange $illegal 0 4]" }

# every supply pin on its net
# The grid's connectivity was checked when it was built. The cells of this
# stage get their supply nets at the next global_connect, so the pins are
# checked before any is added.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $floating]} { error "[llength $floating] supply pins off their nets: [lrange $floating 0 9]" }

# one tie cell for each constant input, among them the unused data bits of the
# outer queue macros
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout [get_lib_pins */$tie]
}

# global placement around the fixed tiles and SRAMs
# scan_en is held at 0 here, as in the functional mode, because its 9,000
# loads would otherwise take the timing-driven net weights. Its tree is built
# by location when the chains are stitched.
set_case_analysis 0 [get_ports scan_en]
# The top's cells fill a small part of the free area, so the density only
# sets how tightly they gather at the pins they serve. At 0.55 they filled
# the bus channel to 70% and the gaps between the macros at the centre, and
# global routing overflowed there after the clock tree (run record R09). At
# 0.45 the channel filled to the target from x = 256 to 384 um, and on the
# fixed outline global routing needed more than eight rip-up rounds there and
# stopped in the ninth on a corrupt edge count (GRT-0229, run record R22). At
# 0.40 it routed without overflow in eight.
global_placement -timing_driven -routability_driven -density 0.40 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

# every endpoint and input constrained in the functional mode
# check_setup also lists the scan flops' SI pins, which have no net until the
# chains are stitched, and the asynchronous resets, which are bounded by
# set_max_delay. A listed pin or port passes only as one of those two, and any
# other kind of warning fails.
tee -quiet -variable setup_report {check_setup -verbose}
set kind ""
set unexplained {}
set excused 0
foreach line [split $setup_report \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $name -> kind]} {
        if {$kind ni {"input ports missing set_input_delay" "input port missing set_input_delay" "unconstrained endpoints" "unconstrained endpoint"}} {
            lappend unexplained $name
        }
        continue
    }
    if {[string match Warning* $name] || $kind eq ""} {
        lappend unexplained $name
        continue
    }
    set object [expr {[string match *endpoint* $kind] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq ""} {
        lappend unexplained $name
    } elseif {[string match */SI $name] && [get_nets -quiet -of_objects $object] in {"" NULL}} {
        incr excused
    } elseif {[get_property $object slack_max] ne "INF"} {
        incr excused
    } else {
        lappend unexplained $name
    }
}

# check_setup leaves out outputs without a delay, so each output but the
# unstitched scan outputs must have a timed path
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![string match scan_out* $name] && [get_property $port slack_max] eq "INF"} { lappend unexplained $name }
}
puts "check_setup: $excused unstitched scan inputs or bounded resets, [llength $unexplained] other"
if {[llength $unexplained]} {
    puts $setup_report
    error "check_setup is not clean: [lrange $unexplained 0 4]"
}

write_stage
