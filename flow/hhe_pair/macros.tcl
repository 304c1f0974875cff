# the two engines, abutted at the seam

source $::env(PAIR_LAYOUT_TCL)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach entry $pair_macros {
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
# Every ring output of u_hhe0 must touch its ring input of u_hhe1 edge to
# edge on Metal3, with no wire of the pair between them. This is checked
# here, where a wrong offset in either engine shows at once.
set west [$block findInst u_hhe0]
set east [$block findInst u_hhe1]
set met 0
foreach iterm [$west getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regsub {^ring_out_} $name ring_in_ partner]} {
        continue
    }
    set out [$iterm getBBox]
    set in [[$east findITerm $partner] getBBox]
    if {[$out xMax] != [$in xMin] || [$out yMin] != [$in yMin] || [$out yMax] != [$in yMax]} {
        error "$name of u_hhe0 does not meet $partner of u_hhe1"
    }
    incr met
}
puts "ring pins meeting at the seam: $met"

# The pair's own ring ports sit at the height of the engine pins they feed.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^ring_(in|out)_} $name -> direction]} {
        continue
    }
    set engine [expr {$direction eq "in" ? $west : $east}]
    set pin [[$engine findITerm $name] getBBox]
    set port [$bterm getBBox]
    if {[$port yMin] != [$pin yMin] || [$port yMax] != [$pin yMax]} {
        error "port $name is not level with its pin on [$engine getName]"
    }
}
