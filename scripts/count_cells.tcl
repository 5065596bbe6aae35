if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    puts "count_cells: FAIL no readable database in CHECK_DB"
    exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "count_cells: FAIL $::env(CHECK_DB) cannot be read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "count_cells: FAIL $::env(CHECK_DB) holds no block"
    exit 1
}

# cells that the tools add, by the names that they give them
# the patterns are tried in order, before the names that synthesis gave, because clock tree buffers
# of a gated clock carry the hierarchical name of their net (clkbuf_0_u_left_path.gen_state\[3\].state_clock),
# and an sram's own clock buffer carries the macro's name (u_path_u.u_bank0_narrow.u_macro_clock_buffer).
set tool_kinds {
    port_buffer   {^(input|output)[0-9]+$}
    port_buffer   {^(input|output)_}
    clock_tree    {^(clkbuf_|clkload[0-9]+$|delaybuf_)}
    clock_tree    {^clk_port_buffer[0-9]*$}
    clock_tree    {^clk_port_gate}
    clock_tree    {_clock_buffer$}
    clock_balance {^port_balance_}
    hold          {^hold[0-9]+$}
    repair        {^(place|wire|load_slew|split|rebuffer|clone)[0-9]+$}
    repair        {^max_[a-z_]*[0-9]+$}
    scan_out_gate {^scan_chain[0-9]+_gate$}
}
set kinds {port_buffer clock_tree clock_balance hold repair scan_out_gate logic scan_flop clock_gate other_sequential other}

set counts {}
set areas {}
foreach kind [concat $kinds tap fill macro] {
    dict set counts $kind 0
    dict set areas $kind 0.0
}
set dbu [$block getDbUnitsPerMicron]
set unknown {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

    set kind ""
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $master_name]} {
        set kind tap
    } elseif {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        set kind fill
    }
    if {$kind ne ""} {
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
        continue
    }

    foreach {candidate pattern} $tool_kinds {
        if {[regexp $pattern $name]} {
            set kind $candidate
            break
        }
    }

    # synthesis names: a hierarchical path, a register, or the driven net joined to the cell name
    if {$kind eq "" && ([string first . $name] >= 0 || [string match *_ASAP7_75t_* $name] || [regexp {_reg($|_|\\)} $name])} {
        if {[string match SDF* $master_name]} {
            set kind scan_flop
        } elseif {[string match ICG* $master_name]} {
            set kind clock_gate
        } elseif {[$master isSequential] || [regexp {^(DFF|DHL|DLL)} $master_name]} {
            set kind other_sequential
        } else {
            set kind logic
        }
    }

    if {$kind eq ""} {
        set kind other
        if {[llength $unknown] < 5} {
            lappend unknown "$name ($master_name)"
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set cells 0
set cell_area 0.0
foreach kind $kinds {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
}
if {!$cells} {
    puts "count_cells: FAIL no standard cells in $::env(CHECK_DB)"
    exit 1
}

# report, with areas in um2
set lines [list [list cells $cells [format %.2f $cell_area]]]
foreach kind [concat $kinds tap fill macro] {
    lappend lines [list $kind [dict get $counts $kind] [format %.2f [dict get $areas $kind]]]
}
foreach line $lines {
    puts [format "count_cells: %-16s %7d %12s" {*}$line]
}
foreach example $unknown {
    puts "count_cells: other, for example $example"
}

if {[info exists ::env(CELLS_OUT)] && $::env(CELLS_OUT) ne ""} {
    set channel [open $::env(CELLS_OUT) w]
    puts $channel "kind,count,area_um2"
    foreach line $lines {
        puts $channel [join $line ,]
    }
    close $channel
}
