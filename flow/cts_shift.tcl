source $::env(FLOW_SCRIPTS)/setup.tcl
set out $::env(STAGE_DIR)

read_db $out/func.odb
set_repair_dont_use
set ::clock_tree_built 1
# parasitics before the constraints, because the port budgets' reference register is chosen as they are read: read
# without them, run 14's shift pass took a candidate register 20 ps ahead of the mean as its reference and put 964
# delay cells on candidate inputs that sign-off's own reference did not need
set_wire_estimates
estimate_parasitics -placement
# scan_en stays free here because an ICG whose SE is held at 1 passes no edge in the timer, which would leave the gated
# registers' shift paths unrepaired and their clocks out of the port budgets' mean arrival
read_constraints shift {scan_en}
estimate_parasitics -placement
report_summary $out/timing_shift_before_repair.txt

# shift paths
# in test mode rst_n bypasses the synchronizer and reaches every core flop within its 1 ns bound, so setup is repaired here too
repair_timing -setup -setup_margin 0 -max_passes 5
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
# the functional pass's margin: at 10 ps this pass added 1,127 delay cells in run 14, and the repair stage's shift
# pass repairs shift hold again on extracted parasitics
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_summary $out/timing_shift.txt
report_checks -path_delay min -corner ff -digits 1 > $out/worst_shift_paths.txt

write_db $out/chondrite_ofe.odb
