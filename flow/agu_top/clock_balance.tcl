source flow/agu_top/clock_measure.tcl

# limits of the edit
# A branch moves when its registers' mean is more than 20 ps from the mean of
# all registers at SS. A routed clock wire here cost 0.2 ps a micron where it
# ran straight and up to 1.3 where it went around; 0.5 is taken, and a net
# more than 90 um away is not tapped. A tap net takes at most three new
# loads. A BUFx4 with its short wire adds about 25 ps at SS: R13's second
# round, which counted 20, brought branches given two 9 ps and three 14 ps
# later than it aimed.
set branch_tolerance 20.0
set wire_delay 0.5
set tap_reach 90.0
set tap_loads 3
set delay_step 25.0
set delay_master BUFx4_ASAP7_75t_L
# A branch tapped further than slew_reach away gets its first buffer beside
# the tap, so that the tap net carries one buffer input and a short stub, and
# the buffer drives the long wire. Until R17 every buffer stood at the
# branch's input, and each move hung up to 90 um of wire on the tap net: four
# moves in two rounds hung four buffers on delaynet_18_clk (63 fF, from the
# south edge to the north band), whose inputs then saw 451 to 490 ps of slew
# at SS against the 320 ps limit, and whose wire delay (246 ps at SS, 200 at
# FF) scales little with the corner, so that three output-port registers
# behind one of them came 54 ps after the mean at TT and 66 ps at FF (run
# record R17, design review CR-13). A net also takes at most tap_loads
# buffers of this stage over all rounds, and none where a load already sees
# more than tap_slew at SS. A clock gate so tapped gets a second buffer
# beside it, since its clock pin would otherwise take the long wire's slew.
set tap_slew 100.0
# The far pins of the first branch round, fed from ahead of their leaves,
# hang their wire on the leaf's input net in the same way: in a trial on R17's
# routed database with the taps fixed, eleven skid registers of one gated
# leaf, 50 to 110 um from the leaf's input net, brought that net's loads to
# 342 ps of slew at SS. A net takes at most stub_budget um of such new wire in
# a round, and none once a load on it sees more than tap_slew; a far pin that
# finds no room is fed from its own net, as in the last branch round.
set stub_budget 60.0
# A clock pin of a register or gate whose slew at SS exceeds 55 ps and lies
# more than 25 um from its driver gets a buffer of its own beside it, fed
# from ahead of its leaf, and a branch tapped further away than that gets at
# least one buffer at its input. 55 ps at SS is about 48 ps at TT, which
# leaves room under the 60 ps limit at TT for the wires that the edit routes
# again. Two rounds, the second on the first one's routed wires. In the
# second, every pin over 55 ps gets a buffer fed from its own net, which
# moves it by little more than the buffer's delay: three fetch_bank clones
# 20 um from their leaf, across the low descriptor macro, were reached around
# it and kept 93.1 ps at TT (R13). Taking those pins in the first round too,
# fed from ahead of their leaves, left 2,058 registers more than 40 ps from
# the mean after three rounds, against 98 (run record R14). Two trim rounds
# follow these two branch rounds (see below).
set slew_limit 55.0
set slew_reach 25.0
# A tile's registers, as sign-off's clock check measures them (midway
# between early and late arrival), lie behind its clock pin by the midpoint
# of its view's min and max clock tree paths at SS, plus 0.2 ps for each
# picosecond of slew at the pin over the 24 ps at which the view was written.
# Until R16 the stage took each tile at its pin's late arrival plus 230 ps,
# which is a late insertion, against registers measured midway: flat timing
# of R16 put the tiles' registers 5 to 44 ps before the top's mean where the
# stage saw them within 20 ps of it (u_tile4 at 518.3 ps against 562.7), the
# main part of the 106.3 ps of skew across the hierarchy, and the cause of
# the hold miss from u_tile4's outputs into the top at SS. The same run read
# 213 ps from pin to registers at 25 ps of slew (the view: 215.8 ps), and
# 222 to 236 ps behind the 61 to 150 ps of slew on the tiles fed from one
# long net on the west side.
set tile_view_slew 24.0
set tile_slew_factor 0.2
proc view_insertion {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}
        if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
            error "$lib: no rising $type on the clock pin"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}
set tile_insertion [view_insertion $::env(TILE_LIB)]

# a tile's registers' arrival at SS, midway, as estimated from its clock pin
proc tile_arrival {inst} {
    global tile_insertion tile_view_slew tile_slew_factor
    set iterm [$inst findITerm clk]
    set pin [get_pins [pin_name $iterm]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} { error "[pin_name $iterm] gets no clk at SS" }
    set slew [get_property $pin slew_max]
    expr {1e12 * [dict get $times clk slow] + $tile_insertion + $tile_slew_factor * max(0.0, $slew - $tile_view_slew)}
}

proc tile_line {} {
    global block
    set parts {}
    foreach inst [$block getInsts] {
        if {![is_tile $inst]} continue
        lappend parts [format "%s %.1f" [$inst getName] [tile_arrival $inst]]
    }
    return "tiles' registers at SS, estimated midway from their clock pins (insertion [format %.1f $::tile_insertion] ps): [join [lsort $parts] {, }]"
}
# the clock tree's input pins (buffers, gates, registers, macros) over a slew
# at SS, worst first
proc clock_slew_line {limit} {
    global block
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [pin_name $iterm]] slew_max]
            if {$slew > $limit} { lappend over [list [pin_name $iterm] $slew] }
        }
    }
    set over [lsort -real -decreasing -index 1 $over]
    set worst [lmap entry [lrange $over 0 4] { format "%s %.1f" {*}$entry }]
    format "clock input pins over %.0f ps of slew at SS: %d%s" $limit [llength $over] [expr {[llength $over] ? " ([join $worst {, }])" : ""}]
}

# the port registers' arrivals against the registers' mean at each loaded
# corner, as sign-off's port skew check reads them at its corners
proc port_register_line {} {
    global aims
    lassign [::clock_arrival::measure clk] name pins means
    set parts {}
    dict for {corner mean} $means {
        set worst 0.0
        set worst_name -
        dict for {pin corners} $pins {
            set inst [[sta::sta_to_db_inst [$pin instance]] getName]
            if {![dict exists $aims $inst] || ![dict exists $corners $corner]} continue
            set offset [expr {1e12 * ([dict get $corners $corner] - $mean)}]
            if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $inst }
        }
        lappend parts [format "%s %+.1f ps (%s)" $corner $worst $worst_name]
    }
    return "port registers' furthest arrival from the registers' mean: [join $parts {, }]"
}

# aims against the mean: SRAMs ahead, input-port registers ahead, output-port
# registers after
set ram_lead 40.0
set input_lead 20.0
set output_lag 10.0

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }
proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

proc clock_input {inst} {
    if {[is_gate $inst]} { return [$inst findITerm CLK] }
    if {[is_tile $inst] || [is_ram $inst]} { return [$inst findITerm clk] }
    return [$inst findITerm A]
}

proc is_tile {inst} { expr {[[$inst getMaster] getName] eq "agu_tile"} }


proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc late_arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# the gating domain of a clock net: the first clock gate above it, the SRAM
# or tile branch that the clock stage built, or the port that drives its
# tree. A branch may only be moved within its domain, so that no register
# loads the SRAMs' or the tiles' own buffers.
proc domain_of {net} {
    while {1} {
        if {$net eq "NULL"} { return "open" }
        if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "undriven [$net getName]" }
        set inst [$driver getInst]
        if {[is_gate $inst]} { return "gate [$inst getName]" }
        if {![is_buffer $inst]} { return "cell [$inst getName]" }
        if {[string match ram_clock_* [$inst getName]]} { return "SRAM branch" }
        if {[string match tile_clock_* [$inst getName]]} { return "tile branch" }
        set net [[$inst findITerm A] getNet]
    }
}

# the clock tree's cells above a net, nearest first, up to the port
proc upstream_cells {net} {
    set cells {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells [$inst getName]
        if {[is_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $cells
}

# aim of each register and SRAM against the registers' mean, in ps
# Registers that capture from the operand, descriptor-write and request
# ports sit close to the pins and have hundreds of picoseconds of setup to
# spare, so they are clocked ahead of the mean, where the ports' zero minimum
# delay gives them hold without delay cells. Registers that drive output ports
# are clocked at or after it. Both stay inside the port skew window.
proc sink_aims {} {
    global input_lead output_lag ram_lead
    set inputs [get_ports -filter "direction == input" {op_* dw_* rq_*}]
    set outputs [get_ports -filter "direction == output" {op_* dw_* rq_*}]
    set aims {}
    # the top cell itself comes back for paths from port to port
    foreach inst [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
        set inst [sta::sta_to_db_inst $inst]
        if {$inst eq "NULL"} continue
        dict set aims [$inst getName] $output_lag
    }
    foreach inst [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
        set inst [sta::sta_to_db_inst $inst]
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        if {[dict exists $aims $name]} { dict set aims $name 0.0 } else { dict set aims $name [expr {-$input_lead}] }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_ram $inst]} { dict set aims [$inst getName] [expr {-$ram_lead}] }
    }
    return $aims
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
    }
    return NULL
}

# the branch of a register: its nearest clock gate, or for a register on the
# free tree its leaf buffer
proc branch_of {iterm} {
    set leaf [driver_of [$iterm getNet]]
    if {$leaf eq "NULL"} { return NULL }
    set inst [$leaf getInst]
    while {1} {
        if {[is_gate $inst]} { return $inst }
        if {![is_buffer $inst]} { return [$leaf getInst] }
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq "NULL"} { return [$leaf getInst] }
        set inst [$driver getInst]
    }
}

proc new_buffer {name x y} {
    global block db delay_master
    set buffer [odb::dbInst_create $block [$db findMaster $delay_master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# $count buffers in a chain ahead of the pin $iterm, fed by $source
set added 0
# The first buffer stands at first_xy where that is given (a tap's point).
proc drive_through_buffers {iterm source count {first_xy {}}} {
    global added block buffer_prefix
    lassign [iterm_xy $iterm] x y
    set net $source
    set made {}
    for {set i 0} {$i < $count} {incr i} {
        while {[$block findInst ${buffer_prefix}_$added] ne "NULL" || [$block findNet ${buffer_prefix}_${added}_clk] ne "NULL"} { incr added }
        set name ${buffer_prefix}_$added
        incr added
        if {$i == 0 && [llength $first_xy]} {
            set buffer [new_buffer $name {*}$first_xy]
        } else {
            set buffer [new_buffer $name $x $y]
        }
        set output [new_clock_net ${name}_clk]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lappend made $name
        set net $output
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    prune $old
    return $made
}

# clock buffers left without a load, and their nets, go once the
# incremental global route has ended: destroyed while it ran, they crashed the
# stage. The wiring of the net that fed each one is taken up, and the router
# follows that net's old guides.
set orphans {}
proc prune {net} {
    global orphans
    if {$net ne "NULL"} { lappend orphans [$net getName] }
}

proc destroy_orphans {} {
    global orphans block
    set count 0
    foreach name $orphans {
        set net [$block findNet $name]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loaded 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { set loaded 1 }
            }
            if {$loaded} break
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![is_buffer $inst] || [$net getSigType] ne "CLOCK"} break
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr count
            if {$input eq "NULL"} break
            set wire [$input getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            set net $input
        }
    }
    set orphans {}
    return $count
}

# clock sink pins (no buffer inputs) with a high slew, in the rounds before
# the last only those far from their driver
proc far_pins {last} {
    global block dbu slew_limit slew_reach
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [iterm_xy $driver] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]] || [is_tile [$iterm getInst]]} continue
            set slew [get_property [get_pins [pin_name $iterm]] slew_max]
            if {$slew <= $slew_limit} continue
            lassign [iterm_xy $iterm] x y
            set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
            if {!$last && $distance <= $slew_reach} continue
            lappend found [list $iterm $slew $distance [$net getName]]
        }
    }
    return $found
}

# one round of edits on the timing of the routed wires
# the worst slew at SS on each clock net's loads, read before a round edits
proc clock_net_slews {} {
    global block
    set slews {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
        }
        dict set slews [$net getName] $worst
    }
    return $slews
}

# the distance in um from a pin to the nearest pin of a net
proc nearest_pin {net iterm} {
    global dbu
    lassign [iterm_xy $iterm] x y
    set nearest ""
    foreach other [$net getITerms] {
        lassign [iterm_xy $other] other_x other_y
        set distance [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# whether a net may take a new stub of wire this round, and its booking
proc stub_room {name stub} {
    global net_slews stubs stub_budget tap_slew
    set booked [expr {[dict exists $stubs $name] ? [dict get $stubs $name] : 0.0}]
    expr {[dict exists $net_slews $name] && [dict get $net_slews $name] <= $tap_slew && $booked + $stub <= $stub_budget}
}
proc book_stub {name stub} {
    global stubs
    set booked [expr {[dict exists $stubs $name] ? [dict get $stubs $name] : 0.0}]
    dict set stubs $name [expr {$booked + $stub}]
}

# registers cut off from their leaf by a tile
# In R23 the leaf of seven dw_index registers in the south strip stood 66 um
# north of them, above u_tile4. Their clock crossed the
# tile with 145 ps of slew at SS and came 95 ps after the mean, and no tap of
# their gate's tree lay within reach. Such a register moves beside its leaf
# in the first round, before the balance, which leaves it out until it is
# measured on its new wires in the second.
set relocated {}
proc relocate_across_tiles {report} {
    global block dbu relocated
    set tiles {}
    foreach inst [$block getInsts] {
        if {[is_tile $inst]} { lappend tiles [$inst getBBox] }
    }
    foreach inst [$block getInsts] {
        if {[is_gate $inst] || [is_buffer $inst] || [is_tile $inst] || [is_ram $inst]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set leaf [driver_of [$iterm getNet]]
        if {$leaf eq "NULL" || ![is_buffer [$leaf getInst]]} continue
        lassign [iterm_xy $iterm] x y
        lassign [iterm_xy $leaf] leaf_x leaf_y
        set across 0
        foreach box $tiles {
            if {min($y, $leaf_y) < [$box yMin] && max($y, $leaf_y) > [$box yMax] &&
                min($x, $leaf_x) < [$box xMax] && max($x, $leaf_x) > [$box xMin]} { set across 1 }
        }
        if {!$across} continue
        lassign [[$leaf getInst] getLocation] new_x new_y
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        lappend relocated [$inst getName]
        puts $report [format "%-48s moved from (%.1f, %.1f) to its leaf %s at (%.1f, %.1f)" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$leaf getInst] getName] \
            [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
    }
    puts $report "registers moved to their leaf across a tile: [llength $relocated]"
    return $relocated
}

proc balance {report last} {
    global block dbu branch_tolerance wire_delay tap_reach tap_loads delay_step slew_reach tap_slew buffer_prefix
    global net_slews stubs relocated
    lassign [register_arrivals] mean arrivals
    foreach name $relocated { dict unset arrivals $name }
    set far_pins [far_pins $last]
    set net_slews [clock_net_slews]
    set stubs {}

    # branches and their sinks, each counted from its own aim
    global aims
    set branches {}
    dict for {name arrival} [dict merge $arrivals [ram_arrivals]] {
        set iterm [clock_pin [$block findInst $name]]
        if {$iterm eq "NULL"} continue
        set branch [branch_of $iterm]
        if {$branch eq "NULL"} continue
        set aim [expr {[dict exists $aims $name] ? [dict get $aims $name] : 0.0}]
        dict lappend branches [$branch getName] [expr {$arrival - $aim}]
    }
    # each tile is a branch of its own, its flops a tile insertion delay
    # behind its clock pin
    foreach inst [$block getInsts] {
        if {![is_tile $inst]} continue
        dict set branches [$inst getName] [list [tile_arrival $inst]]
    }

    # the branches that this round moves or delays; a net below one of them
    # changes its arrival in the same round and serves as no tap. In R13's
    # second round a leaf was tapped on the net of another leaf that was
    # delayed by five buffers in that round, and came 122 ps after its aim.
    set changing {}
    dict for {name times} $branches {
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
        if {abs($offset) > $branch_tolerance} { dict set changing $name 1 }
    }

    # tap nets: the outputs of the tree's buffers, with their domain, the
    # earliest arrival on them and each pin's place and arrival. A new load
    # joins the net near one of its pins and sees that pin's arrival, which
    # far from the driver can be 150 ps after the driver's.
    set taps {}
    set slow_taps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
        set below_change 0
        foreach cell [upstream_cells $net] {
            if {[dict exists $changing $cell]} { set below_change 1; break }
        }
        if {$below_change} continue
        set points {}
        set stage_loads 0
        set worst_slew 0.0
        foreach iterm [$net getITerms] {
            lappend points [list {*}[iterm_xy $iterm] [late_arrival $iterm]]
            if {![$iterm isInputSignal]} continue
            set worst_slew [expr {max($worst_slew, [get_property [get_pins [pin_name $iterm]] slew_max])}]
            if {[string match ${buffer_prefix}_* [[$iterm getInst] getName]]} { incr stage_loads }
        }
        if {$worst_slew > $tap_slew} { incr slow_taps; continue }
        dict set taps [$net getName] [list [domain_of $net] [late_arrival $driver] $points $stage_loads]
    }
    puts $report [format "tap nets: %d, %d left out for a load over %.0f ps of slew at SS" [dict size $taps] $slow_taps $tap_slew]

    set moved 0
    set delayed 0
    dict for {name times} $branches {
        set inst [$block findInst $name]
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set input_net [$input getNet]
        set sinks [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset [expr {$sinks - $mean}]
        if {abs($offset) <= $branch_tolerance} continue
        set arrival [late_arrival $input]
        set wanted [expr {$arrival - $offset}]
        if {$offset < 0} {
            set count [expr {int(round(-$offset / $delay_step))}]
            if {$count == 0} continue
            drive_through_buffers $input $input_net $count
            incr delayed $count
            puts $report [format "%-48s %4d registers at %6.1f ps: %d delay buffers" $name [llength $times] $sinks $count]
            continue
        }
        # the tap whose arrival plus the wire, and a buffer if the wire is
        # long, comes nearest to the wanted arrival without passing it by more
        # than half a step
        set domain [domain_of $input_net]
        lassign [iterm_xy $input] x y
        set best ""
        dict for {tap entry} $taps {
            lassign $entry tap_domain tap_arrival points loads
            # a late tile may take a tap of the register tree, never the reverse
            if {$tap_domain ne $domain && !($domain eq "tile branch" && $tap_domain eq "port clk")} continue
            if {$tap eq [$input_net getName] || $loads >= $tap_loads} continue
            if {[$block findNet $tap] eq "NULL"} continue
            if {$tap_arrival >= $arrival - $delay_step} continue
            foreach point $points {
                lassign $point point_x point_y point_arrival
                if {$point_arrival >= $arrival - $delay_step} continue
                set distance [expr {double(abs($point_x - $x) + abs($point_y - $y)) / $dbu}]
                if {$distance > $tap_reach} continue
                set needed [expr {$distance <= $slew_reach ? 0 : ([is_gate $inst] ? 2 : 1)}]
                if {![stub_room $tap [expr {$needed ? 0.0 : $distance}]]} continue
                set predicted [expr {$point_arrival + $wire_delay * $distance + $needed * $delay_step}]
                if {$predicted > $wanted + $delay_step / 2} continue
                set cost [expr {$wanted - $predicted}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $tap
                    set best_cost $cost
                    set best_predicted $predicted
                    set best_distance $distance
                    set best_needed $needed
                    set best_xy [list $point_x $point_y]
                }
            }
        }
        if {$best eq ""} {
            puts $report [format "%-48s %4d registers at %6.1f ps: no earlier tap within reach" $name [llength $times] $sinks]
            continue
        }
        set count [expr {$best_needed + int(round($best_cost / $delay_step))}]
        drive_through_buffers $input [$block findNet $best] $count [expr {$best_needed ? $best_xy : {}}]
        book_stub $best [expr {$best_needed ? 0.0 : $best_distance}]
        dict set taps $best [lreplace [dict get $taps $best] 3 3 [expr {[lindex [dict get $taps $best] 3] + 1}]]
        incr moved
        incr delayed $count
        puts $report [format "%-48s %4d registers at %6.1f ps: input from %.1f to %s (%.1f um away, %.1f ps), %d buffers" \
            $name [llength $times] $sinks $arrival $best $best_distance $best_predicted $count]
    }
    puts $report "branches moved to an earlier tap: $moved; buffers added on branches: $delayed"

    # Each far pin gets its buffer on the net that feeds its leaf, or on its
    # own net behind a gate. Where the leaf drove a long net, the pin then
    # comes early (50 ps for a gate's pin), which the next round's delay
    # buffers take up. In the last round the buffer is fed from the pin's own
    # net. A pin whose net this round's moves changed is left alone. The
    # tiles' pins are not taken: a buffer beside them came 55 ps late on
    # their own net and 44 ps late one level up, at the end of 300 um of wire
    # either way.
    set far 0
    foreach entry $far_pins {
        lassign $entry iterm slew distance net_name
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        set leaf_name [$leaf getName]
        set source [$iterm getNet]
        if {!$last && [is_buffer $leaf]} {
            set upstream [[$leaf findITerm A] getNet]
            set stub [nearest_pin $upstream $iterm]
            if {[stub_room [$upstream getName] $stub]} {
                set source $upstream
                book_stub [$upstream getName] $stub
            }
        }
        set source_name [$source getName]
        drive_through_buffers $iterm $source 1
        incr far
        puts $report [format "%-48s slew %.1f ps at SS, %.1f um from %s: own buffer on %s" \
            [pin_name $iterm] $slew $distance $leaf_name $source_name]
    }
    puts $report "far clock pins given a buffer: $far"
    flush $report
}


# trim rounds
# After the two branch rounds of R14 the registers' arrivals still spread
# from 463 to 603 ps at SS. Within one leaf buffer they lie within 8 ps of
# each other, but the moves to an earlier tap missed their aim by tens of
# picoseconds, and the tap nets themselves slowed: one gate's tree net
# (u_band.u_skid.g_gate[0].u_gate_tail) carried 22 loads over 133 um with
# 284 ps of slew, and its far leaves came 92 ps after its driver. Delay
# buffers ahead of a cell, on the other hand, came within a few picoseconds
# of 25 ps each. The trim rounds therefore move no branch to another tap.
# They set a target at the 95th percentile of the registers' offsets from
# their aims and bring everything earlier up to it with delay buffers,
# placed top down so that a whole subtree shares one chain where its latest
# sink stays within the tolerance of the target. A
# subtree later than the target is taken back by removing buffers of a
# delay chain that the earlier rounds put ahead of it (in the last round the
# whole chain where its first buffer's input slew is within the 55 ps limit),
# or, in the first trim
# round, where its input pin is reached well after its net's driver, its
# late pins are split off onto a copy of that driver beside it, fed from the
# driver's own input. In the first trial the copy stood at the late pins'
# centre, and its input wire of up to 120 um slowed the net that fed it:
# the driver's siblings on that net came up to 44 ps late and a leaf whose
# input slew the copy sharpened 56 ps early, against 25 ps a buffer within
# a few picoseconds for the chains (run record R15).
set branch_rounds 2
set rounds 4
set trim_percentile 0.95
set trim_tolerance 10.0
set split_wire 30.0
set insert_slew 80.0
# A late subtree of at most 16 registers whose sinks' mean lies more than
# 25 ps after the target, and which has no delay chain of the stage to give
# back, is fed again from an earlier tap near it, as a branch round moves a
# branch. In a rerun of rounds 3 and 4 on R18's second-round database the
# two latest registers, u_band.u_collect.g_tile[0].live[0] at 601.9 ps and a
# clone of u_band.u_collect.collect_store at 594.5 ps against a mean of
# 536.7 ps, each stood behind a far-pin buffer of the branch rounds fed from
# a leaf net whose pins lay 57 and 105 um away, and the first trim round had
# split that leaf net off onto a copy of its driver beside the driver, which
# kept the wire. Neither was left a chain to give back, so the last round
# could not move them, and with the SRAMs' 40 ps lead they alone put the
# design's skew over 100 ps. A subtree so moved misses its aim by up to a
# few tens of picoseconds (run record R14), which the last round takes up
# where it comes early.
set retap_excess 25.0
set retap_sinks 16

# the cell that drives a clock net, if it is a buffer or a clock gate
proc tree_cell {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_gate $inst]} { return $inst }
    return NULL
}

# the input pin of a tree cell or a sink
proc tree_input {inst} {
    if {[is_buffer $inst]} { return [$inst findITerm A] }
    return [clock_pin $inst]
}

# largest, sum and count of the sink values below a clock pin's instance
proc subtree {inst} {
    global trim_values trim_memo
    set name [$inst getName]
    if {[dict exists $trim_memo $name]} { return [dict get $trim_memo $name] }
    if {[dict exists $trim_values $name]} {
        set v [dict get $trim_values $name]
        set result [list $v $v 1]
    } elseif {[is_buffer $inst] || [is_gate $inst]} {
        set output [output_iterm $inst]
        set result {}
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set child [subtree [$iterm getInst]]
                if {![llength $child]} continue
                if {![llength $result]} {
                    set result $child
                } else {
                    lassign $result high sum count
                    lassign $child child_high child_sum child_count
                    set result [list [expr {max($high, $child_high)}] [expr {$sum + $child_sum}] [expr {$count + $child_count}]]
                }
            }
        }
    } else {
        set result {}
    }
    dict set trim_memo $name $result
    return $result
}

# the delay chain that the clock stage put ahead of a pin: the new buffers
# above it, nearest first, each with this one load, standing where the pin is
proc delay_chain {iterm} {
    global buffer_prefix dbu
    set chain {}
    lassign [iterm_xy $iterm] x y
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match ${buffer_prefix}_* [$inst getName]] || ![is_buffer $inst]} break
        set loads 0
        foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
        if {$loads != 1} break
        lassign [iterm_xy $driver] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > 5 * $dbu} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# the sinks below a tree cell, or the sink itself, by name
proc subtree_sinks {inst} {
    global trim_values
    set name [$inst getName]
    if {[dict exists $trim_values $name]} { return [list $name] }
    set sinks {}
    if {[is_buffer $inst] || [is_gate $inst]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend sinks {*}[subtree_sinks [$iterm getInst]]
            }
        }
    }
    return $sinks
}

# the trim rounds' tap nets, read before the round edits: the outputs of the
# tree's buffers and clock gates with no load over tap_slew at SS, each with
# its domain, its driver's arrival, each pin's place and arrival, and the
# stage's buffers on it. A gate's own output is the earliest net of its
# domain: without it, the first trim round of the rerun on R18's
# second-round database found no earlier tap for u_desc_table's write_index
# registers, 52 to 63 ps after the target behind far-pin buffers of the
# descriptor-write gate's tree, whose other registers lay before it.
proc trim_taps {} {
    global block buffer_prefix tap_slew
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || !([is_buffer [$driver getInst]] || [is_gate [$driver getInst]])} continue
        set points {}
        set stage_loads 0
        set worst_slew 0.0
        foreach iterm [$net getITerms] {
            lappend points [list {*}[iterm_xy $iterm] [late_arrival $iterm]]
            if {![$iterm isInputSignal]} continue
            set worst_slew [expr {max($worst_slew, [get_property [get_pins [pin_name $iterm]] slew_max])}]
            if {[string match ${buffer_prefix}_* [[$iterm getInst] getName]]} { incr stage_loads }
        }
        if {$worst_slew > $tap_slew} continue
        dict set taps [$net getName] [list [domain_of $net] [late_arrival $driver] $points $stage_loads]
    }
    return $taps
}

# the tap for a subtree's input pin whose arrival plus the wire, and a
# buffer if the wire is long, comes nearest to the wanted arrival without
# passing it by more than half a step, as in the branch rounds; a net below a
# cell that the round changes, or that it leaves without a load, serves as no
# tap. Returns the tap, its point, distance, predicted arrival, the buffers
# that the wire needs and the delay buffers that make up the rest.
proc trim_tap {taps changed input wanted} {
    global block dbu wire_delay tap_reach tap_loads delay_step slew_reach orphans
    set inst [$input getInst]
    set input_net [$input getNet]
    set domain [domain_of $input_net]
    set arrival [late_arrival $input]
    lassign [iterm_xy $input] x y
    set best {}
    dict for {tap entry} $taps {
        lassign $entry tap_domain tap_arrival points loads
        if {$tap_domain ne $domain} continue
        if {$tap eq [$input_net getName] || $loads >= $tap_loads} continue
        if {$tap_arrival >= $arrival - $delay_step} continue
        set net [$block findNet $tap]
        if {$net eq "NULL" || [lsearch -exact $orphans $tap] >= 0} continue
        set below_change 0
        foreach cell [upstream_cells $net] {
            if {[dict exists $changed $cell]} { set below_change 1; break }
        }
        if {$below_change} continue
        foreach point $points {
            lassign $point point_x point_y point_arrival
            if {$point_arrival >= $arrival - $delay_step} continue
            set distance [expr {double(abs($point_x - $x) + abs($point_y - $y)) / $dbu}]
            if {$distance > $tap_reach} continue
            # a clock pin (a gate's or a register's) so fed gets a second
            # buffer beside it, off the long wire's slew
            set needed [expr {$distance <= $slew_reach ? 0 : ([is_buffer $inst] ? 1 : 2)}]
            if {![stub_room $tap [expr {$needed ? 0.0 : $distance}]]} continue
            set predicted [expr {$point_arrival + $wire_delay * $distance + $needed * $delay_step}]
            if {$predicted > $wanted + $delay_step / 2} continue
            set cost [expr {$wanted - $predicted}]
            if {![llength $best] || $cost < [lindex $best end]} {
                set best [list $tap [list $point_x $point_y] $distance $predicted $needed \
                    [expr {int(round($cost / $delay_step))}] $cost]
            }
        }
    }
    return $best
}

# one trim round
proc trim {report last} {
    global block dbu aims delay_step trim_percentile trim_tolerance split_wire insert_slew slew_limit
    global trim_values trim_memo retap_excess retap_sinks net_slews stubs
    lassign [register_arrivals] mean arrivals
    set net_slews [clock_net_slews]
    set stubs {}
    set taps [trim_taps]

    # each sink's offset from its aim against the registers' mean
    set trim_values {}
    set register_values {}
    dict for {name time} $arrivals {
        set aim [expr {[dict exists $aims $name] ? [dict get $aims $name] : 0.0}]
        dict set trim_values $name [expr {$time - $mean - $aim}]
        lappend register_values [expr {$time - $mean - $aim}]
    }
    dict for {name time} [ram_arrivals] {
        dict set trim_values $name [expr {$time - $mean - [dict get $aims $name]}]
    }
    foreach inst [$block getInsts] {
        if {![is_tile $inst]} continue
        dict set trim_values [$inst getName] [expr {[tile_arrival $inst] - $mean}]
    }
    # the first trim round aims at a high percentile, the last at the
    # median, which after the first lies near the first one's target, so
    # that it only corrects the first one's misses
    set register_values [lsort -real $register_values]
    set percentile [expr {$last ? 0.5 : $trim_percentile}]
    set target [lindex $register_values [expr {int($percentile * ([llength $register_values] - 1))}]]
    set trim_memo {}
    puts $report [format "trim to %.1f ps after the registers' mean of %.1f ps (%d%% of the registers at or below), late above %.1f ps" \
        $target $mean [expr {int(100 * $percentile)}] [expr {$target + $trim_tolerance}]]

    # late subtrees, top down from the clock port
    set port_net [[$block findBTerm clk] getNet]
    set splits {}
    set retaps {}
    set changed {}
    set removed 0
    set queue [list $port_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [driver_of $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set values [subtree $inst]
            if {![llength $values]} continue
            lassign $values high sum count
            set sinks $count
            set excess [expr {$high - $target}]
            if {$excess <= $trim_tolerance} continue
            # A subtree whose sinks lie on average at or before the target is
            # not moved as a whole for its latest sinks: they are taken
            # further down, and its early sinks get delay buffers below. In
            # R18, and in a trial on R17's routed database, one collect
            # register behind a far-pin buffer, about 100 ps after the mean,
            # made the subtree above its gate's 204 registers late in the
            # first trim round: it was split off, and so got no delay
            # buffers. In the trial that left the gate's other leaves 68 ps
            # before the mean, and the last round took out a buffer ahead of
            # the gate for that one register (then 49.5 ps late), which left
            # them 98 ps before it. R18 ended with that register the latest
            # of the design (606.9 ps at SS against a mean of 527.2).
            set subtree_mean [expr {$sum / $count}]
            if {$subtree_mean <= $target} {
                if {[is_buffer $inst] || [is_gate $inst]} {
                    set output [output_iterm $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
                continue
            }
            # a delay chain ahead of it gives back whole buffers, keeping the
            # first, whose input takes the wire; in the last round the first
            # goes too where its input slew is within the limit for clock
            # pins, since then it only delays
            set chain [delay_chain $iterm]
            set keep 1
            if {$last && [llength $chain] &&
                [get_property [get_pins [pin_name [[lindex $chain end] findITerm A]]] slew_max] <= $slew_limit} {
                set keep 0
            }
            # as many as its latest sink asks and its sinks' mean allows
            set count [expr {min([llength $chain] - $keep, int(round($excess / $delay_step)),
                int(floor(($subtree_mean - $target + $trim_tolerance) / $delay_step)))}]
            if {$count > 0} {
                if {$count < [llength $chain]} {
                    set source [[[lindex $chain $count] findITerm Y] getNet]
                } else {
                    set source [[[lindex $chain end] findITerm A] getNet]
                }
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $source
                prune $old
                incr removed $count
                dict set changed [$inst getName] 1
                puts $report [format "%-48s at %+.1f ps: %d of its %d delay buffers taken out" [$inst getName] $high $count [llength $chain]]
                continue
            }
            # a pin reached well after its driver is split off, unless its
            # subtree is a few registers late enough to be fed again from an
            # earlier tap, which is tried once this pass has ended
            set splittable [expr {!$last && $driver ne "NULL" && [is_buffer [$driver getInst]] &&
                [late_arrival $iterm] - [late_arrival $driver] > $split_wire}]
            if {$subtree_mean - $target > $retap_excess && $sinks <= $retap_sinks} {
                set names [subtree_sinks $inst]
                set registers 1
                foreach name $names {
                    set sink [$block findInst $name]
                    if {[is_tile $sink] || [is_ram $sink]} { set registers 0 }
                }
                if {$registers} {
                    lappend retaps [list $iterm [expr {$subtree_mean - $target}] $high $names $splittable [$net getName]]
                    dict set changed [$inst getName] 1
                    continue
                }
            }
            if {$splittable} {
                dict lappend splits [$net getName] $iterm
                dict set changed [$inst getName] 1
                continue
            }
            if {[is_buffer $inst] || [is_gate $inst]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    puts $report "delay buffers taken out of late subtrees: $removed"

    # the few late registers, the latest first, fed again from an earlier
    # tap; their sinks then count at the predicted arrival. One that finds no
    # tap is split off as above where it may be, or left.
    set retapped 0
    foreach entry [lsort -real -decreasing -index 1 $retaps] {
        lassign $entry iterm late high names splittable net_name
        set inst [$iterm getInst]
        set arrival [late_arrival $iterm]
        set wanted [expr {$arrival - $late}]
        set best [trim_tap $taps $changed $iterm $wanted]
        # The last round splits nothing, so a single register behind a line
        # of buffers is tried again from each buffer further down, below the
        # long wire. In R24's first trim round a clone of collect_store 107 um
        # from its leaf came 97 ps after the mean, and its leaf was reached
        # from the gate no sooner than from any tap within reach.
        if {![llength $best] && $last && [llength $names] == 1} {
            set cell $inst
            while {[is_buffer $cell]} {
                set loads {}
                foreach load [[[output_iterm $cell] getNet] getITerms] {
                    if {[$load isInputSignal]} { lappend loads $load }
                }
                if {[llength $loads] != 1} break
                set lower [lindex $loads 0]
                set cell [$lower getInst]
                if {![is_buffer $cell]} break
                set lower_arrival [late_arrival $lower]
                set best [trim_tap $taps $changed $lower [expr {$lower_arrival - $late}]]
                if {[llength $best]} {
                    set iterm $lower
                    set inst $cell
                    set arrival $lower_arrival
                    break
                }
            }
        }
        if {![llength $best]} {
            if {$splittable} {
                dict lappend splits $net_name $iterm
                set how "split off"
            } else {
                set how "left"
            }
            puts $report [format "%-48s %2d registers at %+.1f ps (latest %+.1f): no earlier tap within reach, %s" \
                [$inst getName] [llength $names] $late $high $how]
            continue
        }
        lassign $best tap xy distance predicted needed extra
        set made [drive_through_buffers $iterm [$block findNet $tap] [expr {$needed + $extra}] [expr {$needed ? $xy : {}}]]
        foreach name $made { dict set changed $name 1 }
        book_stub $tap [expr {$needed ? 0.0 : $distance}]
        dict set taps $tap [lreplace [dict get $taps $tap] 3 3 [expr {[lindex [dict get $taps $tap] 3] + 1}]]
        set shift [expr {$predicted + $extra * $delay_step - $arrival}]
        foreach name $names { dict set trim_values $name [expr {[dict get $trim_values $name] + $shift}] }
        incr retapped
        puts $report [format "%-48s %2d registers at %+.1f ps (latest %+.1f): input from %.1f to %s (%.1f um away, %.1f ps), %d buffers" \
            [$inst getName] [llength $names] $late $high $arrival $tap $distance [expr {$predicted + $extra * $delay_step}] [expr {$needed + $extra}]]
    }
    puts $report "late subtrees fed from an earlier tap: $retapped"
    if {$retapped} { set trim_memo {} }

    set split_count 0
    dict for {net_name iterms} $splits {
        set net [$block findNet $net_name]
        set driver [[driver_of $net] getInst]
        global added buffer_prefix db
        while {[$block findInst ${buffer_prefix}_$added] ne "NULL" || [$block findNet ${buffer_prefix}_${added}_clk] ne "NULL"} { incr added }
        set name ${buffer_prefix}_$added
        incr added
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        set output [new_clock_net ${name}_clk]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        incr split_count
        puts $report [format "%-48s %d late loads split off onto %s (%s)" $net_name [llength $iterms] $name [[$driver getMaster] getName]]
    }
    puts $report "late loads split off onto copies of their driver: $split_count"

    # early subtrees get delay buffers, top down, each as many as its latest
    # sink allows; a cell whose loads are all sinks is set by their mean
    set inserted 0
    set chains 0
    set queue [list [list $port_net 0.0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net added_delay
        if {[$block findNet [$net getName]] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $changed [$inst getName]]} continue
            set values [subtree $inst]
            if {![llength $values]} continue
            lassign $values high sum count
            set cell [expr {[is_buffer $inst] || [is_gate $inst]}]
            set sinks_only 1
            set rams_only [is_ram $inst]
            if {$cell} {
                set output [output_iterm $inst]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                set rams_only 1
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[is_buffer [$load getInst]] || [is_gate [$load getInst]]} { set sinks_only 0 }
                    if {![is_ram [$load getInst]]} { set rams_only 0 }
                }
            }
            set room [expr {$target + $trim_tolerance - $high - $added_delay}]
            if {$sinks_only && $rams_only} {
                # An SRAM takes as many as bring it nearest its aim, up to
                # half a step after it. Held to the tolerance, the high queue
                # SRAM of bank 0 lay 14.2 ps before its aim in the last round
                # of the rerun of rounds 3 and 4 with the subtrees fed from
                # earlier taps, where a buffer would have put it 10.8 ps
                # after; it stayed, routing moved it 7 ps earlier still, and
                # it ended 57.8 ps before the registers' mean, the design's
                # earliest sink and 104.7 ps before the latest register.
                set wanted [expr {$target - $sum / $count - $added_delay}]
                set buffers [expr {int(round($wanted / $delay_step))}]
            } elseif {$sinks_only} {
                set wanted [expr {$target - $sum / $count - $added_delay}]
                set buffers [expr {min(int(round($wanted / $delay_step)), int(floor($room / $delay_step)))}]
            } else {
                set buffers [expr {int(floor($room / $delay_step))}]
            }
            set slew [get_property [get_pins [pin_name $iterm]] slew_max]
            if {$buffers > 0 && ($sinks_only || $slew <= $insert_slew)} {
                drive_through_buffers $iterm $net $buffers
                incr inserted $buffers
                incr chains
                set added_delay_here [expr {$added_delay + $buffers * $delay_step}]
            } else {
                set added_delay_here $added_delay
            }
            if {$cell && !$sinks_only} { lappend queue [list [[output_iterm $inst] getNet] $added_delay_here] }
        }
    }
    puts $report "delay buffers added: $inserted, in $chains chains"
    flush $report
}
