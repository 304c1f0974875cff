# the two engines, north edge to north edge

source $::env(NORTH_LAYOUT_TCL)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach entry $north_macros {
    lassign $entry name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "macro $name $orient at $x $y"
}

# seam
# The outlines must share the seam line over the whole width, with no gap
# and no overlap, or the run checks some other arrangement than the chip's.
set lower [[$block findInst u_lower] getBBox]
set upper [[$block findInst u_upper] getBBox]
set seam [expr {round($north_seam * $dbu)}]
if {[$lower yMax] != $seam || [$upper yMin] != $seam
    || [$lower xMin] != [$upper xMin] || [$lower xMax] != [$upper xMax]} {
    error "the engines do not meet on the seam at y = $north_seam um"
}
puts "engines meet at y = $north_seam um over [expr {([$lower xMax] - [$lower xMin]) / double($dbu)}] um"
