# run 27's trial form of the second-level split, sourced by the trial scripts that runs/27_trial.sh writes; the flow
# has it as split_upper_clock_branches in flow/backend.tcl
proc split_upper_branches {span_um {count 0} {reach 0.5} {regexp_pattern {^clkbuf_2_\d+_\d+_clk_trunk\d+$}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[regexp $regexp_pattern [$inst getName]]} { lappend drivers $inst }
    }
    set clones 0
    foreach inst $drivers {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set loads {}
        set registers 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            if {[string match clkload* [$load getName]]} continue
            if {![string match clkbuf_* [$load getName]] && ![string match ICG* [[$load getMaster] getName]]} { incr registers; continue }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {$registers || [llength $loads] < 2} continue
        set parts [split_sinks $loads $span $count]
        if {[llength $parts] < 2} continue
        set master [$inst getMaster]
        lassign [$inst getLocation] from_x from_y
        set index 0
        foreach part $parts {
            set sum_x 0; set sum_y 0
            foreach load $part { incr sum_x [lindex $load 1]; incr sum_y [lindex $load 2] }
            set to_x [expr {$sum_x / double([llength $part]) - [$master getWidth] / 2.0}]
            set to_y [expr {$sum_y / double([llength $part]) - [$master getHeight] / 2.0}]
            set x [expr {round($from_x + $reach * ($to_x - $from_x))}]
            set y [expr {round($from_y + $reach * ($to_y - $from_y))}]
            if {$index == 0} { set driver $inst } else {
                set name "[$inst getName]_upper$index"
                while {[$block findInst $name] ne "NULL"} { append name _ }
                set driver [odb::dbInst_create $block $master $name]
                [$driver findITerm A] connect [[$inst findITerm A] getNet]
                set part_net [odb::dbNet_create $block "${name}_net"]
                $part_net setSigType CLOCK
                [$driver findITerm Y] connect $part_net
                foreach load $part { set iterm [lindex $load 0]; $iterm disconnect; $iterm connect $part_net }
                incr clones
            }
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            incr index
        }
    }
    puts [format "split_upper_branches: %d clones for level-2 gate-tree buffers whose loads span more than %.0f um" $clones $span_um]
}
