source $::env(FLOW_SCRIPTS)/setup.tcl
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints func
if {[info exists ::env(SPEF)]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    set_wire_estimates
    estimate_parasitics -placement
}

# late arrival at ss and early arrival at ff at every register and macro clock pin
set failures 0
foreach clock {clk hclk} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {![llength $pins]} {
        puts "check_clock_tree: FAIL $clock reaches no register"
        incr failures
        continue
    }
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set insertion [lindex $late end]
    set skew [expr {[lindex $late end] - [lindex $late 0]}]
    set early_skew [expr {[lindex $early end] - [lindex $early 0]}]
    foreach {figure value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
        set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "check_clock_tree: %s %s %s %.1f ps at ss (limit %.0f ps)" $verdict $clock $figure $value $limit]
    }
    puts [format "check_clock_tree: %s %d sinks, ss arrival %.1f to %.1f ps, mean %.1f ps, ff arrival %.1f to %.1f ps, skew %.1f ps" \
        $clock [llength $pins] [lindex $late 0] [lindex $late end] $mean [lindex $early 0] [lindex $early end] $early_skew]
}

# arrival by branch, for the run record
if {[info exists ::env(CLOCK_BRANCHES)]} {
    source $::env(FLOW_SCRIPTS)/backend.tcl
    report_clock_branches $::env(CLOCK_BRANCHES)
}

if {$failures} {
    exit 1
}
