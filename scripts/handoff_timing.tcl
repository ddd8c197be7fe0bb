set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff [file join $::env(HANDOFF) $level]
set tolerance $::env(TOLERANCE_PS)
set kit_lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

proc require {file} {
    if {![file readable $file]} { error "missing input $file" }
    return $file
}

# libraries as the chip reads them: the kit's cells, with the hand-off's sequential copy, its SRAM
# models and the tile's hand-off view
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set folder [expr {$group eq "SEQ" ? [file join $::env(HANDOFF) liberty] : $kit_lib_dir}]
        set found [glob -nocomplain [file join $folder asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]]
        if {[llength $found] != 1} { error "expected one $group $vt $corner library, found [llength $found]" }
        read_liberty [lindex $found 0]
    }
}
if {$level eq "agu_top"} {
    read_liberty [require [file join $kit_lib_dir fakeram7_128x64.lib]]
    read_liberty [require [file join $kit_lib_dir fakeram7_64x256.lib]]
    read_liberty [require [file join $::env(HANDOFF) agu_tile agu_tile_$corner.lib]]
}

# hand-off netlist, parasitics and constraints
read_verilog [require [file join $handoff $level.v]]
link_design $level
read_spef [require [file join $handoff ${level}_$corner.spef]]
set sdc [require [file join $handoff ${level}_$mode.sdc]]
# with_output_to_variable would swallow an error, so the output is caught by hand
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
if {$failed} { error "$sdc: $result" }
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} { error "$sdc: $line" }

report_parasitic_annotation
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {abs($setup) > 1e6 || abs($hold) > 1e6} { error "no constrained path in $level $mode at $corner" }

# sign-off figures of the same mode and corner
set report [require [file join $::env(SIGNOFF_REPORTS) $level report.json]]
set stream [open $report]
set json [read $stream]
close $stream

set status 0
foreach {check value} [list setup $setup hold $hold] {
    if {$check eq "setup" && $corner ne $::env(SLOW_CORNER)} continue
    set key ${check}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $json -> figure]} { error "$report holds no $key" }
    set figure [expr {$figure * 1e3}]
    set difference [expr {$value - $figure}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { set status 1 }
    puts [format "%-4s  %-8s %-5s %-2s %-5s  hand-off %7.1f ps  sign-off %7.1f ps  difference %5.1f ps" \
        $verdict $level $mode $corner $check $value $figure $difference]
}
exit $status
