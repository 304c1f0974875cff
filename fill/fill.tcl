# release 1.2: metal fill on the routed layout of the last functional ECO
#
# Fill on Metal1 to Metal5 and TopMetal1, written into the database as fill
# shapes, so that the DEF, the GDS and the extraction all carry it. No cell,
# signal wire or special wire changes. The rules file gives each layer's
# fill sizes, its spacing to other fill and to every other shape, and its
# distance from the outline; this script adds the keep-outs that rules
# alone can't give, finds the fill that breaks one by query, removes it, and
# then counts what stays. The figures and their derivation are in the
# plan, section "Release 1.2 fill".

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# keep-outs beyond the rules file, in um
# A kit SRAM: none over it on a layer that its LEF obstructs, nor within
# this distance of its edge.
set sram_margin 1.0
# A port's pin: none within this distance of it, on its own layer and the
# layers next to it, so that its net and the neighbour's abutted pin see
# no fill at all close by.
set pin_clearance 2.0
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc layer_index {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

proc overlaps {rect box} {
    lassign $box x0 y0 x1 y1
    return [expr {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1}]
}

# the database must hold no fill before this stage
if {[llength [$block getFills]] != 0} {
    error "fill: the start database already holds [llength [$block getFills]] fill shapes"
}

# fill over the whole die; the outline band below keeps it off the outline
set die [$block getDieArea]
density_fill -rules $::env(FILL_RULES) \
    -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

# Keep-out boxes by layer, in database units, filed in square bins so that
# each fill is held only against the boxes near it.
set bin [dbu 20.0]
set keepouts [dict create]
proc bins_of {box} {
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
        for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}
proc keep_out {layer box why} {
    foreach key [bins_of $box] {
        dict lappend ::keepouts $layer,$key [list $box $why]
    }
}
proc keepouts_near {layer rect} {
    set entries {}
    foreach key [bins_of [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]] {
        if {[dict exists $::keepouts $layer,$key]} {
            lappend entries {*}[dict get $::keepouts $layer,$key]
        }
    }
    return $entries
}

# kit SRAMs, on the layers that their LEF obstructs
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - [dbu $sram_margin]}] [expr {[$box yMin] - [dbu $sram_margin]}] \
                    [expr {[$box xMax] + [dbu $sram_margin]}] [expr {[$box yMax] + [dbu $sram_margin]}]]
    set obstructed {}
    foreach obs [$master getObstructions] {
        set layer [[$obs getTechLayer] getName]
        if {$layer in $fill_layers && $layer ni $obstructed} {
            lappend obstructed $layer
        }
    }
    foreach layer $obstructed {
        keep_out $layer $grown "SRAM [$inst getName]"
    }
    puts "fill: [$inst getName] ([$master getName]) obstructs [join [lsort $obstructed] {, }]"
}

# port pins, on their layer and the routing layers next to it
proc clear_around {box layer why} {
    lassign $box x0 y0 x1 y1
    set level [$layer getRoutingLevel]
    set clearance [dbu $::pin_clearance]
    set grown [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    foreach name $::fill_layers {
        if {abs([layer_index $name] - $level) <= 1} {
            keep_out $name $grown $why
        }
    }
}

# Supply pins are the grid's TopMetal1 stripes, which the rules file's
# spacing already keeps clear.
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            clear_around [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$box getTechLayer] \
                "pin [$bterm getName]"
            incr pins
        }
    }
}
puts "fill: $pins signal pin shapes keep $pin_clearance um clear on their layer and the layers next to it"

# The nets of the paths that the fill costs more than their margin get the
# pin clearance along every wire. A first fill without it took 0.19 ns of
# setup at the slow corner from the compare of STEP_CYCLES_MAX, and every
# path under +0.1 ns ran on the nets that the release 1.1 ECO made, all
# named eco_, and on three register outputs that the compare reads (plan,
# section "Release 1.2 fill"). The ECO's nets get the clearance.
set clear_nets {^eco_}
set cleared 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {![regexp $clear_nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    incr cleared
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {![$shape isVia]} {
            clear_around [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
                [$shape getTechLayer] "net [$net getName]"
        }
    }
}
if {$cleared == 0} {
    error "fill: no routed net matches $clear_nets"
}
puts "fill: $cleared nets of the release 1.1 ECO keep $pin_clearance um clear on their layer and the layers next to it"

# the outline: the rules file gives each layer's distance from it, which
# the fill command does not keep, so a band of that width along each edge
# is a keep-out too
set outline_keep [dict create]
set rules_file [open $::env(FILL_RULES)]
set rules [read $rules_file]
close $rules_file
foreach layer $fill_layers {
    if {![regexp "\"$layer\"\[^\}\]*\"space_to_outline\": *(\[0-9.\]+)" $rules -> keep]} {
        error "fill: no space_to_outline for $layer in $::env(FILL_RULES)"
    }
    dict set outline_keep $layer [dbu $keep]
}

dict for {layer keep} $outline_keep {
    set x0 [$die xMin]; set y0 [$die yMin]; set x1 [$die xMax]; set y1 [$die yMax]
    keep_out $layer [list $x0 $y0 [expr {$x0 + $keep}] $y1] "outline west"
    keep_out $layer [list [expr {$x1 - $keep}] $y0 $x1 $y1] "outline east"
    keep_out $layer [list $x0 $y0 $x1 [expr {$y0 + $keep}]] "outline south"
    keep_out $layer [list $x0 [expr {$y1 - $keep}] $x1 $y1] "outline north"
}

# the fill that breaks a keep-out, found by query and removed
set removed [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    foreach entry [keepouts_near $layer $rect] {
        lassign $entry box why
        if {[overlaps $rect $box]} {
            dict incr removed "$layer [lindex $why 0]"
            odb::dbFill_destroy $fill
            break
        }
    }
}
dict for {key count} $removed {
    puts "fill: removed $count on $key keep-outs"
}

set die_area [expr {double([$die dx]) * [$die dy]}]
set count [dict create]
set area [dict create]
set nearest [dict create]
set faults 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    if {$layer ni $fill_layers} {
        puts "fill: fault: fill on $layer"
        incr faults
        continue
    }
    set edge [expr {min([$rect xMin] - [$die xMin], [$rect yMin] - [$die yMin], \
                        [$die xMax] - [$rect xMax], [$die yMax] - [$rect yMax])}]
    if {$edge < [dict get $outline_keep $layer]} {
        puts "fill: fault: $layer fill [um $edge] um from the outline"
        incr faults
    }
    foreach entry [keepouts_near $layer $rect] {
        if {[overlaps $rect [lindex $entry 0]]} {
            puts "fill: fault: $layer fill inside the keep-out of [lindex $entry 1]"
            incr faults
            break
        }
    }
    dict incr count $layer
    dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0) + double([$rect dx]) * [$rect dy]}]
    if {![dict exists $nearest $layer] || $edge < [dict get $nearest $layer]} {
        dict set nearest $layer $edge
    }
}
foreach layer $fill_layers {
    if {![dict exists $count $layer]} {
        puts "fill: fault: no fill on $layer"
        incr faults
        continue
    }
    puts [format "fill: %-9s %7d shapes %11.0f um2 %6.2f%% of the die, nearest %.2f um from the outline" \
        $layer [dict get $count $layer] [expr {[dict get $area $layer] / $dbu / $dbu}] \
        [expr {100.0 * [dict get $area $layer] / $die_area}] [um [dict get $nearest $layer]]]
}
if {$faults} {
    error "fill: $faults fill shapes break a keep-out"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
