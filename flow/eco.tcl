source $::env(FLOW_SCRIPTS)/setup.tcl
set out $::env(STAGE_DIR)
set mode $::env(ECO_MODE)

read_db $::env(ECO_DB)
set_repair_dont_use
set ::clock_tree_built 1
read_constraints $mode
set_wire_estimates
if {$mode eq "shift"} {
    # an ICG whose SE is held at 1 passes no edge in the timer, which would leave the gated registers' shift paths out
    unset_case_analysis [get_ports scan_en]
}

# extracted parasitics, one read per corner
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_summary $out/timing_${mode}_before.txt

# where every cell stands before the repair
# placed cells are locked, so that legalizing moves only the new ones and the router keeps its pin access elsewhere
set block [ord::get_db_block]
set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# repair on the routed database
global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# no buffer removal on a routed database; that move also crashed the resizer here (signal 11 in stitchTrees)
# a few ps of margin against the difference between this extraction and sign-off's own, which left +6.8 ps setup and +0.2 ps hold
repair_timing -setup -setup_margin 5 -max_passes 5 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -allow_setup_violations

# a resized cell can grow into its neighbours, so it is unlocked and legalized with the new ones
set resized 0
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
puts "eco: $mode, $resized resized cells legalized again"
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $mode, [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# the router can stop on a pin of an untouched net that finds no access point among the routed wires
# that net then loses its wires too and the route starts again
set_routing_layers -signal M2-M7 -clock M4-M7
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/drc_$mode.rpt -droute_end_iter 64 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt == 10} {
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
}

# violations left by the router
set violations 0
set channel [open $out/drc_$mode.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel
set channel [open $out/drc_count_$mode.txt w]
puts $channel "router violations $violations"
close $channel
puts "eco: $mode, $violations router violations"

# extraction drops the router's patches, so the database is written first
write_db $out/chondrite_ofe_$mode.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(STACK_DIR)/rcx_m7.rules
write_spef $out/chondrite_ofe_$mode.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/chondrite_ofe_$mode.spef
}
report_summary $out/timing_${mode}_after.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $out/worst_paths_$mode.txt
report_checks -path_delay min -corner ff -digits 1 >> $out/worst_paths_$mode.txt
