source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(LEVEL_CLOCK)
set out $::env(STAGE_DIR)
file delete $out/electrical.txt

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

# clock gates at their registers
# release 1.0 kept one gate per enable, so the tree builder built up to six levels behind each gate (1,036 port
# registers behind u_input's) and balanced every other branch to the deepest with five delay buffers at the root, which
# took the insertion to 365 ps at ss. each copy now drives at most 20 registers within 25 um, so the gates are sinks of
# a tree of their own beside the register tree, one gate delay short of it, and no branch needs padding.
clone_clock_gates 25 20 ICGx4_ASAP7_75t_L

# clk port buffer
# the port's own driver took 34 ps on the 80 um wire from the pin to the tree's root, so a strong buffer at the pin
# drives that wire
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [get_nets clk] -buffer_name clk_port_buffer -net_name clk_trunk
# insert_buffer appends a number to the names it is given, and places the buffer at its loads' centre
set port_buffer [$block findInst [get_full_name [get_cells clk_port_buffer*]]]
set trunk [[$port_buffer findITerm Y] getNet]
[[$block findBTerm clk] getNet] setSigType CLOCK
$port_buffer setLocation [expr {[$pin_box xMin] - [[$port_buffer getMaster] getWidth] / 2}] [expr {[[$block getCoreArea] yMin] + [[$port_buffer getMaster] getHeight]}]
# firm while the tree is built, because the tree builder moves a clock net's driver to its loads' centre
$port_buffer setPlacementStatus FIRM

# the candidate registers' gates leave the clock net until the register tree exists and then get a tree of their own
# from the pin, delayed to a little ahead of the mean arrival that the input budgets count from
set gate_clocks {}
foreach inst [$block getInsts] {
    if {![string match u_input.u_port_gate.u_cell* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    lappend gate_clocks $iterm
    $iterm disconnect
}

# trees of clk and hclk
# slvt buffers, because with lvt ones the slowest gated branch reached 427 ps at ss
# leaf clusters of at most 30 um, because a 38 um leaf of the left path's state flops reached 123 ps of slew at tt
# only the two clock nets are named, so the gates' own nets get no tree behind them
# the gates are clustered as the registers are, since the default groups of four up to 168 um apart gave their leaf
# buffers 64 ps
clock_tree_synthesis \
    -clk_nets [list [$trunk getName] hclk] \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_max_diameter 30 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 30 \
    -apply_ndr none \
    -repair_clock_nets
lower_stray_registers $trunk
lower_stray_registers [$block findNet hclk]

# candidate registers
# their hold checks count from the mean arrival with no clock path shared, so 5% derate on both clocks, the
# uncertainty and the hold time left about 68 ps to cover at ff with the registers at the mean (release 1.0, two
# HB4xp67 on every candidate input). their gates get a tree of their own from the pin, which is then delayed, one
# buffer at a time, until each part's registers stand at most 20 ps ahead of the mean at ff, where hold is shortest,
# inside sign-off's 5% of the period at every corner. 25 ps saved few delay cells (889 inputs with one, against 908)
# and spread the clock over 72 ps at ss, against 57.
set gate_root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set gate_root [odb::dbInst_create $block $gate_root_master clk_port_gate_root]
set gate_net [odb::dbNet_create $block clk_port_gates]
$gate_net setSigType CLOCK
# fed from the trunk, since on the port's own net its wire slowed every other branch by about 25 ps
[$gate_root findITerm A] connect $trunk
[$gate_root findITerm Y] connect $gate_net
# the gates stand in a strip along the candidate ports, with a few copies away from it (registers of the input unit
# elsewhere). run 14 built this branch by span (120, 60 and 30 um) from a root at all the gates' centre: the root
# drove nine parts over a star of 83 fF that reached the far copies, its part buffers took 39 to 79 ps at ff, and the
# registers spread from 50 ps ahead of the mean to 6 after it, too late for the branch's delay to bring them to their
# place. now the root stands at the strip's centre, the strip gets a tree of equal depth (four halvings, each buffer
# driving two), and the copies away from it get chains of as many buffers.
lassign [strip_sinks $gate_clocks 40] strip_clocks far_clocks
set sum_x 0
set sum_y 0
foreach iterm $strip_clocks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set root_x [expr {$sum_x / [llength $strip_clocks]}]
set root_y [expr {$sum_y / [llength $strip_clocks]}]
$gate_root setLocation [expr {$root_x - [$gate_root_master getWidth] / 2}] [expr {$root_y - [$gate_root_master getHeight] / 2}]
$gate_root setPlacementStatus PLACED
# a second tree builder run in one session stops in its characterization (CTS-0065), so this small tree is built here
set branch_depth 4
build_clock_htree $gate_net $strip_clocks $branch_depth BUFx12f_ASAP7_75t_SL
set located {}
foreach iterm $far_clocks {
    set box [[$iterm getInst] getBBox]
    lappend located [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set index 0
if {[llength $located]} {
    foreach part [split_sinks $located [expr {round(30 * [$block getDbUnitsPerMicron])}]] {
        build_clock_chain $gate_net [lmap entry $part {lindex $entry 0}] $branch_depth BUFx12f_ASAP7_75t_SL \
            clk_port_gates_far$index $root_x $root_y
        incr index
    }
}
puts "candidate branch: [llength $strip_clocks] gates in the strip on $branch_depth levels, [llength $far_clocks] away from it on $index chains"
$port_buffer setPlacementStatus PLACED

set_wire_estimates
estimate_parasitics -placement
puts [report_clock_pin_slew " as built"]
puts [report_clock_leaf_reach " as built"]
split_clock_leaves 20
# the copies stop halfway to their parts, so that the wire to them and the wire from them share the distance
split_clock_branches $branch_span_um 0 0.5
estimate_parasitics -placement
puts [report_clock_pin_slew " with split leaves and branches"]
puts [report_clock_leaf_reach " with split leaves and branches"]

# srams
# each sram gets a buffer of its own, fed the level's count of levels above its nearest leaf of the ungated tree (two
# at the released level), because its clock pin
# on a register leaf slowed that leaf (69 ps of slew at tt in run 10), and a macro clocked a little ahead of its
# registers gains setup on its read data, which feeds the path update, and hold at its inputs
attach_macro_clocks $macro_clocks $sram_clock_levels BUFx12f_ASAP7_75t_SL

# port registers at the mean arrival
# the port budgets count from the mean arrival, and sign-off holds the port registers to 5% of the period from it at
# every corner.
# the constraints with the tree's reference pin can be read only once in a session, so the clocks are measured before that.
set ::clock_tree_built 1
estimate_parasitics -placement

# late gated branches
# the tree builder balances the gate copies' clock pins with the registers' own, so the registers behind a copy come
# one gate delay late. the path units' capture and state registers behind their copies were the latest sinks (up to
# 30 ps after the mean at ss), and each copy more than the level's threshold late moves up one level. moving late
# leaf buffers the same way loaded the upper nets and made the latest register leaves 20 ps later.
if {$late_gate_ps ne ""} {
    advance_late_gates $late_gate_ps
    estimate_parasitics -placement
}
# the level above the gate tree's last upper level, where the level asks for it
if {$upper_branch_span_um > 0} {
    split_upper_clock_branches 2 $upper_branch_span_um 0.5
    estimate_parasitics -placement
}
foreach threshold $gate_balance_ps {
    balance_gate_copies $threshold BUFx12f_ASAP7_75t_SL
    estimate_parasitics -placement
}
set clk_inputs {cand_valid cand_data[*] flow_ready}
set clk_outputs {cand_ready flow_valid flow_data[*]}
set hclk_inputs {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
set hclk_outputs {hrdata[*] hreadyout hresp irq}
puts [report_port_registers clk $clk_inputs $clk_outputs " before balancing"]
puts [report_port_registers hclk $hclk_inputs $hclk_outputs " before balancing"]
write_db $out/tree.odb
delay_gate_branch clk_port_gates clk_port_gates_* -20 BUFx12f_ASAP7_75t_SL
# the chains to the copies away from the strip read about 10 ps earlier once routed than on estimated wires (run 15:
# their registers were the earliest sinks of clk, 32 ps ahead of the mean at ss, and took the skew to 61.7 ps), so
# their 35 or so registers stand at the level's target and take a delay cell where their inputs need one
delay_gate_branch "" clk_port_gates_far* $far_gate_target_ps BUFx12f_ASAP7_75t_SL
balance_port_registers clk {flow_ready} $clk_outputs 8 BUFx6f_ASAP7_75t_L
balance_port_registers hclk $hclk_inputs $hclk_outputs 8 BUFx6f_ASAP7_75t_L
detailed_placement

# propagated clocks and port budgets from the built tree
# parasitics before the constraints, because the port budgets' reference register is chosen as they are read
set_wire_estimates
estimate_parasitics -placement
read_constraints func
estimate_parasitics -placement
report_summary $out/timing_before_repair.txt
report_clock_tree $out/clock_tree.txt
report_clock_branches $out/clock_branches_before_repair.txt

# repair at both corners
detailed_placement
estimate_parasitics -placement
# the test inputs' case analysis is lifted for repair_design, since held at 0 they show it no transition, and the gate
# copies put about 600 SE pins on scan_en after placement had buffered it (run 14: 505 pins at up to 1.58 ns)
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
report_electrical $out/electrical.txt "func, test inputs free"
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
# the two smallest delay cells are freed for hold, where plain buffers took over 15,000 cells. the resizer takes the
# longest cell that it may use, so with all four it put an HB4xp67 on deficits of a few picoseconds (release 1.0: 4,792
# of its 4,839 hold cells). hold repair may not cost setup, so a shared stem stays free of delay cells that only one of
# its endpoints needs.
# the margin covers only the loss to global route, whose repair holds its own; a larger one here put in delay cells
# that later repairs no longer needed
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
check_constraints
report_summary $out/timing_func.txt
puts [report_port_registers clk $clk_inputs $clk_outputs " after repair"]
puts [report_port_registers hclk $hclk_inputs $hclk_outputs " after repair"]
puts [report_clock_pin_slew " after repair"]
report_clock_branches $out/clock_branches.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $out/worst_paths.txt
report_checks -path_delay max -corner ss -fields {slew cap} -digits 1 >> $out/worst_paths.txt
report_checks -path_delay min -corner ff -digits 1 >> $out/worst_paths.txt

write_db $out/func.odb
