# run 27, outside the flow and CI: each upper clock-tree net's gates, leaf buffers and other loads, and the span of
# their pins (the larger of width and height), for nets with a gate or leaf load spanning more than 30 um
# usage: DB=database openroad -no_init -exit runs/27_upper_nets.tcl (ALL=1: the 15 widest upper nets of any loads)
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {![string match clkbuf_* $n] || [string match clkbuf_leaf_* $n]} continue
  set y [$inst findITerm Y]; if {$y eq "NULL"} continue
  set net [$y getNet]; if {$net eq "NULL"} continue
  set icg 0; set leaf 0; set other 0; set xs {}; set ys {}
  foreach it [$net getITerms] {
    if {$it eq $y} continue
    set l [$it getInst]
    lassign [$it getAvgXY] f x yy
    lappend xs $x; lappend ys $yy
    if {[string match ICG* [[$l getMaster] getName]]} {incr icg} elseif {[string match clkbuf_leaf_* [$l getName]]} {incr leaf} else {incr other}
  }
  if {![llength $xs]} continue
  set span [expr {max(([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]),([tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys]))/$dbu}]
  lappend rows [list $span $n [$net getName] $icg $leaf $other]
}
if {[info exists ::env(ALL)]} {
  # the 15 widest upper nets, whatever their loads
  foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 14] { puts [format "%6.1f um %-45s %-45s icg %d leaf %d other %d" {*}$r] }
} else {
  foreach r [lsort -real -decreasing -index 0 $rows] { if {[lindex $r 3] + [lindex $r 4] > 0 && [lindex $r 0] > 30} { puts [format "%6.1f um %-45s %-45s icg %d leaf %d other %d" {*}$r] } }
}
