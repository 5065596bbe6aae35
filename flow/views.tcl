# the kit's libraries time some pins from an output, which the timer ignores
suppress_message STA 1212
set_thread_count 8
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
set channel [open $out/func_$corner.sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $out/func_$corner.sdc
read_spef $::env(SPEF)

write_timing_model -library_name chondrite_ofe_$corner -cell_name chondrite_ofe $out/chondrite_ofe_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/chondrite_ofe.lef
}
