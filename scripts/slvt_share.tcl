source flow/common/flow.tcl

set design $::env(CHECK_DB)
set limit 35.0

if {[file extension $design] eq ".v"} {
    read_kit_lefs
    read_libraries slow
    read_verilog $design
    link_design [file rootname [file tail $design]]
} else {
    read_db $design
}
set block [ord::get_db_block]

# standard cells of the level; blocks, macros, taps and fill left out
set cells 0
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { error "$name has no flavour suffix" }
    dict incr counts $flavour
    incr cells
}
if {!$cells} { error "no standard cells in $design" }

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %d standard cells, LVT %d, RVT %d, SLVT %d" [$block getName] $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $limit} {
    puts [format "FAIL  slvt %.1f%% of cells, at most %.0f%%" $share $limit]
    exit 1
}
puts [format "pass  slvt %.1f%% of cells, at most %.0f%%" $share $limit]
