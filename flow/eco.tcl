source $::env(FLOW_SCRIPTS)/setup.tcl
set out $::env(STAGE_DIR)
set mode $::env(ECO_MODE)
# a later pass of the same mode writes its files under a name of its own
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : $mode}]

read_db $::env(ECO_DB)
set_repair_dont_use
set ::clock_tree_built 1
# extracted parasitics, one read per corner, ahead of the constraints: the port budgets' mean clock arrival is taken
# while they are read, and sign-off takes it on extracted wires
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
# an ICG whose SE is held at 1 passes no edge in the timer, which would leave the gated registers' shift paths out and
# their clocks out of the port budgets' mean arrival, so scan_en stays free in the shift pass
read_constraints $mode [expr {$mode eq "shift" ? {scan_en} : {}}]
set_wire_estimates

# a route that stopped on a pin without an access point is routed again in a new process from the database that the
# stopped one wrote (route_eco below), which holds the pass's repair, so that process only routes
set route_only [info exists ::env(ECO_ROUTE_ONLY)]
set block [ord::get_db_block]
if {$route_only} {
    puts "eco: $pass, routing again in a new process from [file tail $::env(ECO_DB)]"
} else {
    report_summary $out/timing_${pass}_before.txt
}

if {!$route_only} {
    # where every cell stands before the repair
    # placed cells are locked, so that legalizing moves only the new ones and the router keeps its pin access elsewhere
    # a threshold swap keeps the cell's layout and pins, so it counts as the same cell here and keeps its wires, and the
    # pass's estimate holds for it; a probe on run 11's database estimated +5.3 ps after a last pass and read -9.2 once the
    # nets of its 28 resized or swapped cells had been routed again
    proc footprint {inst} {
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} base
        return [list $base {*}[$inst getLocation] [$inst getOrient]]
    }
    # the net on each pin, by its id since a net may be renamed below, so that any change of connection reroutes both nets
    proc connections {inst} {
        set found {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend found [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getId]}]
        }
        return $found
    }
    set ::eco_masters {}
    set before {}
    set wired {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [footprint $inst]
        dict set wired [$inst getName] [connections $inst]
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # repair on the routed database
    global_route -start_incremental

    # net names that an instance also carries
    # the port balancing buffers and their nets took the same name and suffix, which a verilog netlist cannot hold
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "eco: $pass, $renamed nets renamed apart from instances"

    # a clock driver of its own for each sram
    # an sram hung on a register leaf loaded it with the macro's clock pin, and the leaf's registers saw up to 69 ps of
    # slew at tt against 60 (run 10). the leaf's driver is cloned on the same input nets next to the macro, so the sram keeps
    # its depth in the tree and the leaf its registers.
    set regrouted {}
    if {$mode eq "func"} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set pin [$inst findITerm clk]
            set leaf [$pin getNet]
            if {$leaf eq "NULL" || [llength [$leaf getITerms]] <= 2} continue
            set driver ""
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            set source [$driver getInst]
            set clone [odb::dbInst_create $block [$source getMaster] "[$source getName]_macro"]
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set macro_net [odb::dbNet_create $block "[$leaf getName]_macro"]
            $macro_net setSigType CLOCK
            [$clone findITerm [[$driver getMTerm] getName]] connect $macro_net
            $pin disconnect
            $pin connect $macro_net
            lassign [$pin getAvgXY] found x y
            $clone setLocation [expr {$x - [[$clone getMaster] getWidth]}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
            $clone setPlacementStatus PLACED
            dict set regrouted [$leaf getName] $leaf
            puts "eco: [$inst getName]/clk driven by [$clone getName], off [$leaf getName]"
        }
    }
    # the smallest delay cell alone: the resizer takes the longest one it may use, and on a routed database a deficit of
    # 0.3 ps at cand_data[513] got an HB4 (+34 ps of hold at ff, 90 ps of setup at ss, which then missed by 12 ps; run 12)
    unset_dont_use {HB1xp67_ASAP7_75t_L}
    # no buffer removal on a routed database; that move also crashed the resizer here (signal 11 in stitchTrees)
    # slew and capacitance with the extracted parasitics, which read long nets about 1.4 times the global route's wire
    # capacitance (run 11: nine pins in u_select at 0.381 ns against 0.32 on a 107 um net that global route put at 0.269)
    if {$mode eq "func"} {
        # with the test inputs free, because sign-off's slew check sees scan_en switch (run 15: 97 SE pins of the gate
        # copies over the limit at ss, worst 0.40 ns)
        set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
        unset_case_analysis $test_inputs
        repair_design -slew_margin 10 -cap_margin 10
        set_case_analysis 0 $test_inputs
    }
    # sizing and threshold swaps only: rebuffering on a repaired database stopped on a net whose global route reached one
    # of its two pins (RSZ-0074, run 11's recheck), and on the first pass sizing alone met its estimate
    # pin swaps are left out too, since they change a routed cell's connections in place
    # margins by pass follow the plan's repair margins
    set margins [dict create func {30 8} shift {5 10} recheck {25 6} recheck_shift {5 7}]
    lassign [dict get $margins $pass] setup_margin hold_margin
    repair_timing -setup -setup_margin $setup_margin -max_passes 5 -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

    # a resized cell can grow into its neighbours, so it is unlocked and legalized with the new ones; a threshold swap
    # keeps its place
    set resized 0
    set swapped 0
    foreach inst $locked {
        set was [dict get $before [$inst getName]]
        if {[footprint $inst] ne $was} {
            $inst setPlacementStatus PLACED
            incr resized
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [footprint $inst] eq [dict get $before [$inst getName]]} {
            # same footprint; count the cells whose threshold changed
            if {[dict exists $::eco_masters [$inst getName]] && [dict get $::eco_masters [$inst getName]] ne [[$inst getMaster] getName]} {
                incr swapped
            }
        }
    }
    puts "eco: $pass, $resized resized cells legalized again, $swapped threshold swaps keep their place and wires"
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # nets of new, resized or moved cells lose their wires and are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
            # in place: only nets whose connection at this cell changed
            set was [dict get $wired $name]
            foreach {pin net} [connections $inst] {
                set old [dict get $was $pin]
                if {$old eq $net} continue
                foreach changed [list $old $net] {
                    if {$changed eq ""} continue
                    set found [odb::dbNet_getNet $block $changed]
                    if {$found ne "NULL" && ![$found isSpecial]} {
                        dict set touched [$found getName] $found
                    }
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set touched [dict merge $touched $regrouted]
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $pass, [dict size $touched] nets routed again"
    global_route -end_incremental
    global_connect
}

# the router can stop on a pin of an untouched net that finds no access point among the routed wires
# that net then loses its wires too, and the process writes its database and leaves with code 3: a route started again
# in the same process keeps the stopped route's markers and never clears them (run 25: 64 markers that a new process
# routed clean), so make routes the pass again in a new process with ECO_ROUTE_ONLY
proc route_eco {block out pass} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/drc_$pass.rpt -droute_end_iter 64 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {![llength $pins]} {
            error "eco: detailed route stopped: $message"
        }
        foreach {match name} $pins {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: $name has no access point, net [$net getName] is routed again"
        }
        write_db $out/chondrite_ofe_${pass}_retry.odb
        puts "eco: $pass, route stopped; routed again in a new process from chondrite_ofe_${pass}_retry.odb"
        exit 3
    }
    set violations 0
    set channel [open $out/drc_$pass.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
    return $violations
}
set_routing_layers -signal M2-M7 -clock M4-M7
set violations [route_eco $block $out $pass]

# violations left by the router
# run 14's functional pass ended with 519 markers, which only the next pass's route cleared: the router gets one more
# run on the routed database, and a pass that still leaves markers stops the stage
if {$violations} {
    puts "eco: $pass, $violations router violations, routing again"
    set violations [route_eco $block $out $pass]
}
set channel [open $out/drc_count_$pass.txt w]
puts $channel "router violations $violations"
close $channel
puts "eco: $pass, $violations router violations"
if {$violations} {
    error "eco: $pass left $violations router violations"
}

# extraction drops the router's patches, so the database is written first
write_db $out/chondrite_ofe_$pass.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(STACK_DIR)/rcx_m7.rules
write_spef $out/chondrite_ofe_$pass.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/chondrite_ofe_$pass.spef
}
report_summary $out/timing_${pass}_after.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $out/worst_paths_$pass.txt
report_checks -path_delay min -corner ff -digits 1 >> $out/worst_paths_$pass.txt
