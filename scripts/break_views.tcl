lassign $argv source broken mode
if {$mode ni {"" margin}} {
    puts "break_views: unknown break $mode"
    exit 1
}
file mkdir $broken

set replaced {chondrite_ofe.lef shift.sdc}
if {$mode eq "margin"} {
    set tables [lsort [glob -nocomplain -directory $source ocv_margin_*.txt]]
    if {![llength $tables]} {
        puts "break_views: no ocv_margin_*.txt in $source"
        exit 1
    }
    set replaced [lmap table $tables { regsub {^ocv_margin_(\w+)\.txt$} [file tail $table] {chondrite_ofe_\1.lib} }]
}
foreach path [glob -directory $source *] {
    set name [file tail $path]
    if {$name ni $replaced} {
        file link -symbolic $broken/$name [file normalize $path]
    }
}

# models without the on-chip variation margin of their inputs
if {$mode eq "margin"} {
    foreach table $tables lib $replaced {
        set margins {}
        set channel [open $table]
        gets $channel
        while {[gets $channel line] >= 0} {
            lassign $line port setup hold
            dict set margins setup $port $setup
            dict set margins hold $port $hold
        }
        close $channel

        set channel [open $source/$lib]
        set lines [split [read $channel] \n]
        close $channel
        set changed 0
        set pin ""
        set check ""
        set edited {}
        foreach line $lines {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
                set check ""
                regexp {^(setup|hold)_} $type -> check
            } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
                set margin [dict get $margins $check $pin]
                set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value - $margin}] }] ", "]$tail
                incr changed
            }
            lappend edited $line
        }
        if {!$changed} {
            puts "break_views: no setup or hold value in $source/$lib"
            exit 1
        }
        set channel [open $broken/$lib w]
        puts -nonewline $channel [join $edited \n]
        close $channel
    }
    exit 0
}

# abstract without flow_ready
set channel [open $source/chondrite_ofe.lef]
set text [read $channel]
close $channel
set start [string first "  PIN flow_ready\n" $text]
set end [string first "  END flow_ready\n" $text]
if {$start < 0 || $end < 0} {
    puts "break_views: no flow_ready pin in $source/chondrite_ofe.lef"
    exit 1
}
set channel [open $broken/chondrite_ofe.lef w]
puts -nonewline $channel [string replace $text $start [expr {$end + [string length "  END flow_ready\n"] - 1}]]
close $channel

# shift constraints naming a port that does not exist
set channel [open $source/shift.sdc]
set text [read $channel]
close $channel
if {[string first "scan_in\[15\]" $text] < 0} {
    puts "break_views: no scan_in\[15\] in $source/shift.sdc"
    exit 1
}
set channel [open $broken/shift.sdc w]
puts -nonewline $channel [string map [list "scan_in\[15\]" "scan_in\[16\]"] $text]
close $channel
