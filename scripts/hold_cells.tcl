if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    puts "hold_cells: FAIL no readable database in CHECK_DB"
    exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "hold_cells: FAIL $::env(CHECK_DB) cannot be read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "hold_cells: FAIL $::env(CHECK_DB) holds no block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# hold cells by the name that the resizer gives them, as count_cells counts them
set hold_pattern {^hold[0-9]+$}
set hold_cells {}
set misnamed {}
set rebuffered {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp $hold_pattern [$inst getName]]} {
        lappend hold_cells $inst
    } elseif {[string match HB* $master_name] && [regexp {^(rebuffer|wire)[0-9]+$} [$inst getName]]} {
        # setup repair may rebuffer a net, and design repair buffer a long wire, with a delay cell once they are free
        # for hold repair; that cell is a repair buffer, counted as repair by the cell count
        lappend rebuffered $inst
    } elseif {[string match HB* $master_name]} {
        lappend misnamed "[$inst getName] ($master_name)"
    }
}
if {[llength $rebuffered]} {
    set area 0.0
    foreach inst $rebuffered {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    }
    puts [format "hold_cells: note %d delay cells placed by repair (rebuffer<N>, wire<N>), %.2f um2, are not hold cells" [llength $rebuffered] $area]
}

# a delay cell under another name would be missing from every figure below
if {[llength $misnamed]} {
    foreach cell [lrange $misnamed 0 9] {
        puts "hold_cells: FAIL delay cell $cell is not named hold<N>"
    }
    puts "hold_cells: FAIL [llength $misnamed] delay cells are not named hold<N>"
    exit 1
}
if {![llength $hold_cells]} {
    puts "hold_cells: FAIL no hold cell in $::env(CHECK_DB)"
    exit 1
}

proc is_hold {inst} {
    return [regexp $::hold_pattern [$inst getName]]
}

proc is_buffer {inst} {
    return [expr {[is_hold $inst] || [string match BUF* [[$inst getMaster] getName]]}]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return ""
    }
    return $net
}

proc single_pin {inst io_type} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $io_type && [signal_net $iterm] ne ""} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# back through buffers, inverters and hold cells to the pin that drives the chain
# returns the kind of that pin, its name and the number of hold cells in series up to the given one
proc chain_start {inst} {
    set series 1
    set seen [dict create $inst 1]
    while {1} {
        set input [single_pin $inst INPUT]
        if {$input eq ""} {
            return [list undriven [$inst getName] $series]
        }
        set net [signal_net $input]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $series]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list undriven [$net getName] $series]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $seen $inst]} {
            return [list loop [pin_name $driver] $series]
        }
        dict set seen $inst 1
        if {[is_buffer $inst] || [is_inverter $inst]} {
            if {[is_hold $inst]} {
                incr series
            }
            continue
        }
        if {[$master isBlock]} {
            return [list macro [pin_name $driver] $series]
        }
        if {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            return [list register [pin_name $driver] $series]
        }
        return [list logic [pin_name $driver] $series]
    }
}

# forward through buffers and hold cells to the pins that the chain feeds
proc chain_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    set seen [dict create $inst 1]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set output [single_pin $inst OUTPUT]
        if {$output eq ""} {
            continue
        }
        set net [signal_net $output]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                if {![dict exists $seen $load]} {
                    dict set seen $load 1
                    lappend queue $load
                }
                continue
            }
            set master [$load getMaster]
            if {[$master isBlock]} {
                lappend sinks [list macro [pin_name $iterm]]
            } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list scan_in [pin_name $iterm]]
            } else {
                lappend sinks [list pin [pin_name $iterm]]
            }
        }
    }
    return $sinks
}

# classes
set classes {input_port sram_input scan_si register_to_register}
foreach class $classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
set masters {}
set master_area {}
set port_cells {}
set port_series {}
set rows {}
set undecided {}

foreach inst $hold_cells {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [chain_start $inst] start_kind start series
    set sinks [chain_sinks $inst]
    set sink_kinds [lmap sink $sinks {lindex $sink 0}]

    set class ""
    if {$start_kind eq "port"} {
        set class input_port
    } elseif {$start_kind in {register logic macro}} {
        if {"macro" in $sink_kinds} {
            set class sram_input
        } elseif {"scan_in" in $sink_kinds} {
            set class scan_si
        } elseif {$start_kind ne "macro"} {
            set class register_to_register
        }
    }
    if {$class eq ""} {
        lappend undecided "[$inst getName] from $start_kind $start to [llength $sinks] pins"
        continue
    }

    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    dict incr masters [$master getName]
    dict set master_area [$master getName] $area
    if {$class eq "input_port"} {
        dict incr port_cells $start
        if {![dict exists $port_series $start] || [dict get $port_series $start] < $series} {
            dict set port_series $start $series
        }
    }
    # the csv names the pin that decided the class, else the first one
    set sink [lindex $sinks 0 1]
    if {$class eq "sram_input"} {
        set sink [lindex [lsearch -inline -index 0 $sinks macro] 1]
    } elseif {$class eq "scan_si"} {
        set sink [lindex [lsearch -inline -index 0 $sinks scan_in] 1]
    }
    lappend rows [list [$inst getName] [$master getName] $class [format %.4f $area] $start $sink [llength $sinks]]
}

if {[llength $undecided]} {
    foreach cell [lrange $undecided 0 9] {
        puts "hold_cells: FAIL no class for $cell"
    }
    puts "hold_cells: FAIL [llength $undecided] hold cells without a class"
    exit 1
}

# report by class
set total 0
set total_area 0.0
foreach class $classes {
    puts [format "hold_cells: %s %d %.2f" $class [dict get $counts $class] [dict get $areas $class]]
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "hold_cells: total %d %.2f" $total $total_area]

# by master
foreach name [lsort [dict keys $masters]] {
    set count [dict get $masters $name]
    puts [format "hold_cells: master %s %d %.2f" $name $count [expr {$count * [dict get $master_area $name]}]]
    if {![string match HB* $name]} {
        puts "hold_cells: note $count hold cells were resized to $name after insertion"
    }
}

# input ports
set inputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
        incr inputs
    }
}
set ports [lsort -stride 2 -index 1 -integer -decreasing $port_cells]
puts "hold_cells: input ports with delay cells [dict size $port_cells] of $inputs inputs"
if {[dict size $port_cells]} {
    puts "hold_cells: most delay cells on one input port [lindex $ports 1]"
    set longest 0
    dict for {port series} $port_series {
        set longest [expr {max($longest, $series)}]
    }
    puts "hold_cells: most delay cells in series from one input port $longest"
    foreach {port cells} [lrange $ports 0 19] {
        puts "hold_cells: input port $port $cells cells, [dict get $port_series $port] in series"
    }
}

if {[info exists ::env(CELLS_OUT)] && $::env(CELLS_OUT) ne ""} {
    set channel [open $::env(CELLS_OUT) w]
    puts $channel "cell,master,class,area_um2,start,sink,sinks"
    foreach row $rows {
        puts $channel [join $row ,]
    }
    close $channel
}
