source $::env(FLOW_SCRIPTS)/setup.tcl
set out $::env(STAGE_DIR)

read_db $::env(CTS_DB)
set_repair_dont_use
set ::clock_tree_built 1
# parasitics before the constraints, because the port budgets' reference register is chosen as they are read
set_wire_estimates
estimate_parasitics -placement
read_constraints func

proc congested_gcells {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $channel
    }
    puts "global_route: $count congested gcells in [file tail $report]"
    return $count
}

# layers and capacity
# clock nets stay on m4 to m7, whose resistance per um is well below that of m2 and m3 (the tree was sized for m5)
# m2 keeps half its tracks for pin access between the rails, and m3 a third for the vias down to the pins
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# the router may finish with overflow so that its report exists, and the stage stops on it instead
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $out/congestion.rpt \
    -allow_congestion \
    -verbose
if {[congested_gcells $out/congestion.rpt]} {
    error "global_route: overflow, see congestion.rpt"
}

# repair with global route parasitics
# routed wires move slack by tens of picoseconds from the placement estimate, and the rerouted repairs move it again, so two rounds are run
estimate_parasitics -global_routing
report_summary $out/timing_before_repair.txt
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
foreach round {1 2} {
    global_route -start_incremental
    # extraction reads long nets' wire capacitance about 1.4 times this estimate (run 11: 27.1 against 19.3 fF on a
    # 107 um net whose loads then saw 0.381 ns against 0.32), so slew keeps 30% in hand here
    # the test inputs' case analysis is lifted here as at the clock tree, because sign-off's slew check sees scan_en
    # switch, and on routed wires the gate copies' SE pins read up to 0.43 ns (run 15)
    unset_case_analysis $test_inputs
    repair_design -slew_margin 30 -cap_margin 10
    set_case_analysis 0 $test_inputs
    repair_timing -setup -setup_margin 40 -repair_tns 100 -max_passes 5
    # the routing loss after this stage (6.6 ps at ff in run 15) is left to the repair stage, which repairs hold on
    # extracted parasitics with the smallest delay cell, because at 10 ps this stage added 1,600 delay cells (run 15)
    repair_timing -hold -hold_margin 5
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair$round.rpt
    if {[congested_gcells $out/congestion_repair$round.rpt]} {
        error "global_route: overflow after repair round $round, see congestion_repair$round.rpt"
    }
    estimate_parasitics -global_routing
    report_summary $out/timing_repair$round.txt
}

# timing with global route parasitics
check_constraints
report_summary $out/timing.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $out/worst_paths.txt
report_checks -path_delay max -corner ss -fields {slew cap} -digits 1 >> $out/worst_paths.txt
report_checks -path_delay min -corner ff -digits 1 >> $out/worst_paths.txt
report_wire_length -global_route -summary

write_db $out/chondrite_ofe.odb
