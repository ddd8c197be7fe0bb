source flow/common/flow.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc check {ok text} {
    global passed failed
    if {$ok} {
        puts "pass  $text"
        incr passed
    } else {
        puts "FAIL  $text"
        incr failed
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc is_block {inst} {
    [$inst getMaster] isBlock
}

# edge of the die that a port's pins lie on
proc edge_of {bterm} {
    global die
    set edges {}
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} {
            lappend edges south
        } elseif {[$box yMax] == [$die yMax]} {
            lappend edges north
        } elseif {[$box xMin] == [$die xMin]} {
            lappend edges west
        } elseif {[$box xMax] == [$die xMax]} {
            lappend edges east
        } else {
            lappend edges inside
        }
    }
    lsort -unique $edges
}

proc layers_of {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    lsort -unique $layers
}

proc centre_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ports whose names match one of the patterns
proc ports {patterns} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found $bterm; break }
        }
    }
    return $found
}

# utilization and outline
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[is_block $inst]} {
        set block_area [expr {$block_area + [area_of $inst]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}
set width [um [$die dx]]
set height [um [$die dy]]
if {$level eq "agu_tile"} {
    set utilization [expr {100 * $cell_area / $core_area}]
    check [expr {$utilization <= 60.0}] [format "utilization %.2f%% of the core, at most 60%%" $utilization]
    set row [expr {$tile_count * $width + ($tile_count - 1) * $tile_channel}]
    set strip_height [expr {$height + $south_strip + $north_band}]
    set ratio [expr {$row / $strip_height}]
    check [expr {abs($ratio - $strip_ratio) <= 0.25}] [format "a row of %d tiles of %.2f x %.2f um makes a %.2f:1 strip" $tile_count $width $height $ratio]
} else {
    set utilization [expr {100 * ($cell_area + $block_area) / $core_area}]
    check [expr {$utilization <= 52.0}] [format "utilization %.2f%% of the core with macros and tiles, at most 52%%" $utilization]
    check [expr {abs($width / $height - $strip_ratio) <= 0.5}] [format "die %.2f x %.2f um, %.2f:1" $width $height [expr {$width / $height}]]
}

# threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_block $inst] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
check [expr {$share <= 35.0}] [format "slvt %.1f%% of %d cells, at most 35%%" $share $cells]

# keep-outs: no cell outside the core, none within a block's halo
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set outside 0
set in_halo 0
set blocks [lmap inst [$block getInsts] { if {[is_block $inst]} { set inst } else continue }]
foreach inst [$block getInsts] {
    if {[is_block $inst] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach macro $blocks {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr in_halo
            break
        }
    }
}
check [expr {$outside == 0}] "no cell outside the core ($outside found)"
check [expr {$in_halo == 0}] "no cell within 1.08 x 0.54 um of a macro or tile ($in_halo found)"
set unplaced [llength [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue else { set inst } }]]
check [expr {$unplaced == 0}] "every instance placed ($unplaced not)"

# pin sides and layers
if {$level eq "agu_tile"} {
    set sides {
        south {in_index\\\[* in_offset\\\[* in_mask\\\[* in_imm\\\[* in_soffset\\\[*}
        north {in_base\\\[* in_stride\\\[* in_booth\\\[* in_records\\\[* in_swizzle in_raw in_index_shift\\\[* in_elem_shift\\\[* hold in_valid rst_n clk out_*}
        west {scan_in* scan_en}
        east {scan_out*}
    }
} else {
    set sides {
        south {op_* dw_*}
        north {rq_* clk rst_n}
        west {apb_* scan_*}
    }
}
set named {}
dict for {side patterns} $sides {
    set wrong {}
    set layer [expr {$side in {north south} ? "M5" : "M4"}]
    foreach bterm [ports $patterns] {
        lappend named $bterm
        if {[edge_of $bterm] ne $side || [layers_of $bterm] ne $layer} { lappend wrong [$bterm getName] }
    }
    check [expr {![llength $wrong]}] "pins on the $side edge on $layer ([llength $wrong] not: [lrange $wrong 0 4])"
}
set unnamed [lmap bterm [ports *] { if {$bterm in $named} continue else { $bterm getName } }]
check [expr {![llength $unnamed]}] "every signal port has a side ([lrange $unnamed 0 4])"

# lane order
proc lane_span {patterns} {
    set xs [lmap bterm [ports $patterns] { centre_x $bterm }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
if {$level eq "agu_tile"} {
    foreach {side fields} {south {in_index 32 in_offset 32 in_mask 1} north {out_line 41 out_byte 7 out_live 1 out_oor 1 out_straddle 1}} {
        set previous -1.0
        set ordered 1
        for {set lane 0} {$lane < 4} {incr lane} {
            set patterns {}
            foreach {field bits} $fields {
                for {set bit [expr {$bits * $lane}]} {$bit < $bits * ($lane + 1)} {incr bit} { lappend patterns "$field\\\[$bit\\\]" }
            }
            lassign [lane_span $patterns] low high
            if {$low <= $previous} { set ordered 0 }
            set previous $high
        }
        check $ordered "lanes in order from west to east on the $side edge"
    }
} else {
    set tiles [lsort -dictionary -index 0 [lmap inst $blocks { if {[[$inst getMaster] getName] eq "agu_tile"} { list [$inst getName] $inst } else continue }]]
    set misplaced {}
    for {set lane 0} {$lane < 32} {incr lane} {
        set tile [lindex $tiles [expr {$lane / 4}] 1]
        set box [$tile getBBox]
        set patterns {}
        for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} { lappend patterns "op_index\\\[$bit\\\]" "op_offset\\\[$bit\\\]" }
        lassign [lane_span $patterns] low high
        if {$low < [um [$box xMin]] - $tile_channel || $high > [um [$box xMax]] + $tile_channel} { lappend misplaced $lane }
    }
    check [expr {![llength $misplaced]}] "each lane's operand pins under its tile ([llength $misplaced] lanes not)"

    # tile row and channels
    set row_y [lsort -unique [lmap entry $tiles { lindex [[lindex $entry 1] getLocation] 1 }]]
    check [expr {[llength $row_y] == 1}] "tiles in one row"
    set channels {}
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        lappend channels [um [expr {[[[lindex $east 1] getBBox] xMin] - [[[lindex $west 1] getBBox] xMax]}]]
    }
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    check [expr {$widest <= 10.0 && $narrowest >= 0.0}] [format "channels between tiles %.2f to %.2f um, at most 10" $narrowest $widest]

    # macros upright, their pins facing the centre of the die
    set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
    foreach macro $blocks {
        if {[[$macro getMaster] getName] eq "agu_tile"} continue
        set box [$macro getBBox]
        set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set xs {}
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            lappend xs [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        }
        set pins [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set facing [expr {($pins - $middle) * ($centre - $middle) > 0}]
        check [expr {[$macro getOrient] in {R0 MY} && $facing}] "[$macro getName] [$macro getOrient], pins facing the centre"
    }
}

# routing layers
set layer_order [lmap layer [[[ord::get_db] getTech] getLayers] { if {[$layer getType] eq "ROUTING"} { $layer getName } else continue }]
set top_index [lsearch $layer_order $top_layer]
set tech [[ord::get_db] getTech]
set signal_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_top [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
check [expr {$signal_top eq $top_layer && $clock_top eq $top_layer}] "routing set to end at $top_layer (signals $signal_top, clocks $clock_top)"
set high_pins [lmap bterm [ports *] { if {[lsearch $layer_order [lindex [layers_of $bterm] end]] > $top_index} { $bterm getName } else continue }]
check [expr {![llength $high_pins]}] "signal pins at or below $top_layer ([lrange $high_pins 0 4])"
set supply_top [expr {$level eq "agu_tile" ? "M6" : "M9"}]
set high_straps 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order $supply_top]} { incr high_straps }
        }
    }
}
check [expr {$high_straps == 0}] "supply straps at or below $supply_top ($high_straps above)"
if {$level eq "agu_tile"} {
    set supply_layers [lsort -unique [concat {*}[lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} { layers_of $bterm } else continue }]]]
    check [expr {$supply_layers eq "M6"}] "supply pins on M6 ($supply_layers)"
}
set routed_high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            if {[lsearch $layer_order [[$decoder getLayer] getName]] > $top_index} { incr routed_high }
        }
    }
}
check [expr {$routed_high == 0}] "signal wires at or below $top_layer ($routed_high above)"

# scan chains, traced back from each scan_out through buffers, flops and tiles
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc input_net {inst} {
    [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet
}

# the port that clocks a flop, through clock gates, buffers and inverters
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {[string match *BTerm* $driver]} { return [$driver getName] }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [input_net $source]
        } else {
            break
        }
    }
    return ""
}

set scan_flops [lmap inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]
set chains [llength [ports scan_out*]]
set chain_clocks [lrepeat $chains clk]
if {$level eq "agu_top"} { lset chain_clocks 4 apb_clk }
set on_chain {}
set chain_lengths {}
set position {}
set strays {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set order {}
    set reached ""
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {[string match *BTerm* $driver]} {
            set reached [$driver getName]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            dict set position $inst [list $chain [llength $order]]
            lappend order $inst
            if {[clock_of $inst] ne [lindex $chain_clocks $chain]} { lappend strays [$inst getName] }
            set net [[$inst findITerm SI] getNet]
        } elseif {$master eq "agu_tile"} {
            lappend order $inst
            regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> tile_chain
            set net [[$inst findITerm "scan_in\[$tile_chain\]"] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [input_net $inst]
        } else {
            break
        }
        if {[llength $order] > 100000} break
    }
    set flops [llength [lmap inst $order { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]]
    dict lappend chain_lengths [lindex $chain_clocks $chain] $flops
    lappend on_chain {*}$order
    set tiles_on [expr {[llength $order] - $flops}]
    check [expr {$reached eq "scan_in\[$chain\]" && $flops + $tiles_on > 0}] \
        "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $flops flops and $tiles_on tiles"
}
set domains [join [lmap clock [lsort -unique $chain_clocks] { format "%s on %s" $clock [lsearch -all $chain_clocks $clock] }] ", "]
check [expr {![llength $strays]}] "each chain holds only flops of its clock, $domains ([llength $strays] not: [lrange $strays 0 2])"

# synchronizers: an agu_sync instance holds PREFIX.stage1 and one more flop
# under PREFIX. Read from scan_out, its second stage comes just before its
# first, and a first stage is never a chain's last flop.
set first_stages {}
foreach inst $scan_flops {
    if {[regexp {^(.*_sync)\.stage1(\W.*)?$} [$inst getName] -> prefix]} { dict set first_stages $prefix $inst }
}
set sync_faults {}
dict for {prefix first} $first_stages {
    set seconds [lmap inst $scan_flops { if {[string first "$prefix." [$inst getName]] == 0 && $inst ne $first} { set inst } else continue }]
    if {[llength $seconds] != 1 || ![dict exists $position $first] || ![dict exists $position [lindex $seconds 0]]} {
        lappend sync_faults "$prefix not two flops on a chain"
        continue
    }
    lassign [dict get $position $first] chain index
    if {$index == 0} { lappend sync_faults "chain $chain ends on [$first getName]" }
    if {[dict get $position [lindex $seconds 0]] ne [list $chain [expr {$index - 1}]]} {
        lappend sync_faults "[[lindex $seconds 0] getName] not right after its first stage"
    }
}
set synchronizers [dict size $first_stages]
check [expr {($synchronizers > 0 || $level ne "agu_top") && ![llength $sync_faults]}] \
    "$synchronizers synchronizers as ordered segments of their chains, none at a chain's end ([lrange $sync_faults 0 2])"

set plain_flops [lmap inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { set inst } else continue }]
set chained [lmap inst $on_chain { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]
set missing [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
set repeated [expr {[llength $chained] - [llength [lsort -unique $chained]]}]
check [expr {$missing == 0 && $repeated == 0 && ![llength $plain_flops]}] \
    "every flop a scan flop on exactly one chain ($missing off a chain, $repeated twice, [llength $plain_flops] not scan)"

# every scan enable, through buffers, from scan_en
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *BTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [input_net $inst]
    }
    return ""
}
set stray {}
foreach inst $scan_flops {
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend stray [$inst getName] }
}
check [expr {![llength $stray]}] "every scan flop's SE on scan_en ([llength $stray] not)"

# chains of one clock balanced
dict for {clock lengths} $chain_lengths {
    if {[llength $lengths] < 2} continue
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check [expr {$longest <= 1.1 * $shortest + 2}] "$clock chains balanced, $shortest to $longest flops"
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
