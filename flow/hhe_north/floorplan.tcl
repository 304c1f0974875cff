# pins of the stack

source $::env(NORTH_LAYOUT_TCL)

set block [ord::get_db_block]

# Each pin is drawn inward from its edge as on the engine, 0.2 um wide and
# 1 um deep.
set width 0.2
set depth 1.0
set placed {}
foreach entry $north_pins {
    lassign $entry name layer edge x y
    switch $edge {
        west  {set centre [list [expr {$x + $depth / 2}] $y]; set size [list $depth $width]}
        east  {set centre [list [expr {$x - $depth / 2}] $y]; set size [list $depth $width]}
        south {set centre [list $x [expr {$y + $depth / 2}]]; set size [list $width $depth]}
        north {set centre [list $x [expr {$y - $depth / 2}]]; set size [list $width $depth]}
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "port $name of the floorplan is not in the netlist"
    }
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    lappend placed $name
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

# port nets
# Every port meets its engine pin straight across the margin, clocks
# included, so no net gets a buffer, a tree or a repair.
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    [$bterm getNet] setDoNotTouch 1
    incr kept
}
puts "port nets kept from repair: $kept"
