set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set part $::env(VIEW_CHECK)
set failures 0
file mkdir $work
set report_name $part
if {$part eq "sdc"} {
    append report_name _$::env(VIEW_MODE)
}
set report [open $work/$report_name.txt w]

proc note {message} {
    global report
    puts "check_views: $message"
    puts $report $message
}

proc fail {message} {
    global failures
    note "FAIL $message"
    incr failures
}

proc finish {} {
    global failures report
    if {$failures} {
        note "FAIL $failures misses"
    } else {
        note "PASS"
    }
    close $report
    exit [expr {$failures ? 1 : 0}]
}

# logger lines that tell of a missing object or pin
proc misses {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp -nocase {^\[?(warning|error)} [string trim $line]] && [regexp -nocase {not found|missing|no liberty|unmatched|unknown|not defined} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# expected edge and layers of a signal pin
proc planned {name} {
    switch -regexp -- $name {
        {^(cand_valid|cand_data\[\d+\]|cand_ready|clk|rst_n)$} { return {south {M3 M5}} }
        {^(flow_valid|flow_data\[\d+\]|flow_ready|hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hrdata\[\d+\]|hreadyout|hresp|irq)$} { return {north {M3 M5}} }
        {^(test_mode|scan_en|scan_in\[\d+\])$} { return {west M6} }
        {^scan_out\[\d+\]$} { return {east M6} }
    }
    return {}
}

if {$part eq "sdc"} {
    set mode $::env(VIEW_MODE)
    set libs $::env(LIB_DIR)
    suppress_message STA 1212

    # netlist with the cells' slow libraries
    set kit $::env(FLOW_HOME)/platforms/asap7
    read_lef $::env(STACK_DIR)/asap7_tech_m7.lef
    foreach flavour {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram_256x128.lef
    read_lef $kit/lef/fakeram_256x64.lef
    foreach lib [lsort [glob $libs/asap7sc7p5t_*_SS_*.lib]] {
        read_liberty $lib
    }
    read_liberty $libs/fakeram_256x128.lib
    read_liberty $libs/fakeram_256x64.lib
    read_verilog $views/chondrite_ofe.v
    link_design chondrite_ofe
    set cells [get_cells *]
    set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
    note "$mode: netlist $views/chondrite_ofe.v, [llength $cells] cells, [llength $scan_flops] scan flops, [llength [get_ports scan_in*]] scan inputs"
    if {![llength $scan_flops] || [llength [get_ports scan_in*]] != 16 || [llength [get_ports scan_out*]] != 16} {
        fail "$mode: the netlist has no scan"
    }

    # a standalone file sources nothing
    set sdc $views/$mode.sdc
    if {![file readable $sdc]} {
        fail "$mode: no $sdc"
        finish
    }
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^\s*(source|package|load)\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
            fail "$mode: $sdc calls outside itself: [string trim $line]"
        }
    }

    # every object found
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        fail "$mode: read_sdc stopped: $message"
    }
    foreach line [misses $log] {
        fail "$mode: $line"
    }
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    note "$mode: [llength [split [string trim $text] \n]] lines, clocks $clocks"
    if {![llength $clocks]} {
        fail "$mode: no clock"
    }
    finish
}

if {$part ne "abstract"} {
    fail "VIEW_CHECK must be abstract or sdc, not $part"
    finish
}

# abstract and slow model together
utl::teeStringBegin
read_lef $::env(STACK_DIR)/asap7_tech_m7.lef
read_lef $::env(SITE_LEF)
read_lef $views/chondrite_ofe.lef
read_liberty $::env(DRIVER_LIB)
read_liberty $views/chondrite_ofe_ss.lib
set log [utl::teeStringEnd]
foreach line [misses $log] {
    fail "load: $line"
}
set db [ord::get_db]
set master [$db findMaster chondrite_ofe]
if {$master eq "NULL"} {
    fail "the abstract holds no chondrite_ofe"
    finish
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note [format "abstract: %s, %.3f x %.3f um, class %s" $views/chondrite_ofe.lef \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [$master getType]]

# layers of pins and obstructions
set routing {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set routing [$layer getName] [$layer getRoutingLevel]
    }
}
set used {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict set used [$layer getName] 1
            }
        }
    }
}
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict set used [$layer getName] 1
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set covered [$layer getName] 1
    }
}
note "abstract: layers [lsort [dict keys $used]], whole outline obstructed on [lsort [dict keys $covered]]"
foreach name [dict keys $used] {
    if {[regexp {^(M8|M9|V7|V8|V9)$} $name]} {
        fail "abstract: shapes on $name"
    }
}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covered $name]} {
        fail "abstract: $name is not obstructed over the outline"
    }
}

# liberty and abstract pins, both ways
set cell_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set cell_pins [$mterm getName] [$mterm getIoType]
}
set lib_ports {}
foreach port [get_lib_pins chondrite_ofe_ss/chondrite_ofe/*] {
    if {[$port is_bus]} continue
    dict set lib_ports [get_full_name $port] 1
}
note "pins: [dict size $cell_pins] signal pins in the abstract, [dict size $lib_ports] in the slow model"
foreach name [dict keys $cell_pins] {
    if {![dict exists $lib_ports $name]} {
        fail "pins: $name is in the abstract, not in the model"
    }
}
foreach name [dict keys $lib_ports] {
    if {![dict exists $cell_pins $name]} {
        fail "pins: $name is in the model, not in the abstract"
    }
}

# one-instance top, buses as vectors
set buses {}
foreach name [lsort -dictionary [dict keys $cell_pins]] {
    set direction [string tolower [dict get $cell_pins $name]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set directions $bus $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set top_file $work/views_top.v
set channel [open $top_file w]
puts $channel "module views_top ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
    set range ""
    if {[llength $bits]} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $channel "  [dict get $directions $bus] $range$bus;"
}
puts $channel "  chondrite_ofe u_block ([join [lmap bus [dict keys $buses] { string cat ".$bus" "($bus)" }] {, }]);"
puts $channel "endmodule"
close $channel

utl::teeStringBegin
read_verilog $top_file
link_design views_top
set log [utl::teeStringEnd]
foreach line [misses $log] {
    fail "link: $line"
}

# place it with a 10 um margin
set margin [expr {10 * $dbu}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
    -core_area [list 1 1 [expr {double($die_width) / $dbu - 1}] [expr {double($die_height) / $dbu - 1}]] -site asap7sc7p5t
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM
set outline [$instance getBBox]
note [format "top: %s, u_block at (%.1f, %.1f) R0 in a %.1f x %.1f um die" $top_file 10.0 10.0 \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

# pin edges and layers on the placed instance
set sides {}
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {[$iterm getNet] eq "NULL"} {
        fail "top: u_block/$name is unconnected"
    }
    set box [$iterm getBBox]
    set side inside
    if {[$box yMin] == [$outline yMin]} {
        set side south
    } elseif {[$box yMax] == [$outline yMax]} {
        set side north
    } elseif {[$box xMin] == [$outline xMin]} {
        set side west
    } elseif {[$box xMax] == [$outline xMax]} {
        set side east
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    dict incr sides "$side [join $layers +]"
    set plan [planned $name]
    if {![llength $plan]} {
        fail "pins: $name has no planned edge"
    } elseif {$side ne [lindex $plan 0]} {
        fail "pins: $name on the $side edge, planned [lindex $plan 0]"
    } elseif {[llength $layers] != 1 || [lindex $layers 0] ni [lindex $plan 1]} {
        fail "pins: $name on $layers, planned [join [lindex $plan 1] { or }]"
    }
}
dict for {key count} $sides {
    note "pins: $count on the [lindex $key 0] edge on [lindex $key 1]"
}

# model against sign-off's port slack
# budgets start at the late arrival of the reference register, which the views write beside the model.
set arrival_file $views/clock_arrival_ss.txt
if {![file readable $arrival_file]} {
    fail "timing: no $arrival_file"
    finish
}
set channel [open $arrival_file]
gets $channel
set reference {}
while {[gets $channel line] >= 0} {
    lassign $line clock pin late early
    dict set reference $clock $late
    note "timing: $clock budgets start at $late ps ($pin, late arrival at SS)"
}
close $channel
foreach clock {clk hclk} {
    if {![dict exists $reference $clock]} {
        fail "timing: $arrival_file has no arrival of $clock"
        finish
    }
}

set facts $::env(SIGNOFF_FACTS)
if {![file readable $facts]} {
    fail "timing: no $facts"
    finish
}
set channel [open $facts]
set signoff_slack {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
    lassign $fields - side role top_port value end start
    set port [expr {$top_port ? $end : $start}]
    set value [expr {1000.0 * $value}]
    if {![dict exists $signoff_slack $port] || $value < [dict get $signoff_slack $port]} {
        dict set signoff_slack $port $value
    }
}
close $channel
if {![dict size $signoff_slack]} {
    fail "timing: no setup slack in $facts"
    finish
}
note "timing: sign-off's setup slack from $facts"

set_cmd_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_propagated_clock [all_clocks]
set data_inputs [lmap port [all_inputs] { if {[get_name $port] in {clk hclk}} continue; set port }]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# on-chip variation as the soc applies it
# clock-to-output arcs of the model are nominal and the top derates them as integration will.
# input setup and hold values already carry the block's own variation, and checks keep a derate of 1 as in sign-off.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# port, clock, budget
set budgets {
    cand_valid clk 650 cand_data[0] clk 650 cand_data[450] clk 650 cand_data[899] clk 650 cand_ready clk 650
    flow_valid clk 450 flow_data[0] clk 450 flow_data[63] clk 450 flow_ready clk 450
    hresetn hclk 1000 hsel hclk 1000 hwdata[0] hclk 1000
    hrdata[0] hclk 1000 hrdata[27] hclk 1000 hreadyout hclk 1000 hresp hclk 1000 irq hclk 1000
}
# run 08's clock-to-output ports agree within 1.5 ps and sign-off's choice of reference register moves a budget by up to 2 ps.
set tolerance 5.0
# an input may also read up to 14 ps more slack than sign-off, because the model cannot hold two boundary terms.
# sign-off drives the clock ports through BUFx4 and picks its reference register with that driver (4.7 to 9.4 ps on run 08), and the top's driver sees the lumped pin capacitance instead of the RC net (0 to 4.6 ps).
# both need the flat netlist with its parasitics, which is sign-off's own run, so the check allows their run 08 size instead of measuring them.
set input_allowance 14.0
foreach {port clock budget} $budgets {
    set latency [dict get $reference $clock]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay -clock $clock [expr {$budget + $latency}] [get_ports $port]
    } else {
        set_output_delay -clock $clock [expr {$budget - $latency}] [get_ports $port]
    }
}
note [format "timing: %-16s %-6s %-10s %-10s %-11s %s" port clock "model ps" "sign-off" "difference" "tolerance"]
foreach {port clock budget} $budgets {
    set direction [get_property [get_ports $port] direction]
    set low [expr {-$tolerance}]
    set high $tolerance
    if {$direction eq "input"} {
        set high [expr {$tolerance + $input_allowance}]
    }
    set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay max]
    if {![llength $ends]} {
        fail "timing: the model has no setup or clock-to-output arc at $port"
        continue
    }
    set model [get_property [lindex $ends 0] slack]
    if {![dict exists $signoff_slack $port]} {
        note [format "timing: %-16s %-6s %-10.1f %-10s %s" $port $clock $model - "sign-off lists no path from it as the worst to an endpoint"]
        continue
    }
    set signoff [dict get $signoff_slack $port]
    set difference [expr {$model - $signoff}]
    note [format "timing: %-16s %-6s %-10.1f %-10.1f %-+11.1f %+.0f to %+.0f" $port $clock $model $signoff $difference $low $high]
    if {$difference < $low || $difference > $high} {
        fail [format "timing: %s differs from sign-off by %+.1f ps (tolerance %+.0f to %+.0f ps)" $port $difference $low $high]
    }
}
finish
