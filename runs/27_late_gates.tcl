# run 27, outside the flow and CI: the clk sinks later than LATE_PS at ss on estimated wires, grouped by the gate copy
# (or buffer, at most four levels up) in front of them, with the copy's place and the buffer that feeds it
# usage: the flow's stage environment, CHECK_DB=database and LATE_PS=bound, openroad -no_init -exit runs/27_late_gates.tcl
source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints func
set_wire_estimates
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc dbinst {name} { set b [ord::get_db_block]; set i [$b findInst $name]; if {$i eq "NULL"} { set i [$b findInst [string map {[ \\[ ] \\]} $name]] }; return $i }
proc driver_of {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }; return NULL }
set limit $::env(LATE_PS)
set gates {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set a [get_property $pin arrival_max_rise]
  if {$a <= $limit} continue
  set name [get_full_name $pin]
  set inst [dbinst [string range $name 0 [expr {[string last / $name]-1}]]]
  set d [driver_of [[$inst findITerm [string range $name [expr {[string last / $name]+1}] end]] getNet]]
  if {$d eq "NULL"} { dict lappend gates PORT $a; continue }
  set g [$d getInst]
  # walk up to the gate copy
  for {set k 0} {$k < 4 && ![string match ICG* [[$g getMaster] getName]]} {incr k} { set d [driver_of [[$g findITerm A] getNet]]; if {$d eq "NULL"} break; set g [$d getInst] }
  dict lappend gates [$g getName] $a
}
dict for {g as} $gates {
  if {$g eq "PORT"} { puts "PORT sinks [llength $as]"; continue }
  set inst [$block findInst $g]
  lassign [$inst getLocation] x y
  set ck [$inst findITerm CLK]; if {$ck eq "NULL"} { set ck [$inst findITerm A] }
  set in [$ck getNet]
  set d [driver_of $in]
  set dn [expr {$d eq "NULL" ? "port" : [[$d getInst] getName]}]
  puts [format "%-60s (%.1f,%.1f) sinks %d max %.1f fed by %s (%d loads)" $g [expr {$x/$dbu}] [expr {$y/$dbu}] [llength $as] [tcl::mathfunc::max {*}$as] $dn [llength [$in getITerms]]]
}
