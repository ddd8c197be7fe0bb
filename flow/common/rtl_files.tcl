# prints the rtl files under a top module, packages first and the top last
lassign $argv top folder

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc visit {module} {
    global folder order packages
    if {$module in $order} return
    set text [read_text [file join $folder $module.sv]]
    foreach {match package} [regexp -all -inline {import\s+(\w+)::} $text] {
        if {$package ni $packages} { lappend packages $package }
    }
    foreach {match child} [regexp -all -line -inline {^\s*(\w+)\s+(?:#\s*\(.*)?\w+\s*\($} $text] {
        if {$child ne $module && [file exists [file join $folder $child.sv]]} { visit $child }
    }
    lappend order $module
}

set order {}
set packages {}
visit $top
set files {}
foreach module [concat $packages $order] { lappend files [file join $folder $module.sv] }
puts [join $files " "]
