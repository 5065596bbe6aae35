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

# sinks split in halves across their longer side until each part spans at most span dbu (half perimeter)
proc split_sinks {sinks span} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $span || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] [split_sinks [lrange $sorted $half end] $span]]
}

# gives each clock leaf a driver within reach of its registers
# the tree builder stops at the branch points of its h-tree, so on a gated clock whose registers are spread (the left
# path's state of one stream, 192 flops over about 80 x 60 um) one leaf buffer drove registers 30 to 50 um away, and the
# leaf wire set the clock pin slew. each leaf driver (tree buffer or clock gate) whose registers span more than span_um
# is cloned on the same input nets, one clone for each part of its registers, and every driver stands at its part's
# centre, so the tree keeps its depth and its balance.
proc split_clock_leaves {span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]
    set drivers {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match clkbuf* [$inst getName]] || [string match ICG* $master_name]} {
            lappend drivers $inst
        }
    }
    set leaves 0
    set clones 0
    foreach inst $drivers {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set sinks {}
        set dummies {}
        set branches 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            # the builder's dummy loads stay with the first part's driver
            if {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
                continue
            }
            if {![is_register [$iterm getInst]]} {
                incr branches
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
        if {![llength $sinks]} continue
        incr leaves
        set master [$inst getMaster]
        set parts [split_sinks $sinks $span]
        # a driver that also feeds further branches keeps its place, and every part of its registers gets a clone
        set part_index [expr {$branches ? 1 : 0}]
        lassign [$output getAvgXY] found driver_x driver_y
        foreach part $parts {
            if {$branches} {
                set reach 0
                foreach sink $part {
                    set reach [expr {max($reach, abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y))}]
                }
                if {$reach <= $span} continue
            }
            set sum_x 0
            set sum_y 0
            foreach sink $part {
                incr sum_x [lindex $sink 1]
                incr sum_y [lindex $sink 2]
            }
            set x [expr {round($sum_x / double([llength $part]) - [$master getWidth] / 2.0)}]
            set y [expr {round($sum_y / double([llength $part]) - [$master getHeight] / 2.0)}]
            if {$part_index == 0} {
                set driver $inst
            } else {
                set name "[$inst getName]_split$part_index"
                set driver [odb::dbInst_create $block $master $name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set part_net [odb::dbNet_create $block "[$net getName]_split$part_index"]
                $part_net setSigType CLOCK
                [$driver findITerm [[$output getMTerm] getName]] connect $part_net
                foreach sink $part {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $part_net
                }
                incr clones
            }
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            if {$part_index == 0} {
                foreach dummy $dummies {
                    $dummy setLocation $x $y
                    $dummy setPlacementStatus PLACED
                }
            }
            incr part_index
        }
    }
    puts [format "split_clock_leaves: %d leaf drivers, %d clones for parts wider than %.0f um" $leaves $clones $span_um]
}

# worst clock pin slew of the registers over the loaded corners, in ps
proc report_clock_pin_slew {label} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![is_register $inst]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 60.0} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [format "clock pin slew%s: worst %.1f ps at %s, %d pins over 60 ps" $label $worst $worst_pin $over]
}

# longest distance from a register's clock pin to the cell that drives it, in um
proc report_clock_leaf_reach {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set longest 0.0
    set longest_pin ""
    set over 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
            if {$distance > 20.0} {
                incr over
            }
            if {$distance > $longest} {
                set longest $distance
                set longest_pin "[[$iterm getInst] getName] from [[$driver getInst] getName]"
            }
        }
    }
    return [format "clock leaf reach%s: longest %.1f um, %d register clock pins over 20 um from their driver (%s)" $label $longest $over $longest_pin]
}
