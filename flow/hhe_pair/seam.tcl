# wires across the seam

# The ring pins of u_hhe0 and u_hhe1 touch at the seam, so the router draws
# nothing for these nets, and extraction would leave them without
# parasitics. Each gets a Metal3 wire 1 um long across the seam, which lies
# inside both pins.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal3]

set drawn 0
foreach iterm [[$block findInst u_hhe0] getITerms] {
    if {![string match ring_out_* [[$iterm getMTerm] getName]]} {
        continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        continue
    }
    set box [$iterm getBBox]
    set x [$box xMax]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {[$box getDX] / 2}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {$x - $half}] $y
    $encoder addPoint [expr {$x + $half}] $y
    $encoder end
    incr drawn
}
puts "seam wires drawn: $drawn"
