read_db $::env(BROKEN_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc shift_cells {pattern dx dy {flops_only 0}} {
    global block dbu
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        if {$flops_only && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
        incr moved
    }
    puts "break_floorplan: $moved instances of $pattern moved by ($dx, $dy) um"
}

# ur path into the centre
shift_cells u_path_ur.* -70.0 0.0

# output queue away from the flow pins
shift_cells u_output.* 0.0 -60.0 1

# register file into the north-east quarter
shift_cells u_regfile.* [expr {[$core dx] / 2.0 / $dbu}] 0.0

# a bank 1 macro mirrored
set macro [$block findInst u_path_u.u_bank1_wide.u_macro]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation {*}$location
$macro setPlacementStatus FIRM

# scan_out[0] on the west edge
set pin [lindex [[$block findBTerm {scan_out[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {[$core yMin] + 1000}] 100 [expr {[$core yMin] + 1100}]

# the die by release 1.2's rule: a 3:2 core of the present width with a margin of eight rows on every side
set die [$block getDieArea]
set margin [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$core xMax] + $margin}] [expr {[$core yMin] + round([$core dx] / 1.5) + $margin}]]

write_db $::env(BROKEN_DB)
