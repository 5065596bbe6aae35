source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(LEVEL_SETTINGS)
set out $::env(STAGE_DIR)

read_db $::env(FLOORPLAN_DB)
set_repair_dont_use
read_constraints func
set_wire_estimates

# sandwich fences
# each upper path's cells are fenced into the channel between its two bank columns for global placement only, because
# its cost inputs and results pulled about a tenth of its cell area into the centre behind the bank 1 column. the
# fences go again before legalization, so that repair, hold and clock buffers may stand anywhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fences {}
foreach path [lmap sandwich $sandwiches {lindex $sandwich 0}] {
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match ${path}.* [$inst getName]]} {
            lappend columns [$inst getBBox]
        }
    }
    set left [tcl::mathfunc::min {*}[lmap box $columns {$box xMax}]]
    set right [tcl::mathfunc::max {*}[lmap box $columns {$box xMin}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $columns {$box yMin}]]
    set top [tcl::mathfunc::max {*}[lmap box $columns {$box yMax}]]
    set halo [expr {round(2.0 * $dbu)}]
    set region [odb::dbRegion_create $block ${path}_channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left [expr {$bottom - $halo}] $right [expr {$top + $halo}]
    set group [odb::dbGroup_create $region ${path}_cells]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match ${path}.* [$inst getName]]} continue
        $group addInst $inst
        incr members
    }
    puts [format "global_place: %s fenced in x %.2f to %.2f um, %d cells" $path [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $members]
    lappend fences $region $group
}

# global placement
# buffers that timing-driven placement keeps would join no fence, so none are kept and placement repair buffers instead
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

foreach {region group} $fences {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# clock domain of a register
proc clock_of {net {depth 0}} {
    if {$depth > 16 || $net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_of [[$driver findITerm CLK] getNet] [incr depth]]
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                return [clock_of [$input getNet] [incr depth]]
            }
        }
    }
    return ""
}

# a synchronizer's first stage takes its data from a register of the other clock, perhaps through buffers or inverters
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return [expr {[clock_of [[$driver findITerm CLK] getNet]] ne $domain}]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# scan chains by location
# fifteen chains share the core flops and one takes the fabric flops, so no chain changes clock.
set block [ord::get_db_block]
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_of [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk hclk}} {
        error "scan: [$inst getName] is clocked by '$domain'"
    }
    set location [$inst getLocation]
    dict lappend flops $domain [list [lindex $location 0] [lindex $location 1] $inst]
}

set chains {}
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]

    # flops of one clock gate stay together
    # a hop between two gated clocks meets a skew that the shift path, with no logic, can only absorb with hold cells.
    # the gates' groups follow one another from south to north, each a serpentine in 5 um bands.
    set groups {}
    foreach flop $strip {
        dict lappend groups [[[lindex $flop 2] findITerm CLK] getNet] $flop
    }
    set group_order {}
    dict for {net members} $groups {
        set sum 0
        foreach flop $members {
            incr sum [lindex $flop 1]
        }
        lappend group_order [list [expr {$sum / [llength $members]}] $net]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $group_order] {
        set serpentine {}
        foreach flop [dict get $groups [lindex $entry 1]] {
            set band [expr {[lindex $flop 1] / 5000}]
            set key [expr {$band % 2 ? -[lindex $flop 0] : [lindex $flop 0]}]
            lappend serpentine [list $band $key [lindex $flop 2]]
        }
        set serpentine [lsort -integer -index 1 $serpentine]
        set serpentine [lsort -integer -index 0 $serpentine]
        lappend ordered {*}[lmap flop $serpentine {lindex $flop 2}]
    }
    dict set chains $chain [list clk $ordered]
}
set fabric_flops [lsort -integer -index 1 [dict get $flops hclk]]
dict set chains 15 [list hclk [lmap flop $fabric_flops {lindex $flop 2}]]

set test_mode [$block findNet test_mode]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s %13s  %s" chain clock length "clock changes" "first ... last"]
dict for {chain entry} $chains {
    lassign $entry domain members
    if {![llength $members]} {
        error "scan: chain $chain on $domain is empty"
    }

    # never end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $members $index] $domain]} {incr index -1} {}
    if {$index < 0} {
        error "scan: chain $chain has only synchronizer first stages"
    }
    if {$index != $last} {
        set members [lreplace [linsert $members end [lindex $members $index]] $index $index]
    }

    # stitch
    set previous [[lindex [$block findBTerm "scan_in\[$chain\]"] 0] getNet]
    set previous_clock ""
    set clock_changes 0
    foreach inst $members {
        set clock [[$inst findITerm CLK] getNet]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            incr clock_changes
        }
        set previous_clock $clock
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
    }

    # scan_out held low outside test mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
    set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $port connect $out_net
    set gate [odb::dbInst_create $block $and_master "scan_chain${chain}_gate"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    set last_location [[lindex $members end] getLocation]
    $gate setLocation {*}$last_location
    $gate setPlacementStatus PLACED

    puts $report [format "%-6d %-6s %7d %13d  %s ... %s" $chain $domain [llength $members] $clock_changes [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $out/scan_chains.txt]
global_connect

# flow checks
check_supplies
estimate_parasitics -placement
check_constraints
report_summary $out/timing.txt
write_db $out/chondrite_ofe.odb
