# conventions shared by the stage scripts of both levels. a stage runs from the
# repository root with LEVEL, STAGE, BUILD and NUM_CORES in its environment,
# reads the database of the stage before it and writes build/LEVEL/STAGE.odb.

set level $::env(LEVEL)
set stage $::env(STAGE)
set build_dir [file join $::env(BUILD) $level]
set reports_dir [file join $build_dir reports]
file mkdir $reports_dir
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

set_thread_count $::env(NUM_CORES)

# strip floorplan of the top, which sets the tile's shape
set strip_ratio 5.0
set tile_count 8
set tile_channel 6.0
set south_strip 4.05
set north_band 65.0

# routing layers
set top_layer [dict get {agu_tile M6 agu_top M7} $level]
set clock_bottom_layer M4

# kit views; cell names end in _L, _R and _SL
set vt_tags {L R SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set corners {slow SS fast FF typical TT}

proc corner_libraries {corner} {
    global platform_dir
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend libraries {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]]
        }
    }
    return $libraries
}

proc read_kit_lefs {} {
    global platform_dir vt_tags
    read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
    foreach vt $vt_tags {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
}

# liberty of the named corners, each as its own timing corner when there are several
proc read_libraries {names} {
    global corners platform_dir
    source [file join $platform_dir liberty_suppressions.tcl]
    # the fast corner's libraries have arcs on cells that the flow never uses
    suppress_message STA 1111
    if {[llength $names] > 1} {
        define_corners {*}$names
        foreach name $names {
            foreach library [corner_libraries [dict get $corners $name]] {
                read_liberty -corner $name $library
            }
        }
    } else {
        foreach library [corner_libraries [dict get $corners $names]] {
            read_liberty $library
        }
    }
}

proc read_stage {name} {
    global build_dir
    read_db [file join $build_dir $name.odb]
}

proc write_stage {} {
    global build_dir stage
    write_db [file join $build_dir $stage.odb]
}

proc set_wire_parasitics {} {
    global platform_dir top_layer clock_bottom_layer
    source [file join $platform_dir setRC.tcl]
    set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
}

proc forbid_cells {} {
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
}

# the functional constraints with scan_en left free, so that shift paths are
# timed and repaired in the same session. a warning while reading them, such
# as a name that matches nothing, stops the stage.
proc read_flow_constraints {} {
    global level
    tee -quiet -variable messages [list read_sdc constraints/${level}_func.sdc]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
        puts $messages
        error "constraints/${level}_func.sdc: $line"
    }
    unset_case_analysis [get_ports scan_en]
}

# every supply pin on its net, and every net joined to the grid
proc check_supplies {} {
    global_connect
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $floating]} { error "supply pins off their nets: [lrange $floating 0 9]" }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# parasitics of a routed database from the kit's extraction rules, read at
# every loaded corner. the database must be written before, because the
# extraction drops the router's patches.
proc read_extracted_parasitics {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    set scenes [sta::scenes]
    if {[llength $scenes] > 1} {
        foreach scene $scenes { read_spef -corner $scene $spef }
    } else {
        read_spef $spef
    }
}
