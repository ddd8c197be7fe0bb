# procedures shared by the ECO stages of the top, which edit a routed
# database and route again only what they touched

# the routed database of stage $from, extracted in a session of its own
# (the extraction drops the router's patches from the database that it
# reads), and the parasitics read at every loaded corner
proc read_routed_parasitics {from spef} {
    set ::env(EXTRACT_STAGE) $from
    set ::env(EXTRACT_SPEF) $spef
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/agu_top/eco_extract.tcl >@ stdout 2>@ stderr
    foreach scene [sta::scenes] { read_spef -corner $scene $spef }
}

# each signal and clock net's pins with their cells' masters and places, to
# find the nets that an edit touches
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc inst_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# only new and resized cells move in legalisation, so that the wiring of
# their neighbours stays valid; $masters is what inst_masters gave before
proc legalize_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# the wiring of every net whose pins changed, or whose cells were resized or
# moved, is taken up again; returns how many
proc unroute_touched {before} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name terms} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    return $touched
}

proc place_fill {} {
    global vt_tags
    set fill {}
    foreach vt $vt_tags {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill ${name}_ASAP7_75t_$vt }
    }
    filler_placement $fill
    check_placement -verbose
    global_connect
}

# detailed routing after an edit
# The router can stop on a pin without an access point (DRT-1231), on a net
# whose wiring the edit left in place. The wiring of every net within half a
# micron of that cell is taken up as well, and the route starts again. Lines
# go to the open channel $report.
proc route_edit {drc_report report} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report \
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
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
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
}
