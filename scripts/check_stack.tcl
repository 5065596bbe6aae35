set removed {M8 M9 V7 V8 V9}
set metals {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6}
set failures 0

# gds numbers of the removed layers in the kit's layer map, any datatype
set removed_numbers {75 80 85 90 95}

proc fail {message} {
    global failures
    puts "check_stack: $message"
    incr failures
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# a removed layer named anywhere in a line, in code or comment, as a whole token
proc check_references {section text {numbers {}}} {
    global removed
    set name_pattern "(?:^|\[^A-Za-z0-9\])([join $removed |])(?!\[A-Za-z0-9\])"
    set number_pattern "(?:^|\[^0-9\])([join $numbers |])/\[0-9\]+"
    set line_number 0
    foreach line [split $text \n] {
        incr line_number
        set found {}
        foreach {match name} [regexp -all -inline -nocase $name_pattern $line] {
            lappend found $name
        }
        if {[llength $numbers]} {
            foreach {match number} [regexp -all -inline $number_pattern $line] {
                lappend found $number/*
            }
        }
        if {[llength $found]} {
            set shown [string trim $line]
            if {[string length $shown] > 80} {
                set shown "[string range $shown 0 76]..."
            }
            fail "$section: line $line_number names [join [lsort -unique $found] {, }]: $shown"
        }
    }
}

if {[llength $argv] != 8} {
    puts "usage: check_stack.tcl -lef TECH.lef -lyt FILE.lyt -rc setRC.tcl -rcx RULES"
    exit 2
}
foreach {option path} $argv {
    if {$option ni {-lef -lyt -rc -rcx}} {
        puts "check_stack: unknown option $option"
        exit 2
    }
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
foreach option {-lef -lyt -rc -rcx} {
    if {![dict exists $argv $option]} {
        puts "check_stack: $option is missing"
        exit 2
    }
}
if {$failures} {
    exit 1
}

# technology lef
set text [read_text [dict get $argv -lef]]
check_references lef $text
set defined {}
set routing {}
set current ""
foreach line [split $text \n] {
    if {[regexp {^(LAYER|VIA|VIARULE) (\S+)} $line -> kind name]} {
        set current $name
        if {$kind eq "LAYER"} {
            lappend defined $name
        }
        continue
    }
    if {[regexp {^\s+TYPE ROUTING} $line] && $current ni $routing} {
        lappend routing $current
    }
}
foreach layer [concat $metals $vias] {
    if {$layer ni $defined} {
        fail "lef: layer $layer is missing"
    }
}

# pad would be a routing layer straight above m7 with no cut layer between them
if {[lsort $routing] ne [lsort $metals]} {
    fail "lef: routing layers are $routing, not $metals"
}

# klayout layer map and connectivity
set text [read_text [dict get $argv -lyt]]
check_references lyt $text $removed_numbers
set mapped {}
foreach {match entries} [regexp -all -inline -line {<layer-map>layer_map\((.*)\)</layer-map>} $text] {
    foreach {match layer} [regexp -all -inline {'([A-Za-z0-9_]+)(?:\.[A-Z]+)? : } $entries] {
        lappend mapped $layer
    }
}
set symbols {}
foreach {match symbol} [regexp -all -inline -line {<symbols>([A-Za-z0-9_]+)=} $text] {
    lappend symbols $symbol
}
foreach layer [concat $metals $vias] {
    if {$layer ni $mapped} {
        fail "lyt: layer map has no $layer"
    }
    if {$layer ni $symbols} {
        fail "lyt: connectivity has no symbol $layer"
    }
}
set connections {}
foreach {match members} [regexp -all -inline -line {<connection>([^<]*)</connection>} $text] {
    lappend connections $members
    foreach member [split $members ,] {
        if {$member ni $symbols && $member ni $mapped} {
            fail "lyt: connection $members names $member, which is neither a symbol nor mapped"
        }
    }
}
for {set level 1} {$level < [llength $metals]} {incr level} {
    set members M$level,V$level,M[expr {$level + 1}]
    if {$members ni $connections} {
        fail "lyt: no connection $members"
    }
}

# layer rc
set text [read_text [dict get $argv -rc]]
check_references rc $text
set entries {}
set line_number 0
foreach line [split $text \n] {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^set_wire_rc( -[a-z]+( [-+0-9.eE]+)?)+$} $line]} {
        continue
    }
    if {![regexp {^set_layer_rc -(layer|via) (\S+)( -[a-z]+ [-+0-9.eE]+)+$} $line -> kind layer]} {
        fail "rc: line $line_number is not understood: $line"
        continue
    }
    if {$layer ni [expr {$kind eq "layer" ? $metals : $vias}]} {
        fail "rc: line $line_number sets $kind $layer, which is not in the stack"
    }
    lappend entries $layer
}
foreach layer [concat $metals $vias] {
    if {$layer ni $entries} {
        fail "rc: no entry for $layer"
    }
}

# extraction rules, which number the routing levels from the substrate (0) up
set text [read_text [dict get $argv -rcx]]
check_references rcx $text
set top_level [llength $metals]
set known {
    {^$}
    {^Extraction Rules for OpenRCX$}
    {^DIAGMODEL (ON|OFF)$}
    {^DensityRate [0-9 ]+$}
    {^(END )?DensityModel \d+$}
    {^WIDTH Table \d+ entries: [0-9. ]*$}
    {^DIST count \d+ width [0-9.]+$}
    {^END DIST$}
    {^[-+0-9.eE ]+$}
}
set tables {}
set line_number 0
foreach line [split $text \n] {
    incr line_number
    if {[regexp {^LayerCount (\d+)$} $line -> count]} {
        if {$count != $top_level} {
            fail "rcx: LayerCount $count, not $top_level"
        }
        continue
    }
    if {[regexp {^Metal (\d+)((?: (?:RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(?: \d+)?)+)$} $line -> level rest]} {
        lappend tables "$level[lindex $rest 0]"
        foreach word [list $level {*}$rest] {
            if {[string is integer -strict $word] && $word > $top_level} {
                fail "rcx: line $line_number names level $word: $line"
                break
            }
        }
        continue
    }
    set understood 0
    foreach pattern $known {
        if {[regexp $pattern $line]} {
            set understood 1
            break
        }
    }
    if {!$understood} {
        fail "rcx: line $line_number is not understood: $line"
    }
}
if {![regexp -line {^LayerCount } $text]} {
    fail "rcx: no LayerCount"
}
for {set level 1} {$level <= $top_level} {incr level} {
    if {"${level}OVER" ni $tables} {
        fail "rcx: no OVER table for level $level"
    }
}

if {$failures} {
    puts "check_stack: FAIL ($failures)"
    exit 1
}
puts "check_stack: PASS"
