read_db $::env(SCAN_DB)
set block [ord::get_db_block]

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
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# each chain traced back from scan_out through scan flops, buffers,
# inverters and hardened blocks until it meets a port
set report [open $::env(SCAN_CHAINS) w]
set chain 0
while {[set scan_out [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
    set flops 0
    set inverters 0
    set blocks {}
    set end "nothing"
    set visited {}
    set net [$scan_out getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set end "undriven:[$net getName]"
            break
        }
        if {[string match *BTerm* $driver]} {
            set end [$driver getName]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $visited $driver]} {
            set end "loop:[$inst getName]"
            break
        }
        dict set visited $driver 1
        if {[string match SDF* $master]} {
            incr flops
            set net [[$inst findITerm SI] getNet]
        } elseif {[[$inst getMaster] isBlock]} {
            if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> block_chain]} {
                set end "[$inst getName]/[[$driver getMTerm] getName]"
                break
            }
            lappend blocks "[$inst getName]:$block_chain"
            set net [[$inst findITerm "scan_in\[$block_chain\]"] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [input_net $inst]
        } elseif {[string match INV* $master]} {
            incr inverters
            set net [input_net $inst]
        } else {
            set end "[$inst getName]:$master"
            break
        }
    }
    if {![llength $blocks]} { set blocks - }
    puts $report "chain $chain flops $flops inverters $inverters blocks [join [lreverse $blocks] ,] end $end"
    incr chain
}

# flops of the level, on a chain or not
set all_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr all_flops }
}
puts $report "flops $all_flops"
close $report
if {$chain == 0} { error "no scan_out ports in $::env(SCAN_DB)" }

# the netlist for simulation, without cells that have no signal pins
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { odb::dbInst_destroy $inst }
}

# a net named as an instance is illegal in verilog, so such nets get a suffix here
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
if {$renamed} { puts "$renamed nets renamed apart from instances of the same name" }
write_verilog $::env(SCAN_NETLIST)
