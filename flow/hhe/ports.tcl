# port cells at their pins
# The placer pulls a port buffer towards its loads, up to 1 mm from its
# pin, and the wire between them then counts in the block's pin capacitance
# and its port arcs. Every signal port's one cell (the buffer that the flow
# put on it, or the scan buffer) goes to its pin here and is kept from
# repair, as is the short net between them. The clocks get their tree later.
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed 0

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk_core clk_fabric}} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        puts "ports: $name is not connected"
        continue
    }
    if {[llength $iterms] > 1} {
        error "ports: $name reaches [llength $iterms] cells, not one"
    }
    set inst [[lindex $iterms 0] getInst]

    set box [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr placed
}
puts "ports: $placed port cells placed at their pins"
