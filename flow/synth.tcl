yosys -import

set out $::env(STAGE_DIR)
set libs $::env(LIB_DIR)
set design_json $::env(DESIGN_JSON)

# sources and defines from the design description
package require json
set channel [open $design_json r]
set description [json::json2dict [read $channel]]
close $channel
set sources [dict get $description files]
if {![llength $sources]} {
    error "synth: empty file list in $design_json"
}
set define_args {}
if {[dict exists $description defines]} {
    dict for {name value} [dict get $description defines] {
        lappend define_args -D $name=$value
    }
}

# kit cells and macros as black boxes
set corner_libs [glob $libs/asap7sc7p5t_*_LVT_SS_*.lib]
foreach lib $corner_libs {
    read_liberty -lib $lib
}
read_liberty -lib $libs/fakeram_256x128.lib
read_liberty -lib $libs/fakeram_256x64.lib

read_slang --keep-hierarchy --top chondrite_ofe {*}$define_args {*}$sources
hierarchy -check -top chondrite_ofe

# generic synthesis, hierarchy kept for the unit report
synth -top chondrite_ofe -run :check -noabc

# flop names from the register they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
# only flops with a scan twin are offered, so the scan swap later finds an SDFH for every one.
set flop_dont_use {DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQNx2_* DFFLQNx3_* DFFLQx4_* SDF* ICG* DHL* DLL*}
set seq_lib [lindex [glob $libs/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
set dont_use_args {}
foreach cell $flop_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# combinational mapping for delay at the core clock
# abc reads one liberty file and mishandles dont_use patterns, so it gets a merged copy without the barred cells.
set logic_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set merged {}
foreach lib $corner_libs {
    if {[string match *_SEQ_* $lib]} continue
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    set first [string first "\n  cell (" $text]
    if {![llength $merged]} {
        lappend merged [string range $text 0 $first]
    }
    set body [string range $text [expr {$first + 1}] [string last "\n\}" $text]]
    set starts [regexp -all -inline -indices {(?n)^  cell \(} $body]
    lappend starts [list [string length $body] 0]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set block [string range $body [lindex $starts $index 0] [expr {[lindex $starts $index+1 0] - 1}]]
        regexp {cell \(([A-Za-z0-9_]+)\)} $block -> name
        set barred 0
        foreach pattern $logic_dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend merged $block
        }
    }
}
lappend merged "\n\}\n"
set channel [open $out/abc_logic.lib w]
puts -nonewline $channel [join $merged ""]
close $channel

# the default script's &nf mapper crashed on these libraries, so the classic mapper is used.
# the on-disk cache of merged libraries ignores the dont_use list and served a stale merge, so it is off.
yosys libcache -scl -disable
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&put;map,-D,1000;topo;buffer,-p;upsize,-D,1000;dnsize,-D,1000;stime,-p"
abc -script $abc_script -liberty $out/abc_logic.lib
opt_clean -purge

# ties and buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y

set stat_args {}
foreach lib [concat $corner_libs [glob $libs/fakeram_256x*.lib]] {
    lappend stat_args -liberty $lib
}
tee -o $out/stat_hierarchy.txt stat -top chondrite_ofe {*}$stat_args

# public names before flattening, so every cell carries its unit's instance path
autoname
flatten
opt_clean -purge
check -assert
tee -o $out/stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/chondrite_ofe.v

# cells and area by top-level unit
set area {}
foreach lib [concat $corner_libs [glob $libs/fakeram_256x*.lib]] {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    foreach {match cell value} [regexp -all -inline {cell\s*\(([A-Za-z0-9_]+)\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)} $text] {
        dict set area $cell $value
    }
}
proc count_of {counts key} {
    if {[dict exists $counts $key]} {
        return [dict get $counts $key]
    }
    return 0
}

set units {}
set channel [open $out/chondrite_ofe.v r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    if {![dict exists $area $cell]} continue
    set unit top
    foreach part [lrange [split $name .] 0 end-1] {
        if {[string match u_* $part]} {
            set unit $part
            break
        }
    }
    set kind [expr {[string match DFF* $cell] || [string match ASYNC* $cell] ? "flops" : [string match fakeram* $cell] ? "macros" : "logic"}]
    dict incr units $unit
    dict incr units $unit,$kind
    dict set units $unit,area [expr {[count_of $units $unit,area] + [dict get $area $cell]}]
}
close $channel
set report [open $out/units.txt w]
puts $report [format "%-16s %8s %8s %8s %12s" unit cells flops macros area_um2]
set total_cells 0
set total_area 0
foreach key [lsort [dict keys $units]] {
    if {[string first , $key] >= 0} continue
    puts $report [format "%-16s %8d %8d %8d %12.1f" $key [dict get $units $key] [count_of $units $key,flops] [count_of $units $key,macros] [dict get $units $key,area]]
    incr total_cells [dict get $units $key]
    set total_area [expr {$total_area + [dict get $units $key,area]}]
}
puts $report [format "%-16s %8d %8s %8s %12.1f" total $total_cells "" "" $total_area]
close $report
