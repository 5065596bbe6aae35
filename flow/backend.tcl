proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# leaf nets of a clock tree, through its buffers but not through clock gates
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                set leaf 1
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest_clock_leaf {root box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [clock_leaves $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of [$root getName] has a driver"
    }
    return $best
}

proc report_clock_tree {path} {
    set channel [open $path w]
    # report_clock_skew fails with -clocks in this build, so every clock is reported at once
    foreach corner {ss ff} {
        puts $channel "== $corner"
        sta::redirect_string_begin
        report_clock_latency -scenes $corner -digits 1
        report_clock_skew -setup -scenes $corner -digits 1
        puts $channel [string trim [sta::redirect_string_end]]
    }
    close $channel
    puts [exec cat $path]
}

# registers on the paths of a clock's ports, by clock pin (the timer's object), with their offsets from the mean arrival in ps at each corner
# the mean is the one that the port budgets count from (the constraints' at_mean_arrival), over every register of the clock.
proc port_register_offsets {clock inputs outputs} {
    lassign [::clock_arrival::measure $clock] name pins means
    set by_name {}
    set by_instance {}
    dict for {pin corners} $pins {
        set pin_name [sta::get_full_name $pin]
        dict set by_name $pin_name $pin
        dict set by_instance [sta::get_full_name [$pin instance]] $pin
    }
    set wanted {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
            set instance [sta::get_full_name [$pin instance]]
            if {[dict exists $by_instance $instance]} {
                dict set wanted [dict get $by_instance $instance] 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
            set pin_name [sta::get_full_name $pin]
            if {[dict exists $by_name $pin_name]} {
                dict set wanted [dict get $by_name $pin_name] 1
            }
        }
    }
    set offsets {}
    foreach pin [dict keys $wanted] {
        dict for {corner time} [dict get $pins $pin] {
            dict set offsets $pin $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return $offsets
}

proc report_port_registers {clock inputs outputs {label ""}} {
    set offsets [port_register_offsets $clock $inputs $outputs]
    set lines {}
    foreach corner {ss ff} {
        set values {}
        dict for {pin corners} $offsets {
            lappend values [dict get $corners $corner]
        }
        set values [lsort -real $values]
        lappend lines [format "port registers of %s at %s%s: %d registers, offset from the mean %.1f to %.1f ps" \
            $clock $corner $label [llength $values] [lindex $values 0] [lindex $values end]]
    }
    return [join $lines \n]
}

# delays the leaf nets whose port registers the tree clocks early against the mean
# each round puts one buffer between a leaf net and its port registers wherever their mean offset at ss lies below -tolerance,
# and measures again; the tree builder does not take pin latencies, so this is done after the tree.
proc balance_port_registers {clock inputs outputs tolerance buffer} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 8} {incr round} {
        set offsets [port_register_offsets $clock $inputs $outputs]
        set groups {}
        dict for {pin corners} $offsets {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                error "balance_port_registers: no pin [sta::get_full_name $pin] in the database"
            }
            dict lappend groups [[$iterm getNet] getName] [list $pin [dict get $corners ss]]
        }
        set inserted 0
        dict for {net members} $groups {
            set sum 0.0
            set names {}
            foreach member $members {
                lassign $member pin offset
                set sum [expr {$sum + $offset}]
                lappend names $pin
            }
            if {$sum / [llength $members] >= -$tolerance} continue
            insert_buffer -buffer_cell $buffer -load_pins $names \
                -buffer_name port_balance_${round}_${inserted} -net_name port_balance_${round}_${inserted}
            incr inserted
        }
        puts "balance_port_registers: $clock round $round, [dict size $offsets] port registers on [dict size $groups] leaf nets, $inserted buffers inserted"
        if {!$inserted} break
        estimate_parasitics -placement
    }
    puts [report_port_registers $clock $inputs $outputs]
}
