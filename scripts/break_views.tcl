lassign $argv source broken
file mkdir $broken
foreach path [glob -directory $source *] {
    set name [file tail $path]
    if {$name ni {chondrite_ofe.lef shift.sdc}} {
        file link -symbolic $broken/$name [file normalize $path]
    }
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
