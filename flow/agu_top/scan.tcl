source flow/common/flow.tcl

read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop is replaced by its scan twin of the same drive and flavour, with
# the same name and connections, since odb's swapMaster refuses masters with
# more pins. The top's database carries no Liberty, so flops are found by
# master name. SE joins scan_en, and SI is stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
global_connect

# every clock gate opens in shift
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] has SE off scan_en"
    }
}

set report [open [file join $reports_dir scan.txt] w]
puts $report "$swapped flops replaced by scan flops"
close $report

write_stage
