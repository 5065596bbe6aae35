source $::env(FLOW_SCRIPTS)/setup.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(SYNTH_NETLIST)
link_design chondrite_ofe
set_repair_dont_use
read_constraints func

# core size
# cells, taps and macros fill half of the core, which is a 3:2 rectangle with its long edges north and south.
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
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2, computed core %.3f x %.3f um" $cell_area $macro_area $tap_estimate $core_width $core_height]

# frozen outline
# from the RTL freeze on, the core is the one that the computation above gave for the frozen netlist (4,305 sites by 574 rows).
# a netlist whose computed core differs by more than 2% in area stops here, since the floorplan would then need a new decision.
set frozen_width 232.470
set frozen_height 154.980
set drift [expr {abs($core_width * $core_height / ($frozen_width * $frozen_height) - 1.0)}]
if {$drift > 0.02} {
    error [format "floorplan: computed core differs from the frozen outline by %.1f%%" [expr {100 * $drift}]]
}
set core_width $frozen_width
set core_height $frozen_height
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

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
# a bank column holds the 256x64 above the 256x128, with a row halo at each end, in a 130 um middle band.
# the south band keeps the input registers and cost units near their pins, and the north band takes the rest.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo 2.0
set wide_height 84.0
set column_width 16.72
set middle_band [expr {$wide_height + 42.0 + 2 * $halo}]
set south_band 10.0
set middle_bottom [expr {$core_bottom + $south_band}]
set north_band [expr {$core_top - $middle_bottom - $middle_band}]
puts [format "floorplan: south band %.1f um, middle band %.1f um, north band %.1f um" $south_band $middle_band $north_band]

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# macro rows
# the macros' signal pins lie on m4 at 0.060 um plus multiples of 0.288 um from their origin, so a macro whose origin is
# a multiple of 0.048 um has them on the m4 tracks; 2.16 um is the least multiple of both that and the 0.27 um row.
set macro_pitch_y 2.16

proc place_column {path bank x orientation} {
    global block middle_bottom halo wide_height site_width macro_pitch_y dbu
    set wide_y [snap_up [expr {$middle_bottom + $halo}] $macro_pitch_y]
    foreach {kind y} [list wide $wide_y narrow [snap_up [expr {$wide_y + $wide_height}] $macro_pitch_y]] {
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
    }
}

set channels {u_path_ul 26.0 u_path_u 22.0 u_path_ur 22.0}
set present {}
foreach {path channel} $channels {
    foreach inst $macros {
        if {[string match "*${path}.*" [$inst getName]]} {
            lappend present $path
            break
        }
    }
}
set sandwich_width [dict create]
foreach {path channel} $channels {
    dict set sandwich_width $path [expr {2 * $column_width + $channel}]
}
set placed {}
if {"u_path_ul" in $present} {
    set x $core_left
    place_column u_path_ul 0 $x MY
    place_column u_path_ul 1 [expr {$x + $column_width + 26.0}] R0
    lappend placed u_path_ul
}
if {"u_path_u" in $present} {
    set x [expr {($core_left + $core_right) / 2 - [dict get $sandwich_width u_path_u] / 2}]
    place_column u_path_u 0 $x MY
    place_column u_path_u 1 [expr {$x + $column_width + 22.0}] R0
    lappend placed u_path_u
}
if {"u_path_ur" in $present} {
    set x [expr {$core_right - [dict get $sandwich_width u_path_ur]}]
    place_column u_path_ur 0 $x MY
    place_column u_path_ur 1 [expr {$x + $column_width + 22.0}] R0
    lappend placed u_path_ur
}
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
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        error "floorplan: macro [$inst getName] is off the placement grid"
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
# pins on the north and south edges use m3 and m5, those on the west and east edges m4 and m6.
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

# flow output east of centre, ahb-lite west of centre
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
set centre [expr {$margin + $core_width / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $centre [expr {$margin + $core_width}]] -pin_names $flow_names
set_io_pin_constraint -region [format "top:%.3f-%.3f" $margin $centre] -pin_names $ahb_names

# test ports on the short edges
set west_names {test_mode scan_en}
set east_names {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend west_names "scan_in\[$bit\]"
    lappend east_names "scan_out\[$bit\]"
}
set_io_pin_constraint -region left:* -pin_names $west_names
set_io_pin_constraint -region right:* -pin_names $east_names

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 0.144 -corner_avoidance 2.0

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
