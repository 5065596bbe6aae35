# the kit's libraries time some pins from an output, which the timer ignores
suppress_message STA 1212
set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set libs $::env(LIB_DIR)

read_db $::env(FINAL_DB)

# one corner per session
# with several corners loaded, the fast view gets the slow corner's delays and hides hold misses at the top
define_corners $corner
set suffix [string toupper $corner]
foreach lib [lsort [glob $libs/asap7sc7p5t_*_${suffix}_*.lib]] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $libs/fakeram_256x128.lib
read_liberty -corner $corner $libs/fakeram_256x64.lib

# parasitics before the constraints
# at_mean_arrival picks its reference register while the constraints are read, so it must see the extracted wires as sign-off does
read_spef $::env(SPEF)
set ::clock_tree_built 1

# constraints of one mode, resolved
# write_sdc turns each at_mean_arrival into the reference pin that it picked at this corner, so the file needs nothing from the installation
if {[info exists ::env(VIEW_MODE)]} {
    read_sdc $::env(CONSTRAINTS_DIR)/$::env(VIEW_MODE).sdc
    set sdc $out/$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp $sdc

    # write_sdc leaves out the units, and a reader that assumes ns would take every budget a thousand times too long
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set channel [open $sdc w]
    puts -nonewline $channel "set_units -time ps -capacitance fF\n$text"
    close $channel
    exit
}

# constraints without the input driver
# a driving cell on the clock port is counted into every arc of the model, so the top would see each arc 25 ps late
set channel [open $::env(CONSTRAINTS_DIR)/func.sdc]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" $line]} {
        lappend kept $line
    }
}
set model_sdc $out/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $model_sdc
file delete $model_sdc

write_timing_model -library_name chondrite_ofe_$corner -cell_name chondrite_ofe $out/chondrite_ofe_$corner.lib

# where the budgets start
# The model cannot hold the reference register, so its arrival from an ideal edge at the clock pin is written beside it.
# The timer counts a budget from the late arrival, for outputs too.
set_cmd_units -time ps
set channel [open $out/clock_arrival_$corner.txt w]
puts $channel "clock reference_pin late_ps early_ps"
foreach clock {clk hclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $channel [format "%s %s %.1f %.1f" $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $channel

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/chondrite_ofe.lef
}
