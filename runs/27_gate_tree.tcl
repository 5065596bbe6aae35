# run 27, outside the flow and CI: the clk tree from the port buffer down, each buffer with its place, output arrival
# and slew at ss on estimated wires, and the count of gates and leaf loads that it drives directly
# usage: the flow's stage environment (Makefile STAGE_ENV) and CHECK_DB=database, openroad -no_init -exit runs/27_gate_tree.tcl
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/backend.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints func
set_wire_estimates
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc walk {net depth} {
  global block dbu
  set icg 0; set leaf 0; set sub {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set l [$it getInst]; set m [[$l getMaster] getName]
    if {[string match ICG* $m]} { incr icg; continue }
    if {[string match clkbuf_leaf* [$l getName]] || [is_register $l] || [[$l getMaster] isBlock]} { incr leaf; continue }
    if {[$l findITerm Y] eq "NULL"} { continue }
    if {[string match clk_port_gate* [$l getName]]} continue
    lappend sub $l
  }
  foreach l $sub {
    lassign [$l getLocation] x y
    set pin [get_pins "[string map {\\ {}} [$l getName]]/Y"]
    set a [get_property $pin arrival_max_rise]
    set s [get_property $pin slew_max_rise]
    set on [[$l findITerm Y] getNet]
    if {$on eq "NULL"} { puts "[string repeat "  " $depth][$l getName] OUTPUT UNCONNECTED"; continue }
    set n 0; foreach it [$on getITerms] {incr n}
    puts [format "%s%-50s %-22s (%.0f,%.0f) out %.1f ps slew %.1f loads %d" [string repeat "  " $depth] [$l getName] [[$l getMaster] getName] [expr {$x/$dbu}] [expr {$y/$dbu}] $a $s [expr {$n-1}]]
    if {$depth < 6 && ![string match *_regs* [$l getName]]} { walk $on [expr {$depth+1}] }
  }
  if {$icg || $leaf} { puts [format "%s(%d gates, %d leaf/regs)" [string repeat "  " $depth] $icg $leaf] }
}
set trunk [[[$block findInst [string map {\\ {}} [get_full_name [get_cells clk_port_buffer*]]]] findITerm Y] getNet]
walk $trunk 0
