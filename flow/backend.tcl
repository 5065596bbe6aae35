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

# registers on an upper net of a clock tree move to the nearest net that drives registers alone
# the tree builder hung one register of the four-path level on a fifth-level buffer beside its branches, where it stood
# 26 ps ahead of every other register of clk and set the skew.
proc lower_stray_registers {root} {
    set leaves {}
    set upper {}
    foreach net [clock_leaves $root] {
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
        if {$buffers} {
            lappend upper $net
        } else {
            lappend leaves $net
        }
    }
    set moved 0
    foreach net $upper {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_register $inst]} continue
            set best [nearest_driven_net $leaves [$inst getBBox]]
            if {$best eq ""} {
                error "cts: no leaf net of [$root getName] for [$inst getName]"
            }
            $iterm disconnect
            $iterm connect $best
            puts "cts: [$inst getName] moved from [$net getName] to [$best getName]"
            incr moved
        }
    }
    puts "cts: $moved registers moved from upper nets of [$root getName] to leaf nets"
}

# the net among nets whose driver lies nearest to the centre of a box
proc nearest_driven_net {nets box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net $nets {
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
    return $best
}

proc nearest_clock_leaf {root box} {
    set best [nearest_driven_net [clock_leaves $root] $box]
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

# every register of a clock, by clock pin, with its offset from the mean arrival in ps at each corner
proc register_offsets {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict set offsets $pin $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return $offsets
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

# sinks split in halves across their longer side until each part spans at most span dbu (half perimeter) and holds
# at most count sinks
proc split_sinks {sinks span {count 0}} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set crowded [expr {$count > 0 && [llength $sinks] > $count}]
    if {($width + $height <= $span && !$crowded) || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $count] [split_sinks [lrange $sorted $half end] $span $count]]
}

# clock gates at their registers
# every clock gate is cloned on its own enable, test enable and clock nets for each part of its registers (at most
# count registers within span_um), and each copy stands at its part's centre and drives the part directly, as a leaf
# buffer would. the copies take the given master.
proc clone_clock_gates {span_um count master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]
    set master [[ord::get_db] findMaster $master_name]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach inst $gates {
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            if {![is_register [$iterm getInst]]} {
                error "clone_clock_gates: [$net getName] reaches [[$iterm getInst] getName], which is no register"
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
        set index 0
        foreach part [split_sinks $sinks $span $count] {
            set sum_x 0
            set sum_y 0
            foreach sink $part {
                incr sum_x [lindex $sink 1]
                incr sum_y [lindex $sink 2]
            }
            set x [expr {round($sum_x / double([llength $part]) - [$master getWidth] / 2.0)}]
            set y [expr {round($sum_y / double([llength $part]) - [$master getHeight] / 2.0)}]
            if {$index == 0} {
                set gate $inst
                $gate swapMaster $master
            } else {
                set gate [odb::dbInst_create $block $master "[$inst getName]_part$index"]
                foreach pin {ENA SE CLK} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
                $part_net setSigType CLOCK
                [$gate findITerm GCLK] connect $part_net
                foreach sink $part {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $part_net
                }
                incr clones
            }
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    puts [format "clone_clock_gates: %d clock gates, %d copies for parts wider than %.0f um or above %d registers" \
        [llength $gates] $clones $span_um $count]
}

# the net that drives a cell's input, levels buffers above the given net
proc clock_net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return $net
}

# a clock buffer of its own for each sram, next to its clock pin, fed levels above the nearest leaf of its clock's
# ungated tree
proc attach_macro_clocks {macro_clocks levels buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    foreach entry $macro_clocks {
        lassign $entry iterm root_name
        set leaf [nearest_clock_leaf [$block findNet $root_name] [$iterm getBBox]]
        set source [clock_net_above $leaf $levels]
        set inst [$iterm getInst]
        set name "[$inst getName]_clock"
        set driver [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$driver findITerm A] connect $source
        [$driver findITerm Y] connect $net
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        $driver setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
        $driver setPlacementStatus PLACED
        puts "cts: [$inst getName]/clk driven by [$driver getName] from [$source getName]"
    }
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

# clock arrival at ss by branch: the ungated registers, the registers behind each clock gate (its copies together),
# the srams and the port registers, in ps
proc report_clock_branches {path} {
    set block [ord::get_db_block]
    set branches {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![is_register $inst]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set clock [get_name [lindex $clocks 0]]
        # up through the tree's buffers to the first clock gate, if any
        set net [[$inst findITerm CLK] getNet]
        set branch "$clock ungated"
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            set master_name [[$driver getMaster] getName]
            if {[string match ICG* $master_name]} {
                regsub {(_part[0-9]+)?(_split[0-9]+)?$} [$driver getName] {} gate
                regsub {^clone_[0-9]+_} $gate {} gate
                regsub {\.u_cell$} $gate {} gate
                set branch "$clock gate $gate"
                break
            }
            if {![string match BUF* $master_name]} break
            set net [[$driver findITerm A] getNet]
        }
        dict lappend branches $branch [get_property $pin arrival_max_rise]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins "[$inst getName]/clk"]
        dict lappend branches "clk srams" [get_property $pin arrival_max_rise]
    }
    set channel [open $path w]
    puts $channel [format "%-52s %6s %8s %8s %8s" branch sinks min mean max]
    foreach branch [lsort [dict keys $branches]] {
        set values [lsort -real [dict get $branches $branch]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $channel [format "%-52s %6d %8.1f %8.1f %8.1f" $branch [llength $values] [lindex $values 0] $mean [lindex $values end]]
    }
    close $channel
    puts [exec cat $path]
}

# gives each upper tree buffer a driver within reach of the buffers and gates that it drives
# the register tree's last upper level drives up to 20 leaf drivers spread over 40 um or more, so at the far side of the
# tree the wire to the leaf drivers took 30 to 50 ps. each upper buffer whose loads span more than span_um is cloned
# on the same input net for each part of its loads, at the part's centre.
# the gates' tree on the trunk (clkbuf_*_clk_trunk*, without _regs) is split too: in run 14 one of its last upper
# buffers fed eight leaf buffers over a long star, and the path units' SRAM capture registers behind them were the
# latest sinks of clk (285 ps at ss after the tree against a mean of 260).
proc split_clock_branches {span_um {count 0} {reach 1.0} {pattern clkbuf_*_clk_trunk*}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
            lappend drivers $inst
        }
    }
    set clones 0
    foreach inst $drivers {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set loads {}
        set registers 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            # the tree builder's dummy loads stay on the buffer (run 14: one beside eight leaf buffers kept their
            # driver from being split, and the capture registers of u_path_ur's wide banks behind it were the latest)
            if {[string match clkload* [$load getName]]} continue
            if {[is_register $load] || [[$load getMaster] isBlock]} {
                incr registers
                continue
            }
            # the last upper level only: its loads are leaf drivers and gates
            if {![string match clkbuf_leaf_* [$load getName]] && ![string match ICG* [[$load getMaster] getName]]} {
                incr registers
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {$registers || [llength $loads] < 2} continue
        set parts [split_sinks $loads $span $count]
        if {[llength $parts] < 2} continue
        incr clones [clone_clock_driver $inst $parts $reach _branch]
    }
    puts [format "split_clock_branches: %d clones for upper tree buffers whose loads span more than %.0f um" $clones $span_um]
}

# one copy of a clock buffer for each part of its loads, fed from the buffer's own input net; the buffer keeps the
# first part. reach below 1 stops each copy short of its part's centre, on the way from the buffer's old place.
# returns the number of copies.
proc clone_clock_driver {inst parts reach suffix} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    lassign [$inst getLocation] from_x from_y
    set index 0
    set clones 0
    foreach part $parts {
        set sum_x 0
        set sum_y 0
        foreach load $part {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set to_x [expr {$sum_x / double([llength $part]) - [$master getWidth] / 2.0}]
        set to_y [expr {$sum_y / double([llength $part]) - [$master getHeight] / 2.0}]
        set x [expr {round($from_x + $reach * ($to_x - $from_x))}]
        set y [expr {round($from_y + $reach * ($to_y - $from_y))}]
        if {$index == 0} {
            set driver $inst
        } else {
            set name "[$inst getName]$suffix$index"
            while {[$block findInst $name] ne "NULL"} {
                append name _
            }
            set driver [odb::dbInst_create $block $master $name]
            [$driver findITerm A] connect [[$inst findITerm A] getNet]
            set part_net [odb::dbNet_create $block "${name}_net"]
            $part_net setSigType CLOCK
            [$driver findITerm Y] connect $part_net
            foreach load $part {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $part_net
            }
            incr clones
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr index
    }
    return $clones
}

# the level above the gate tree's last upper level
# splitting the last level puts all its copies on the net above, which then spans the copies' parts: in the
# derivative's 3:2 floorplan (run 27) one such net in the east carried 16 copies, with 75 ps of slew and 90 um of wire
# to the UR capture gates, and one stage there took 97 ps against about 40 elsewhere. each buffer of the given gate-tree
# level whose loads are clock buffers and gates only and span more than span_um gets a copy for each part.
proc split_upper_clock_branches {level span_um reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[regexp "^clkbuf_${level}_\\d+_\\d+_clk_trunk\\d+\$" [$inst getName]]} {
            lappend drivers $inst
        }
    }
    set clones 0
    foreach inst $drivers {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads {}
        set others 0
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            if {[string match clkload* [$load getName]]} continue
            if {![string match clkbuf_* [$load getName]] && ![string match ICG* [[$load getMaster] getName]]} {
                incr others
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {$others || [llength $loads] < 2} continue
        set parts [split_sinks $loads $span]
        if {[llength $parts] < 2} continue
        incr clones [clone_clock_driver $inst $parts $reach _upper]
    }
    puts [format "split_upper_clock_branches: %d clones for level %d buffers whose loads span more than %.0f um" $clones $level $span_um]
}

# clock gates hang one level above the leaves of their clock's tree, beside the leaf buffers
# each gate copy drives at most 20 registers as a leaf buffer does, so fed from the net that feeds the nearest leaf
# buffers it clocks its registers with about the same latency as theirs.
proc attach_clock_gates {gate_clocks} {
    set block [ord::get_db_block]
    set levels {}
    foreach entry $gate_clocks {
        lassign $entry iterm root
        set leaf [nearest_clock_leaf $root [[$iterm getInst] getBBox]]
        set source [clock_net_above $leaf 1]
        $iterm connect $source
        dict incr levels [$source getName]
    }
    puts [format "attach_clock_gates: %d gates on %d nets above the leaves" [llength $gate_clocks] [dict size $levels]]
}

# delays a clock branch until the mean offset at ff of the registers behind the gates of each of its lowest
# parts reaches target_ps: one buffer at a time at the branch's root while every part is early, then at the drivers
# of the parts that still are. with no root, only the parts are delayed.
proc delay_gate_branch {root_name pattern target_ps buffer} {
    set block [ord::get_db_block]
    set inserted 0
    for {set round 0} {$round <= 12} {incr round} {
        set parts {}
        set slow {}
        dict for {pin corners} [register_offsets clk] {
            set gate ""
            foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    set gate [$iterm getInst]
                }
            }
            if {$gate eq ""} continue
            set part [[$gate findITerm CLK] getNet]
            if {![string match $pattern [$part getName]]} continue
            dict lappend parts [$part getName] [dict get $corners ff]
            dict lappend slow [$part getName] [dict get $corners ss]
        }
        if {![dict size $parts]} {
            error "delay_gate_branch: no register behind a net like $pattern"
        }
        set low 1e9
        set high -1e9
        set early {}
        dict for {name values} $parts {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low [expr {min($low, [tcl::mathfunc::min {*}$values])}]
            set high [expr {max($high, [tcl::mathfunc::max {*}$values])}]
            if {$mean < $target_ps} {
                lappend early $name
            }
        }
        set slow_values [concat {*}[dict values $slow]]
        puts [format "delay_gate_branch: round %d, %d parts, registers at %.1f to %.1f ps from the mean at ff (%.1f to %.1f at ss), %d parts early" \
            $round [dict size $parts] $low $high [tcl::mathfunc::min {*}$slow_values] [tcl::mathfunc::max {*}$slow_values] [llength $early]]
        if {![llength $early]} {
            puts "delay_gate_branch: $inserted buffers inserted"
            return
        }
        if {$root_name ne "" && [llength $early] == [dict size $parts]} {
            set early [list $root_name]
        }
        foreach name $early {
            set net [$block findNet $name]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            # a later call on the same parts counts its rounds from 0 again
            set suffix $round
            while {[$block findInst "${name}_delay$suffix"] ne "NULL" || [$block findNet "${name}_feed$suffix"] ne "NULL"} {
                append suffix _
            }
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${name}_delay$suffix"]
            set delay_net [odb::dbNet_create $block "${name}_delay${suffix}_net"]
            $delay_net setSigType CLOCK
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $delay_net
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [$iterm getInst] ne $delay} {
                    $iterm disconnect
                    $iterm connect $delay_net
                }
            }
            # the part's net keeps its name and its loads, behind the new buffer
            $net rename "${name}_feed$suffix"
            $delay_net rename $name
            $delay setLocation {*}[$driver getLocation]
            $delay setPlacementStatus PLACED
            incr inserted
        }
        estimate_parasitics -placement
    }
    error "delay_gate_branch: parts stay early after 12 rounds"
}

# a clock branch of its own: for each span in turn the sinks are split into parts within it, and each part gets a
# buffer at its centre, fed from the part above
proc build_clock_branch {net sinks spans buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    if {![llength $spans]} {
        foreach sink $sinks {
            $sink connect $net
        }
        return
    }
    set located {}
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        lappend located [list $sink [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set index 0
    foreach part [split_sinks $located [expr {round([lindex $spans 0] * $dbu)}]] {
        set sum_x 0
        set sum_y 0
        foreach entry $part {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set name "[$net getName]_$index"
        set driver [odb::dbInst_create $block $master "${name}_buffer"]
        set part_net [odb::dbNet_create $block $name]
        $part_net setSigType CLOCK
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $part_net
        $driver setLocation [expr {round($sum_x / double([llength $part]) - [$master getWidth] / 2.0)}] \
            [expr {round($sum_y / double([llength $part]) - [$master getHeight] / 2.0)}]
        $driver setPlacementStatus PLACED
        build_clock_branch $part_net [lmap entry $part {lindex $entry 0}] [lrange $spans 1 end] $buffer
        incr index
    }
}

# a clock branch of equal depth: the sinks are halved across their longer side at each level, and each half gets a
# buffer at its centre, fed from the level above, so every sink sees the same number of buffers and each buffer drives
# two short wires. the nets are named after net with one digit for each level.
proc build_clock_htree {net sinks depth buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$depth == 0} {
        foreach sink $sinks {
            $sink connect $net
        }
        return
    }
    set located {}
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        lappend located [list $sink [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $located] < 2} {
        set parts [list $located]
    } else {
        set xs [lsort -integer [lmap entry $located {lindex $entry 1}]]
        set ys [lsort -integer [lmap entry $located {lindex $entry 2}]]
        set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set sorted [lsort -integer -index $index $located]
        set half [expr {[llength $sorted] / 2}]
        set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    set index 0
    foreach part $parts {
        set sum_x 0
        set sum_y 0
        foreach entry $part {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set name "[$net getName]_$index"
        set driver [odb::dbInst_create $block $master "${name}_buffer"]
        set part_net [odb::dbNet_create $block $name]
        $part_net setSigType CLOCK
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $part_net
        $driver setLocation [expr {round($sum_x / double([llength $part]) - [$master getWidth] / 2.0)}] \
            [expr {round($sum_y / double([llength $part]) - [$master getHeight] / 2.0)}]
        $driver setPlacementStatus PLACED
        build_clock_htree $part_net [lmap entry $part {lindex $entry 0}] [expr {$depth - 1}] $buffer
        incr index
    }
}

# a chain of depth buffers from (x, y) to the sinks' centre, for sinks that stand away from a branch's other sinks:
# as many buffers as the branch's other sinks see, spaced evenly along the way, the last at the sinks' centre
proc build_clock_chain {net sinks depth buffer name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set end_x [expr {$sum_x / double([llength $sinks])}]
    set end_y [expr {$sum_y / double([llength $sinks])}]
    set source $net
    for {set level 1} {$level <= $depth} {incr level} {
        set fraction [expr {$depth > 1 ? ($level - 1) / double($depth - 1) : 1.0}]
        set driver [odb::dbInst_create $block $master "${name}_${level}_buffer"]
        set level_net [odb::dbNet_create $block "${name}_${level}"]
        $level_net setSigType CLOCK
        [$driver findITerm A] connect $source
        [$driver findITerm Y] connect $level_net
        $driver setLocation [expr {round($x + $fraction * ($end_x - $x) - [$master getWidth] / 2.0)}] \
            [expr {round($y + $fraction * ($end_y - $y) - [$master getHeight] / 2.0)}]
        $driver setPlacementStatus PLACED
        set source $level_net
    }
    foreach sink $sinks {
        $sink connect $source
    }
}

# sinks of a strip: those within reach_um of the median across the strip's thin side, and the others
proc strip_sinks {sinks reach_um} {
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set xs {}
    set ys {}
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set quartile [expr {[llength $sinks] / 4}]
    set sorted_x [lsort -integer $xs]
    set sorted_y [lsort -integer $ys]
    set spread_x [expr {[lindex $sorted_x end-$quartile] - [lindex $sorted_x $quartile]}]
    set spread_y [expr {[lindex $sorted_y end-$quartile] - [lindex $sorted_y $quartile]}]
    if {$spread_y <= $spread_x} {
        set across $ys
        set median [lindex $sorted_y [expr {[llength $sinks] / 2}]]
    } else {
        set across $xs
        set median [lindex $sorted_x [expr {[llength $sinks] / 2}]]
    }
    set near {}
    set far {}
    foreach sink $sinks value $across {
        if {abs($value - $median) <= $reach} {
            lappend near $sink
        } else {
            lappend far $sink
        }
    }
    return [list $near $far]
}

# moves each clock gate copy whose registers stand more than threshold_ps after the mean arrival at ss (midway between
# early and late) from its leaf buffer's net to the net that feeds that buffer
# clock gate copies whose registers stand more than threshold_ps ahead of the mean arrival at ss, the candidate
# registers' copies aside, get a delay buffer in front of their clock pins. on the four-path level the left path's
# state copies reached 34 ps ahead of the mean. late copies are left to advance_late_gates, since moving them further
# up the tree put some of them on nets near the root, over 150 ps late.
proc balance_gate_copies {threshold_ps buffer} {
    set block [ord::get_db_block]
    set early {}
    dict for {inst offset} [gate_offsets] {
        if {$offset < -$threshold_ps && ![string match u_input.u_port_gate* [$inst getName]]} {
            lappend early $inst
        }
    }
    foreach inst $early {
        set input [$inst findITerm CLK]
        set feed [$input getNet]
        set name "[$inst getName]_clock_delay"
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
        set delay_net [odb::dbNet_create $block ${name}_net]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delay_net
        $input disconnect
        $input connect $delay_net
        $delay setLocation {*}[$inst getLocation]
        $delay setPlacementStatus PLACED
    }
    puts [format "balance_gate_copies: %d copies more than %.0f ps ahead of the mean at ss delayed" [llength $early] $threshold_ps]
}

# mean arrival at ss of the registers behind each clock gate copy, against the mean of clk, in ps, by copy
proc gate_offsets {} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [expr {[dict get $means ss] * 1e12}]
    set by_instance {}
    dict for {pin corners} $pins {
        # by the database's name, which escapes the brackets that the timer's name leaves bare
        dict set by_instance [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners ss] * 1e12}]
    }
    set offsets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set input [$inst findITerm CLK]
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
        set values {}
        foreach iterm [[$output getNet] getITerms] {
            set load [[$iterm getInst] getName]
            if {[dict exists $by_instance $load]} {
                lappend values [dict get $by_instance $load]
            }
        }
        if {![llength $values]} continue
        dict set offsets $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    }
    return $offsets
}

proc advance_late_gates {threshold_ps} {
    set moved {}
    dict for {inst offset} [gate_offsets] {
        if {$offset <= $threshold_ps} continue
        set input [$inst findITerm CLK]
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} continue
        lappend moved [list $input [[$driver findITerm A] getNet]]
    }
    foreach entry $moved {
        lassign $entry iterm feed
        $iterm disconnect
        $iterm connect $feed
    }
    puts [format "advance_late_gates: %d gate copies more than %.0f ps after the mean at ss moved up one level" [llength $moved] $threshold_ps]
}
