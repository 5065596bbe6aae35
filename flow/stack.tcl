set kit $env(FLOW_HOME)/platforms/asap7
set out [lindex $argv 0]
file mkdir $out

set removed {M8 M9 V7 V8 V9}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# technology lef
# a layer block goes when it is a removed layer, a via or via rule when any of its layers is one.
set kept {}
set block {}
set drop 0
foreach line [split [read_text $kit/lef/asap7_tech_1x_201209.lef] \n] {
    if {![llength $block] && [regexp {^(LAYER|VIA|VIARULE) (\S+)} $line -> kind name]} {
        set block [list $line]
        # pad goes too, since without v9 it would sit on m7 with no cut layer between and crash the detailed router
        set drop [expr {$kind eq "LAYER" && ($name in $removed || $name eq "Pad")}]
        continue
    }
    if {![llength $block]} {
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $layer in $removed} {
        set drop 1
    }
    if {[regexp {^END (\S+)} $line -> name] && $name eq [lindex [lindex $block 0] 1]} {
        if {!$drop} {
            lappend kept {*}$block
        }
        set block {}
    }
}
if {[llength $block]} {
    error "stack: unterminated block [lindex $block 0]"
}
write_text $out/asap7_tech_m7.lef [join $kept \n]

# klayout technology and layer map
# a connection goes when it names a removed layer, so m9, v9 and pad leave together
set kept {}
foreach line [split [read_text $kit/KLayout/asap7.lyt] \n] {
    if {[regexp {^(\s*<layer-map>layer_map\()(.+)(\)</layer-map>)$} $line -> head entries tail]} {
        set map {}
        foreach entry [split $entries ";"] {
            if {![regexp {^'([A-Za-z0-9_]+)} $entry -> layer]} {
                error "stack: unexpected layer map entry $entry"
            }
            if {$layer ni $removed} {
                lappend map $entry
            }
        }
        set line $head[join $map ";"]$tail
    }
    if {[regexp {<connection>([^<]*)</connection>} $line -> members]} {
        set is_removed [lmap member [split $members ,] {expr {$member in $removed}}]
        if {1 in $is_removed} {
            continue
        }
    }
    if {[regexp {<symbols>([A-Za-z0-9_]+)=} $line -> layer] && $layer in $removed} {
        continue
    }
    lappend kept $line
}
set technology [join $kept \n]
set technology [regsub {<base-path>[^<]*</base-path>} $technology "<base-path>[file normalize $out]</base-path>"]
set technology [regsub {<lef-files>[^<]*</lef-files>} $technology "<lef-files>[file normalize $out]/asap7_tech_m7.lef</lef-files>"]
write_text $out/asap7_m7.lyt $technology

# the layer properties only colour the layers, and keeping m8 and m9 there shows a stray shape under its own name
file copy -force $kit/KLayout/asap7.lyp $out/asap7.lyp

# layer rc for the estimates
set kept {}
foreach line [split [read_text $kit/setRC.tcl] \n] {
    if {[regexp "\\m([join $removed |])\\M" $line]} {
        continue
    }
    lappend kept $line
}
write_text $out/setRC_m7.tcl [join $kept \n]

# openrcx rules
# tables count routing levels up from the substrate (0), and a table that names a level above m7 (8, 9, or 10 for pad) goes
set top_level 7
set kept {}
set drop 0
foreach line [split [read_text $kit/rcx_patterns.rules] \n] {
    if {[regexp {^LayerCount \d+$} $line]} {
        lappend kept "LayerCount $top_level"
        continue
    }
    if {[regexp {^Metal (.*)$} $line -> levels]} {
        set drop 0
        foreach word $levels {
            if {[string is integer -strict $word] && $word > $top_level} {
                set drop 1
            }
        }
    }
    if {[regexp {^END DensityModel} $line]} {
        set drop 0
    }
    if {!$drop} {
        lappend kept $line
    }
}
write_text $out/rcx_m7.rules [join $kept \n]
