set failures 0

proc report {message} {
    puts "check_floorplan: $message"
}

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set level $::env(CHECK_LEVEL)

# the plan's sandwiches by level, west to east as packed: path instance, channel width in um, core edge
# and the share of the centre's width under the flow pins
set plans {
    chondrite_ofe {
        sandwiches {{u_path_u 36.0 west} {u_path_ur 36.0 east}}
        flow {0.5 1.0}
    }
    chondrite_ofe_p4 {
        sandwiches {{gen_up_left.u_path_ul 42.0 west} {u_path_u 36.0 west} {u_path_ur 36.0 east}}
        flow {0.0 1.0}
    }
}
if {![dict exists $plans $level]} {
    error "check_floorplan: no plan for level $level"
}
set sandwiches [dict get $plans $level sandwiches]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# area of a box inside a window given in core microns
proc overlap {box left bottom right top} {
    global core
    set x0 [expr {max([$box xMin], [$core xMin] + [to_dbu $left])}]
    set x1 [expr {min([$box xMax], [$core xMin] + [to_dbu $right])}]
    set y0 [expr {max([$box yMin], [$core yMin] + [to_dbu $bottom])}]
    set y1 [expr {min([$box yMax], [$core yMin] + [to_dbu $top])}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return 0.0
    }
    return [expr {($x1 - $x0) * double($y1 - $y0)}]
}

proc box_area {box} {
    return [expr {[$box getDX] * double([$box getDY])}]
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# utilization of cells, taps and macros
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
report [format "utilization %.1f%% of a %.3f x %.3f um core" $utilization $core_width $core_height]
# the die is 3:2 within the placement grid: its width is within one site of 1.5 times its height
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_excess [expr {$die_width - 1.5 * $die_height}]
report [format "die %.3f x %.3f um, aspect %.5f, width less 1.5 x height %+.3f um" $die_width $die_height [expr {$die_width / $die_height}] $die_excess]
if {abs($die_excess) > $site_width} {
    fail [format "die %.3f x %.3f um is not 3:2 within a site: width less 1.5 x height is %+.3f um" $die_width $die_height $die_excess]
}
if {$stage eq "global_place" && abs($utilization - 50.0) > 3.0} {
    fail [format "utilization %.1f%% before repair is not about 50%%" $utilization]
}

# sandwich geometry
# the lower macro takes the first step of the macro grid that leaves at least a 10 um south band under its halo,
# and the grid is the least common multiple of the row height and the m4 pitch, so that the macro pins lie on the tracks.
set halo 2.0
set south_band 10.0
set wide_master [[ord::get_db] findMaster fakeram_256x128]
set narrow_master [[ord::get_db] findMaster fakeram_256x64]
if {$wide_master eq "NULL" || $narrow_master eq "NULL"} {
    error "check_floorplan: the database lacks a macro master"
}
set column_width [microns [$wide_master getWidth]]
if {[$narrow_master getWidth] != [$wide_master getWidth]} {
    fail "the 256x128 and 256x64 differ in width"
}
set wide_height [microns [$wide_master getHeight]]
set narrow_height [microns [$narrow_master getHeight]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set macro_grid [microns [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]]

# sandwiches are packed against their edge, back to back with both halos between them
set sandwich_left {}
set sandwich_width {}
set channel_of {}
set west 0.0
set east $core_width
foreach sandwich $sandwiches {
    lassign $sandwich path channel side
    set width [expr {2 * $column_width + $channel}]
    if {$side eq "west"} {
        set left $west
        set west [expr {$left + $width + 2 * $halo}]
    } else {
        set left [expr {$east - $width}]
        set east [expr {$left - 2 * $halo}]
    }
    dict set sandwich_left $path $left
    dict set sandwich_width $path $width
    dict set channel_of $path $channel
}
set centre_left [expr {$west - 2 * $halo}]
set centre_right [expr {$east + 2 * $halo}]
set wide_y [expr {ceil(($south_band + $halo) / $macro_grid - 1e-9) * $macro_grid}]
# the upper macro stands five m4 pitches above the lower one, clear of its obstruction
set narrow_y [expr {$wide_y + $wide_height + 5 * [microns $m4_pitch]}]
set band_bottom [expr {$wide_y - $halo}]
set band_top [expr {$narrow_y + $narrow_height + $halo}]
report [format "column %.2f um, halo %.1f um, centre x %.3f to %.3f um" $column_width $halo $centre_left $centre_right]
report [format "macro grid %.2f um, 256x128 at y %.3f, 256x64 at y %.3f, column band y %.3f to %.3f um" $macro_grid $wide_y $narrow_y $band_bottom $band_top]
if {$band_top > $core_height} {
    fail "the column band leaves the core"
}
set expected_x {}
dict for {path left} $sandwich_left {
    dict set expected_x $path 0 $left
    dict set expected_x $path 1 [expr {$left + $column_width + [dict get $channel_of $path]}]
    report [format "%s sandwich x %.3f to %.3f um, channel %.2f um, bank 0 at %.3f (MY), bank 1 at %.3f (R0)" $path $left [expr {$left + [dict get $sandwich_width $path]}] [dict get $channel_of $path] $left [dict get $expected_x $path 1]]
}

# macro columns
# the floorplan snaps a column to the site grid, so a macro may sit up to one site from its column.
set found {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^(.*u_path_u[lr]?)\.u_bank([01])_(wide|narrow)\.u_macro$} $name -> path bank kind] || ![dict exists $sandwich_left $path]} {
        fail "macro $name belongs to no sandwich of the plan"
        continue
    }
    dict set found $path $bank $kind $inst
    set box [$inst getBBox]
    set x [microns [expr {[$box xMin] - [$core xMin]}]]
    set y [microns [expr {[$box yMin] - [$core yMin]}]]
    set orient [$inst getOrient]
    report [format "%s at x %.3f y %.3f %s" $name $x $y $orient]
    set column_x [dict get $expected_x $path $bank]
    if {abs($x - $column_x) >= $site_width} {
        fail [format "%s is at x %.3f, not in its column at %.3f" $name $x $column_x]
    }
    set row_y [expr {$kind eq "wide" ? $wide_y : $narrow_y}]
    if {abs($y - $row_y) > 0.001} {
        fail [format "%s is at y %.3f, not %.3f" $name $y $row_y]
    }
    set expected_orient [expr {$bank == 0 ? "MY" : "R0"}]
    if {$orient ne $expected_orient} {
        fail "$name is $orient, not $expected_orient"
    }
}
foreach path [dict keys $sandwich_left] {
    foreach bank {0 1} {
        foreach kind {wide narrow} {
            if {![dict exists $found $path $bank $kind]} {
                fail "$path bank $bank lacks its $kind macro"
            }
        }
    }
}

# keep-outs around the macros
# rows must stop at the halo, and once cells are legal none may lie inside it.
set reach [to_dbu $halo]
proc in_keep_out {box macro} {
    global reach
    set mbox [$macro getBBox]
    return [expr {[$box xMax] > [$mbox xMin] - $reach && [$box xMin] < [$mbox xMax] + $reach && [$box yMax] > [$mbox yMin] - $reach && [$box yMin] < [$mbox yMax] + $reach}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        if {[in_keep_out $box $macro]} {
            fail "row [$row getName] enters the keep-out of [$macro getName]"
        }
    }
}
if {$stage ne "global_place"} {
    set intruders 0
    foreach inst $cells {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
        foreach macro $macros {
            if {[in_keep_out [$inst getBBox] $macro]} {
                incr intruders
                if {$intruders <= 5} {
                    fail "[$inst getName] lies in the keep-out of [$macro getName]"
                }
            }
        }
    }
    if {$intruders > 5} {
        fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
    }
}

# path cells in their sandwiches
# the sandwich is the column band, since the south band and the north band belong to other units.
foreach path [dict keys $sandwich_left] {
    set left [dict get $sandwich_left $path]
    set right [expr {$left + [dict get $sandwich_width $path]}]
    set total 0.0
    set inside 0.0
    foreach inst $cells {
        if {![string match "${path}.*" [$inst getName]]} continue
        set box [$inst getBBox]
        set total [expr {$total + [box_area $box]}]
        set inside [expr {$inside + [overlap $box $left $band_bottom $right $band_top]}]
    }
    if {$total == 0} {
        fail "$path has no cells"
        continue
    }
    set share [expr {100.0 * $inside / $total}]
    report [format "%s cells %.1f um2, %.1f%% inside its sandwich" $path [expr {$total / ($dbu * $dbu)}] $share]
    if {$share < 90.0} {
        fail [format "%s keeps %.1f%% of its cell area inside its sandwich, less than 90%%" $path $share]
    }
}

# region densities
proc path_label {path} {
    return [string toupper [string range [lindex [split $path .] end] 7 end]]
}
set regions [list "south band" [list 0.0 0.0 $core_width $band_bottom]]
dict for {path left} $sandwich_left {
    set channel_left [expr {$left + $column_width}]
    lappend regions "[path_label $path] channel" [list $channel_left $band_bottom [expr {$channel_left + [dict get $channel_of $path]}] $band_top]
}
lappend regions "centre" [list $centre_left $band_bottom $centre_right $core_height]
dict for {path left} $sandwich_left {
    lappend regions "north band over [path_label $path]" [list $left $band_top [expr {$left + [dict get $sandwich_width $path]}] $core_height]
}
foreach {region window} $regions {
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [overlap [$inst getBBox] {*}$window]}]
    }
    lassign $window x0 y0 x1 y1
    set window_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    report [format "%s density %.1f%%, %.0f um2 of cells in %.0f um2" $region [expr {100.0 * $area / ($dbu * $dbu) / $window_area}] [expr {$area / ($dbu * $dbu)}] $window_area]
}

# pins by side and layer
set slot_width [expr {[$core dx] / 33.0}]
set west_path [lindex $sandwiches 0 0]
lassign [dict get $plans $level flow] flow_from flow_to
set groups [dict create \
    candidate {side south layers {M3 M5}} \
    ahb [list side north layers {M3 M5} left 0.0 right [dict get $sandwich_width $west_path]] \
    flow [list side north layers {M3 M5} left [expr {$centre_left + $flow_from * ($centre_right - $centre_left)}] right [expr {$centre_left + $flow_to * ($centre_right - $centre_left)}]] \
    test {side west layers {M6}} \
    scan_out {side east layers {M6}}]
set pin_spans {}
set pin_sides {}
set pin_layers {}
set misplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set bit ""
    switch -regexp -matchvar match -- $name {
        {^cand_data\[([0-9]+)\]$} {
            set group candidate
            set bit [lindex $match 1]
        }
        {^(cand_valid|cand_ready|clk|rst_n)$} { set group candidate }
        {^(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp|irq)(\[|$)} { set group ahb }
        {^(flow_valid|flow_ready|flow_data)(\[|$)} { set group flow }
        {^(test_mode|scan_en|scan_in)(\[|$)} { set group test }
        {^scan_out(\[|$)} { set group scan_out }
        {^(VDD|VSS)$} { continue }
        default {
            fail "port $name has no side in the plan"
            continue
        }
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]]
    dict lappend pin_spans $group [expr {$side in {west east} ? $y : $x}]
    dict set pin_sides $group $side 1
    dict set pin_layers $group $layer 1
    if {$side ne [dict get $groups $group side]} {
        dict lappend misplaced $group "$name on the $side edge"
    } elseif {$layer ni [dict get $groups $group layers]} {
        dict lappend misplaced $group "$name on $layer"
    } elseif {[dict exists $groups $group left] && ($x < [dict get $groups $group left] - 0.1 || $x > [dict get $groups $group right] + 0.1)} {
        dict lappend misplaced $group [format "%s at x %.3f" $name $x]
    }
    if {$bit ne "" && $bit >= 24 && $bit < 600} {
        set candidate [expr {($bit - 24) / 24}]
        set slot [expr {$candidate < 12 ? $candidate : $candidate + 9}]
        set low [microns [expr {$slot * $slot_width}]]
        if {$x < $low - 1 || $x > $low + [microns $slot_width] + 1} {
            dict lappend misplaced $group "$name outside candidate $candidate's slot"
        }
    }
}
dict for {group rule} $groups {
    if {![dict exists $pin_spans $group]} {
        fail "no $group pins"
        continue
    }
    set positions [lsort -real [dict get $pin_spans $group]]
    set sides [lsort [dict keys [dict get $pin_sides $group]]]
    set axis [expr {$sides eq "west" || $sides eq "east" ? "y" : "x"}]
    report [format "%s pins: %d on the %s edge on %s, %s %.3f to %.3f um" $group [llength $positions] [join $sides /] [join [lsort [dict keys [dict get $pin_layers $group]]] /] $axis [lindex $positions 0] [lindex $positions end]]
    if {[dict exists $misplaced $group]} {
        set list [dict get $misplaced $group]
        fail "[llength $list] $group pins misplaced: [join [lrange $list 0 4] {, }][expr {[llength $list] > 5 ? ", ..." : ""}]"
    }
}

# output queue under the flow pins
set span_x0 Inf
set span_x1 -Inf
set span_y0 Inf
set span_y1 -Inf
foreach port [$block getBTerms] {
    if {![regexp {^(flow_valid|flow_ready|flow_data)(\[|$)} [$port getName]]} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set span_x0 [expr {min($span_x0, [$box xMin])}]
            set span_x1 [expr {max($span_x1, [$box xMax])}]
            set span_y0 [expr {min($span_y0, [$box yMin])}]
            set span_y1 [expr {max($span_y1, [$box yMax])}]
        }
    }
}
set queue_flops 0
set farthest 0.0
set far_flops 0
if {$span_x0 ne "Inf"} {
    foreach inst $cells {
        if {![string match u_output.* [$inst getName]] || ![is_flop $inst]} continue
        incr queue_flops
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set dx [expr {max($span_x0 - $x, 0.0, $x - $span_x1)}]
        set dy [expr {max($span_y0 - $y, 0.0, $y - $span_y1)}]
        set distance [microns [expr {hypot($dx, $dy)}]]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 40.0} {
            incr far_flops
        }
    }
}
if {!$queue_flops} {
    fail "no output queue flops or no flow pins"
} else {
    report [format "output queue: %d flops, farthest %.1f um from the flow pins' span" $queue_flops $farthest]
    if {$far_flops} {
        fail "$far_flops output queue flops lie more than 40 um from the flow pins' span"
    }
}

# register file in the north-west quarter
# every flop must lie wholly inside, while a few gates of the bus logic may spill over the quarter's edges.
set quarter [list 0.0 [expr {$core_height / 2.0}] [expr {$core_width / 2.0}] $core_height]
set total 0.0
set inside 0.0
set flops 0
set flops_out 0
foreach inst $cells {
    if {![string match u_regfile.* [$inst getName]]} continue
    set box [$inst getBBox]
    set area [box_area $box]
    set part [overlap $box {*}$quarter]
    set total [expr {$total + $area}]
    set inside [expr {$inside + $part}]
    if {[is_flop $inst]} {
        incr flops
        if {$part < $area} {
            incr flops_out
        }
    }
}
if {$total == 0 || !$flops} {
    fail "the register file has no cells or no flops"
} else {
    set share [expr {100.0 * $inside / $total}]
    report [format "register file: %.1f%% of %.1f um2 and %d of %d flops inside the north-west quarter" $share [expr {$total / ($dbu * $dbu)}] [expr {$flops - $flops_out}] $flops]
    if {$flops_out || $share < 90.0} {
        fail [format "the register file has %d flops and %.1f%% of its area outside the north-west quarter" $flops_out [expr {100.0 - $share}]]
    }
}

# scan chains
proc clock_of {net {depth 0}} {
    if {$depth > 16 || $net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : ""}]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && ($pin eq "" || [[$input getMTerm] getName] eq $pin)} {
                return [clock_of [$input getNet] [incr depth]]
            }
        }
    }
    return ""
}

# the instance whose pin of that name the net reaches, through any repair buffers
proc follow {net pin pattern {depth 0}} {
    if {$net eq "NULL" || $depth > 8} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq $pin && [string match $pattern $master]} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [follow [[$inst findITerm Y] getNet] $pin $pattern [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    } elseif {[string match DFF* [[$inst getMaster] getName]] && ![string match *u_reset_sync.sync_q* [$inst getName]]} {
        fail "[$inst getName] is not a scan flop"
    }
}
set lengths {clk {} hclk {}}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    while {$length < 100000} {
        set next [follow $net SI SDF*]
        if {$next eq ""} {
            break
        }
        incr length
        lappend domains [clock_of [[$next findITerm CLK] getNet]]
        set net [[$next findITerm QN] getNet]
    }
    set reaches 0
    set gate [follow $net A AND2*]
    if {$gate ne ""} {
        # placement puts a buffer between the gate and the port
        set out_net [[$gate findITerm Y] getNet]
        for {set depth 0} {$depth < 4 && $out_net ne "NULL" && !$reaches} {incr depth} {
            foreach bterm [$out_net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    set reaches 1
                }
            }
            set next_net NULL
            foreach iterm [$out_net getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set next_net [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            set out_net $next_net
        }
    }
    if {!$reaches} {
        fail "chain $chain does not reach scan_out\[$chain\] through a gate"
    }
    set expected [expr {$chain < 15 ? "clk" : "hclk"}]
    if {[lsort -unique $domains] ne $expected} {
        fail "chain $chain is clocked by [lsort -unique $domains], not $expected"
    }
    dict lappend lengths $expected $length
    incr stitched $length
    report "chain $chain on $expected, $length flops"
}
if {$stitched != $scan_flops} {
    fail "$stitched of $scan_flops scan flops are in chains"
}
set core_lengths [lsort -integer [dict get $lengths clk]]
if {[llength $core_lengths] && [lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
    fail "core chains are not balanced: $core_lengths"
}

# routing layers
foreach name {M8 M9 V7 V8 V9} {
    if {[$tech findLayer $name] ne "NULL"} {
        fail "the technology has $name"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
                fail "supply shape of [$net getName] on $layer"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {M2 M3 M4 M5 M6 M7}} {
                    fail "signal wire of [$net getName] on $layer"
                }
            }
        }
    }
}

if {$failures} {
    report "FAIL ($failures)"
    exit 1
}
report "PASS"
