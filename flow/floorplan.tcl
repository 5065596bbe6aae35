source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(LEVEL_SETTINGS)
set out $::env(STAGE_DIR)

read_verilog $::env(SYNTH_NETLIST)
link_design chondrite_ofe
set_repair_dont_use
read_constraints func

# outline
# cells, taps and macros fill half of a core that is a 3:2 rectangle with its long edges north and south. the die is the
# 3:2 rectangle of the area of that core with a margin of eight rows on every side, its width a whole number of sites.
# the core keeps the margin at the west and south edges and takes whole sites and rows inside the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    # flops are counted at the size of the scan twin that replaces them below
    if {[regexp {^DFF([HL])QNx1_ASAP7_75t_(L|SL)$} [$master getName] -> edge flavour] && ![string match *u_reset_sync.sync_q* [$inst getName]]} {
        set twin [[ord::get_db] findMaster SDF${edge}x1_ASAP7_75t_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
if {$site eq "NULL"} {
    foreach lib [[ord::get_db] getLibs] {
        if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_distance 25.0
set margin [expr {8 * $row_height}]

set utilization 0.50
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_height [expr {sqrt($core_area / 1.5)}]
    set core_width [expr {1.5 * $core_height}]
    set rows [expr {int($core_height / $row_height)}]
    set tap_estimate [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
    set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
}
set core_height [expr {sqrt($core_area / 1.5)}]
set core_width [expr {1.5 * $core_height}]
set die_area [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]
set die_width [expr {round(sqrt(1.5 * $die_area) / $site_width) * $site_width}]
set die_height [expr {round($die_area / $die_width * $dbu) / double($dbu)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2, computed die %.3f x %.3f um (%.1f um2)" $cell_area $macro_area $tap_estimate $die_width $die_height $die_area]

# frozen outline
# from the RTL freeze on, the die is the one that the computation above gave for the level's frozen netlist.
# a netlist whose computed die differs by more than 2% in area stops here, since the floorplan would then need a new decision.
set drift [expr {abs($die_width * $die_height / ($frozen_die_width * $frozen_die_height) - 1.0)}]
if {$drift > 0.02} {
    error [format "floorplan: computed die differs from the frozen outline by %.1f%%" [expr {100 * $drift}]]
}
set die_width $frozen_die_width
set die_height $frozen_die_height
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2, aspect %.5f), core %.3f x %.3f um" $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# routing tracks on m1 to m7
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# macro sandwiches
# a bank column holds the 256x64 on top of the 256x128, with a row halo at each end. each sandwich is a channel between
# its two columns, whose pins face the channel. the sandwiches are packed against the west and east edges in the level's
# order, back to back at their pinless column sides with both halos between them, and the centre between the two packs
# holds the left path, selection, fallback, conversion and the output queue.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo 2.0
set wide_height 84.0
set column_width 16.72
set south_band 10.0

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# macro rows
# the macros' signal pins lie on m4 at 0.060 um plus multiples of 0.288 um from their origin, so a macro whose origin is
# a multiple of 0.048 um has them on the m4 tracks. the lower macro sits on 2.16 um, the least multiple of that and the
# 0.27 um row. the upper one stands five m4 pitches above it: abutted, its lowest m4 pin broke the spacing rule against
# the lower macro's obstruction, a marker in every column that the router could not clear.
set macro_pitch_y 2.16
set macro_gap 0.24
set wide_y [snap_up [expr {$core_bottom + $south_band + $halo}] $macro_pitch_y]
set narrow_y [expr {$wide_y + $wide_height + $macro_gap}]
puts [format "floorplan: macro columns from y %.2f to %.2f um in core coordinates" [expr {$wide_y - $core_bottom}] [expr {$narrow_y + 42.0 - $core_bottom}]]

proc place_column {path bank x orientation} {
    global block site_width wide_y narrow_y dbu
    foreach {kind y} [list wide $wide_y narrow $narrow_y] {
        set pattern "*${path}.u_bank${bank}_${kind}.u_macro"
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "floorplan: [llength $found] macros match $pattern"
        }
        set inst [lindex $found 0]
        $inst setOrient $orientation
        $inst setLocation [expr {round([snap_down $x $site_width] * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %s at x %.3f y %.3f um (core), %s" [$inst getName] [expr {[snap_down $x $site_width] - $::core_left}] [expr {$y - $::core_bottom}] $orientation]
    }
}

set paths {}
foreach inst $macros {
    if {[regexp {^(.*u_path_u[lr]?)\.} [$inst getName] -> path] && $path ni $paths} {
        lappend paths $path
    }
}
if {[lsort $paths] ne [lsort [lmap sandwich $sandwiches {lindex $sandwich 0}]]} {
    error "floorplan: the level has sandwiches for [lsort [lmap sandwich $sandwiches {lindex $sandwich 0}]], the netlist has macros of [lsort $paths]"
}
set west $core_left
set east $core_right
set sandwich_left {}
foreach sandwich $sandwiches {
    lassign $sandwich path channel_width side
    set sandwich_width [expr {2 * $column_width + $channel_width}]
    if {$side eq "west"} {
        set left $west
        set west [expr {$left + $sandwich_width + 2 * $halo}]
    } else {
        set left [expr {$east - $sandwich_width}]
        set east [expr {$left - 2 * $halo}]
    }
    dict set sandwich_left $path $left
    place_column $path 0 $left MY
    place_column $path 1 [expr {$left + $column_width + $channel_width}] R0
}
set centre_left [expr {$west - 2 * $halo}]
set centre_right [expr {$east + 2 * $halo}]
puts [format "floorplan: centre x %.3f to %.3f um (core), %.3f um wide" [expr {$centre_left - $core_left}] [expr {$centre_right - $core_left}] [expr {$centre_right - $centre_left}]]
foreach inst $macros {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [$inst getName] belongs to no sandwich"
    }
}

# macro legality
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro [$inst getName] leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
        error "floorplan: macro [$inst getName] is off the site grid"
    }
    if {[string match *_wide.u_macro [$inst getName]] && ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        error "floorplan: macro [$inst getName] is off the row grid"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[[$pin_box getTechLayer] getName] ne "M4"} continue
                set centre_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
                if {($centre_y - round(0.012 * $dbu)) % round(0.048 * $dbu)} {
                    error "floorplan: pin [$iterm getName] of [$inst getName] lies off the m4 tracks"
                }
            }
        }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# rows, endcaps and taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# pins
# pins on the north and south edges use m3 and m5.
set candidate_slots 33
set slot_width [expr {$core_width / $candidate_slots}]
proc bottom_region {first_slot last_slot} {
    global margin slot_width
    return [format "bottom:%.3f-%.3f" [expr {$margin + $first_slot * $slot_width}] [expr {$margin + ($last_slot + 1) * $slot_width}]]
}

# candidate k sits under its cost unit, the pixel's own fields in the middle
for {set k 0} {$k < 24} {incr k} {
    set slot [expr {$k < 12 ? $k : $k + 9}]
    set low [expr {24 + 24 * $k}]
    set names {}
    for {set bit $low} {$bit < $low + 24} {incr bit} {
        lappend names "cand_data\[$bit\]"
    }
    set_io_pin_constraint -region [bottom_region $slot $slot] -pin_names $names
}
set names {cand_valid cand_ready clk rst_n}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend names "cand_data\[$bit\]"
}
for {set bit 600} {$bit < 900} {incr bit} {
    lappend names "cand_data\[$bit\]"
}
set_io_pin_constraint -region [bottom_region 12 20] -pin_names $names

# flow output over the level's share of the centre, ahb-lite over the westmost sandwich
set flow_names {}
set ahb_names {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(flow_valid|flow_ready|flow_data)(\[|$)} $name]} {
        lappend flow_names $name
    }
    if {[regexp {^(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp|irq)(\[|$)} $name]} {
        lappend ahb_names $name
    }
}
lassign $flow_span flow_from flow_to
set flow_left [expr {$centre_left + $flow_from * ($centre_right - $centre_left)}]
set flow_right [expr {$centre_left + $flow_to * ($centre_right - $centre_left)}]
# the flow pins are spread evenly, in bit order, over their span, because the pin placer packs them into its west end
# before any cell has a place, and the output queue then spreads east of them
set flow_names [lsort -dictionary $flow_names]
set flow_step [expr {($flow_right - $flow_left - 2.0) / ([llength $flow_names] - 1)}]
set index 0
foreach name $flow_names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    set pitch [expr {$layer eq "M5" ? 0.048 : 0.036}]
    set offset [expr {$layer eq "M5" ? 0.012 : 0.009}]
    set x [expr {round(($flow_left + 1.0 + $index * $flow_step - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_height - 0.05}]] -force_to_die_boundary
    incr index
}
set west_sandwich [lindex $sandwiches 0]
set west_sandwich_right [expr {[dict get $sandwich_left [lindex $west_sandwich 0]] + 2 * $column_width + [lindex $west_sandwich 1]}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $core_left $west_sandwich_right] -pin_names $ahb_names

# test ports on the short edges, on m6 above the bank columns
# chains start in the south band, so the scan inputs sit low on the west edge, and the fabric chain's input high by the register file
set west_names {test_mode scan_en}
set south_west_names {}
set east_names {}
for {set bit 0} {$bit < 16} {incr bit} {
    if {$bit < 15} {
        lappend south_west_names "scan_in\[$bit\]"
    } else {
        lappend west_names "scan_in\[$bit\]"
    }
    lappend east_names "scan_out\[$bit\]"
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" $core_bottom [expr {$core_bottom + 40.0}]] -pin_names $south_west_names
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$core_top - 40.0}] $core_top] -pin_names $west_names
set_io_pin_constraint -region right:* -pin_names $east_names

# m6 alone on the short edges, which carry only the test ports
place_pins -hor_layers {M6} -ver_layers {M3 M5} -min_distance 0.144 -corner_avoidance 2.0

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 9.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut pitch between m6 and m7 breaks the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# the m5 straps cross the macros and join their m4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# M5 straps that end on a macro edge leave a few m4 pins without a via there, which is expected
suppress_message PDN 110
pdngen
check_supplies
# the block has no supply pins yet, its feed points are given to signoff below
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# feed points on the m7 straps
# every second strap of each net gets a point every 18 um, which gives signoff a regular array about 20 um apart.
set sources [open $out/power_sources.toml w]
puts $sources "# generated by flow/floorplan.tcl at the frozen outline: feed points on the M7 straps, about 18 um apart"
puts $sources "# make power-sources copies it into signoff/, and make check-power-sources compares the two"
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    # points stay within each strap's own length, which ends at the last M6 crossing below the core edge
    set points {}
    for {set index 0} {$index < [llength $straps]} {incr index 2} {
        lassign [lindex $straps $index] x bottom top
        for {set y [expr {$bottom / double($dbu) + 9.0}]} {$y < $top / double($dbu)} {set y [expr {$y + 18.0}]} {
            lappend points [format {["M7", %.3f, %.3f]} [expr {$x / double($dbu)}] $y]
        }
    }
    if {![llength $points]} {
        error "floorplan: no m7 strap on $net_name"
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# scan flops
# every functional flop becomes its scan twin, except the two stages of the core reset synchronizer.
# the twin has more pins, so each flop is rebuilt under its own name rather than swapped in place.
set swapped 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx1_ASAP7_75t_(L|SL)$} $master_name -> edge flavour]} continue
    set name [$inst getName]
    if {[string match *u_reset_sync.sync_q* $name]} continue
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x1_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flops rebuilt as scan flops"
global_connect

write_db $out/chondrite_ofe.odb
