source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl
set out $::env(STAGE_DIR)

read_db $::env(PLACE_DB)
set_repair_dont_use
read_constraints func
set_wire_estimates

# sram clock pins leave the net until the register tree exists
# the tree builder would put the macros on a tree of their own, clocked well ahead of their flops.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}

# register tree
# slvt buffers, because with lvt ones the slowest gated branch reached 427 ps at ss and the rest were padded to it
# leaf clusters of at most 30 um, because a 38 um leaf of the left path's state flops reached 123 ps of slew at tt
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_max_diameter 30 \
    -balance_levels \
    -apply_ndr none \
    -repair_clock_nets
set_wire_estimates
estimate_parasitics -placement
puts [report_clock_pin_slew " as built"]
puts [report_clock_leaf_reach " as built"]
split_clock_leaves 20
estimate_parasitics -placement
puts [report_clock_pin_slew " with split leaves"]
puts [report_clock_leaf_reach " with split leaves"]

# srams join the nearest leaf of their own clock's ungated tree
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set leaf [nearest_clock_leaf [$block findNet $root_name] [$iterm getBBox]]
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName]/clk on [$leaf getName]"
}

# port registers at the mean arrival
# the port budgets count from the mean arrival, and sign-off holds the port registers to 30 ps of it at every corner.
# the constraints with the tree's reference pin can be read only once in a session, so the clocks are measured before that.
set ::clock_tree_built 1
estimate_parasitics -placement
set clk_inputs {cand_valid cand_data[*] flow_ready}
set clk_outputs {cand_ready flow_valid flow_data[*]}
set hclk_inputs {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
set hclk_outputs {hrdata[*] hreadyout hresp irq}
puts [report_port_registers clk $clk_inputs $clk_outputs " before balancing"]
puts [report_port_registers hclk $hclk_inputs $hclk_outputs " before balancing"]
write_db $out/tree.odb
balance_port_registers clk $clk_inputs $clk_outputs 8 BUFx6f_ASAP7_75t_L
balance_port_registers hclk $hclk_inputs $hclk_outputs 8 BUFx6f_ASAP7_75t_L
detailed_placement

# propagated clocks and port budgets from the built tree
read_constraints func
set_wire_estimates
estimate_parasitics -placement
report_summary $out/timing_before_repair.txt
report_clock_tree $out/clock_tree.txt

# repair at both corners
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
# the delay cells are freed for hold, where plain buffers took over 15,000 cells
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
check_constraints
report_summary $out/timing_func.txt
puts [report_port_registers clk $clk_inputs $clk_outputs " after repair"]
puts [report_port_registers hclk $hclk_inputs $hclk_outputs " after repair"]
puts [report_clock_pin_slew " after repair"]
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $out/worst_paths.txt
report_checks -path_delay max -corner ss -fields {slew cap} -digits 1 >> $out/worst_paths.txt
report_checks -path_delay min -corner ff -digits 1 >> $out/worst_paths.txt

write_db $out/func.odb
