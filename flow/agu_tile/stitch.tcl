source flow/common/flow.tcl

read_libraries slow
read_stage clone

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# chain units in placement order. a synchronizer's two stages form one unit,
# first stage then second, so that a chain never ends on a first stage.
proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}
set units {}
set paired {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$name in $paired} continue
    if {[regexp {^(.*\.)stage1(\W.*)?$} $name -> prefix suffix]} {
        set second [$block findInst ${prefix}stage2$suffix]
        if {$second ne "NULL"} {
            lappend paired [$second getName]
            lappend units [list {*}[location $inst] $inst $second]
            continue
        }
    }
    if {[regexp {^(.*\.)stage2(\W.*)?$} $name -> prefix suffix] && [$block findInst ${prefix}stage1$suffix] ne "NULL"} continue
    lappend units [list {*}[location $inst] $inst]
}

# chain c takes the c-th quarter of the units from the south. within it,
# stripes about 3 um high run west to east and back, an odd number of them,
# so that the chain starts at scan_in on the west and ends at scan_out on the east.
set units [lsort -integer -index 1 $units]
set total [llength $units]
set report [open [file join $reports_dir chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set group [lrange $units [expr {$total * $chain / $chains}] [expr {$total * ($chain + 1) / $chains - 1}]]
    set span [expr {double([lindex $group end 1] - [lindex $group 0 1]) / $dbu}]
    set stripes [expr {2 * int(round($span / 6.0)) + 1}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set count [llength $group]
        set part [lrange $group [expr {$count * $stripe / $stripes}] [expr {$count * ($stripe + 1) / $stripes - 1}]]
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        foreach unit [lsort -integer -index 0 $direction $part] {
            lappend order {*}[lrange $unit 2 end]
        }
    }

    # scan_in, then each flop's QN to the next SI, and the last QN to scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # the constant that held scan_out in the netlist
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts $report "chain $chain: [llength $order] flops, $stripes stripes, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

# port buffers and legal rows
read_flow_constraints
set_wire_parasitics
forbid_cells
buffer_ports
global_connect
detailed_placement
check_placement -verbose
check_supplies

# every endpoint constrained in the functional mode
set_case_analysis 0 [get_ports scan_en]
tee -quiet -variable unconstrained {check_setup -verbose}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "check_setup is not clean"
}

write_stage
