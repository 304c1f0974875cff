# pins and scan flops

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]

# pins
# Each pin is drawn inward from its edge, so the centre lies half a depth
# inside the die.
lassign $floorplan_pin_size width depth
set placed {}
foreach entry $floorplan_pins {
    lassign $entry name layer edge x y
    switch $edge {
        west  {set centre [list [expr {$x + $depth / 2}] $y]; set size [list $depth $width]}
        east  {set centre [list [expr {$x - $depth / 2}] $y]; set size [list $depth $width]}
        south {set centre [list $x [expr {$y + $depth / 2}]]; set size [list $width $depth]}
        default {error "no pins on the $edge edge"}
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

# scan flops
# Every flop becomes its scan twin, with the scan enable connected and the
# scan input left open for the stitching after the first global placement.
# This runs before the grid, where the same swap by the DFT commands crashes
# on this kit.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"
