# the kit's libraries time some pins from an output, which the timer ignores
suppress_message STA 1212
set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set libs $::env(LIB_DIR)

read_db $::env(FINAL_DB)

# one corner per session
# with several corners loaded, the fast view gets the slow corner's delays and hides hold misses at the top
define_corners $corner
set suffix [string toupper $corner]
foreach lib [lsort [glob $libs/asap7sc7p5t_*_${suffix}_*.lib]] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $libs/fakeram_256x128.lib
read_liberty -corner $corner $libs/fakeram_256x64.lib

# parasitics before the constraints
# at_mean_arrival picks its reference register while the constraints are read, so it must see the extracted wires as sign-off does
read_spef $::env(SPEF)
set ::clock_tree_built 1

# constraints of one mode, resolved
# write_sdc turns each at_mean_arrival into the reference pin that it picked at this corner, so the file needs nothing from the installation
if {[info exists ::env(VIEW_MODE)]} {
    # scan_en's case analysis is set after the file is read: held at 1 while the mean arrival is taken, it stops every
    # clock gate in this timer, the gated registers drop out of the mean, and the shift budgets would count from a
    # register 15 ps earlier than sign-off's at ff (run 11)
    set held {}
    rename ::set_case_analysis ::held_set_case_analysis
    proc ::set_case_analysis {value objects} {
        set kept {}
        foreach object $objects {
            if {[get_full_name $object] eq "scan_en"} {
                lappend ::held $value $object
            } else {
                lappend kept $object
            }
        }
        if {[llength $kept]} {
            ::held_set_case_analysis $value $kept
        }
    }
    read_sdc $::env(CONSTRAINTS_DIR)/$::env(VIEW_MODE).sdc
    rename ::set_case_analysis {}
    rename ::held_set_case_analysis ::set_case_analysis
    foreach {value object} $held {
        set_case_analysis $value $object
    }
    set sdc $out/$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp $sdc

    # write_sdc leaves out the units, and a reader that assumes ns would take every budget a thousand times too long
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set channel [open $sdc w]
    puts -nonewline $channel "set_units -time ps -capacitance fF\n$text"
    close $channel
    exit
}

# constraints without the input driver and output load
# a driving cell on the clock port is counted into every arc of the model, so the top would see each arc 25 ps late
# the arrivals that the constraints ask for fix each output net's reduced parasitics with the 10 fF load, which write_timing_model then adds again (13 to 16 ps on every clock-to-output arc of run 08).
set channel [open $::env(CONSTRAINTS_DIR)/func.sdc]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text \n] {
    if {![regexp {^set_(driving_cell|load) } $line]} {
        lappend kept $line
    }
}
set model_sdc $out/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $model_sdc
file delete $model_sdc

set model_lib $out/chondrite_ofe_$corner.lib
write_timing_model -library_name chondrite_ofe_$corner -cell_name chondrite_ofe $model_lib

# on-chip variation inside the block
# write_timing_model sets the derates aside, and a derate that the soc puts on the model instance never reaches a constraint arc.
# each input's setup and hold values therefore get the slack that the derates cost that port here, at this corner.
# clock-to-output arcs stay nominal because the soc derates them as cell arcs.
set channel [open $model_lib]
set lines [split [read $channel] \n]
close $channel

# clock pin of each constrained input
set related {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock_pin]} {
    } elseif {[regexp {timing_type : (setup|hold)_} $line]} {
        dict set related $pin $clock_pin
    }
}

# input delays from the ideal edge
# the soc adds the reference register's late arrival from clock_arrival, so it must stay out of the margin.
set clock_of_pin {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_pin [get_full_name $source] $clock
    }
}
dict for {pin clock_pin} $related {
    set_input_delay -clock [dict get $clock_of_pin $clock_pin] 0 [get_ports $pin]
}

# slack without the derates
set_cmd_units -time ps
unset_timing_derate
set nominal {}
dict for {pin clock_pin} $related {
    dict set nominal $pin [list [get_property [get_ports $pin] slack_max] [get_property [get_ports $pin] slack_min]]
}

# derates as the constraints set them
foreach line $kept {
    if {[string match "set_timing_derate *" $line]} {
        eval $line
    }
}

# margin of each port
set margins {}
set table [open $out/ocv_margin_$corner.txt w]
puts $table "port setup_ps hold_ps"
dict for {pin slacks} $nominal {
    set derated [list [get_property [get_ports $pin] slack_max] [get_property [get_ports $pin] slack_min]]
    set row [list $pin]
    foreach check {setup hold} before $slacks after $derated {
        if {[string is double -strict $before] && abs($before) < 1e6} {
            dict set margins $check $pin [expr {$before - $after}]
            lappend row [format %.2f [dict get $margins $check $pin]]
        } else {
            lappend row -
        }
    }
    puts $table [join $row]
}
close $table

# margins into the liberty text
set stated 0
set pin ""
set check ""
set edited {}
foreach line $lines {
    if {[regexp {^\s*comment\s*: } $line]} {
        set line "  comment : \"input setup and hold values carry each port's on-chip variation inside the block at $corner\";"
        incr stated
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        set check ""
        regexp {^(setup|hold)_} $type -> check
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        if {![dict exists $margins $check $pin]} {
            error "views: $pin has a $check arc in $model_lib but no $check path at $corner"
        }
        set margin [dict get $margins $check $pin]
        set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value + $margin}] }] ", "]$tail
    } elseif {$check ne "" && [string match "*values(*" $line]} {
        error "views: $model_lib has a constraint table on $pin that spans lines"
    }
    lappend edited $line
}
if {$stated != 1} {
    error "views: $model_lib has no library comment to state the margin in"
}
set channel [open $model_lib w]
puts -nonewline $channel [join $edited \n]
close $channel

# where the budgets start
# the model cannot hold the reference register, so its arrival from an ideal edge at the clock pin is written beside it.
# the timer counts a budget from the late arrival, for outputs too.
set channel [open $out/clock_arrival_$corner.txt w]
puts $channel "clock reference_pin late_ps early_ps"
foreach clock {clk hclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $channel [format "%s %s %.1f %.1f" $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $channel

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/chondrite_ofe.lef
}
