source $::env(FLOW_SCRIPTS)/setup.tcl
set out $::env(STAGE_DIR)

read_db $out/func.odb
set_repair_dont_use
set ::clock_tree_built 1
# scan_en stays free here because an ICG whose SE is held at 1 passes no edge in the timer, which would leave the gated
# registers' shift paths unrepaired and their clocks out of the port budgets' mean arrival
read_constraints shift {scan_en}
set_wire_estimates
estimate_parasitics -placement
report_summary $out/timing_shift_before_repair.txt

# shift paths
# in test mode rst_n bypasses the synchronizer and reaches every core flop within its 1 ns bound, so setup is repaired here too
repair_timing -setup -setup_margin 0 -max_passes 5
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_summary $out/timing_shift.txt
report_checks -path_delay min -corner ff -digits 1 > $out/worst_shift_paths.txt

write_db $out/chondrite_ofe.odb
