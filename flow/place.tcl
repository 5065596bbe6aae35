source $::env(FLOW_SCRIPTS)/setup.tcl
set out $::env(STAGE_DIR)
file delete $out/electrical.txt

read_db $::env(GLOBAL_PLACE_DB)
read_constraints func
set_wire_estimates

# port buffers
# every port that switches gets a buffer of its own next to the pin. buffer_ports skips the test inputs, which this
# mode holds by case analysis but which switch in shift, so any input that still reaches more than a buffer gets one here.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk hclk}} continue
    set loads [[$port getNet] getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name input_${name} -net_name input_${name}_buffered
    puts "place: buffer on [$port getName]"
}
# buffer_ports leaves out the scan outputs too, whose last chain flop drives the pin
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set net [$port getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[llength $drivers] != 1 || [string match TIE* [lindex $drivers 0]]} continue
    if {[string match BUF* [lindex $drivers 0]] && [llength [$net getITerms]] == 1} continue
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name output_${name} -net_name output_${name}_buffered
    puts "place: buffer on [$port getName]"
}

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_summary $out/timing_before_repair.txt

# repair at both corners
# SLVT joins the candidates for repair only, and the share is reported against the limit.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFF* DHL* DLL*}
# every test input switches in shift, so the nets of scan_in, scan_en, test_mode, the chains and scan_out are
# repaired with the case analysis lifted; held at 0 they show the repair no transition at all
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
report_electrical $out/electrical.txt "func, test inputs free"
set_case_analysis 0 $test_inputs
# setup margins by stage follow the plan's repair margins
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
# hold is left to the clock tree stage, since against ideal clocks it only pads paths that the tree changes anyway
detailed_placement
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
check_constraints
report_summary $out/timing.txt
report_electrical $out/electrical.txt func
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $out/worst_paths.txt
report_checks -path_delay max -corner ss -fields {slew cap} -digits 1 >> $out/worst_paths.txt
report_checks -path_delay min -corner ff -digits 1 >> $out/worst_paths.txt

set counts {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
    dict incr counts all
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
}
set slvt [expr {[dict exists $counts slvt] ? [dict get $counts slvt] : 0}]
set share [format "cells %d, slvt %d (%.1f%%, limit 32%%)" [dict get $counts all] $slvt [expr {100.0 * $slvt / [dict get $counts all]}]]
puts "place: $share"
set channel [open $out/cells.txt w]
puts $channel $share
close $channel

write_db $out/chondrite_ofe.odb
read_constraints shift
estimate_parasitics -placement
report_electrical $out/electrical.txt shift

# picture of the placed design
save_image -resolution 0.25 $out/layout.png
