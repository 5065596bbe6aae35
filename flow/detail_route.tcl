source $::env(FLOW_SCRIPTS)/setup.tcl
set out $::env(STAGE_DIR)

read_db $::env(GLOBAL_ROUTE_DB)
set_repair_dont_use
set ::clock_tree_built 1

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $out/drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# violations left by the router
set violations 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
set channel [open $out/drc_count.txt w]
puts $channel "router violations $violations"
close $channel
puts "detail_route: $violations violations"

# extraction drops the router's patches, so the database is written first
# a database with violations goes on to fill and gds all the same, so that sign-off lists every miss; the count stands in drc_count.txt
write_db $out/chondrite_ofe.odb

# extracted parasitics
# the kit has one rule set, and each corner reads the spef on its own so that fast-corner hold is not taken from the slow one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(STACK_DIR)/rcx_m7.rules
write_spef $out/chondrite_ofe.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/chondrite_ofe.spef
}
# after the parasitics, because the port budgets' reference register is chosen as the constraints are read
read_constraints func
report_summary $out/timing.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $out/worst_paths.txt
report_checks -path_delay min -corner ff -digits 1 >> $out/worst_paths.txt
report_wire_length -detailed_route -summary

if {$violations} {
    puts "detail_route: WARNING $violations router violations remain, see drc.rpt"
}
