# SRAM rows, keep-outs and unit regions

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set ::hhe_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::hhe_dbu)}]
}

proc unit_pattern {unit} {
    return "^[string map {. \\.} $unit]\[./\]"
}

# macros, one per wrapper
foreach entry $floorplan_macros {
    lassign $entry unit master x y orient
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp [unit_pattern $unit] [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro in $unit, found [llength $found]"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} {
        error "[$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] $orient at $x $y"
}

# keep-outs around the macros and between back-to-back rows
foreach box $floorplan_keepouts {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# wrapper strips
# Each wrapper's cells stay in two strips along its macro's pin edge: its
# read data registers in the rows just beyond the halo, so that they sit
# within a short wire of the macro's outputs, and the rest (request
# registers and source selection) in the rows behind them. The strips span
# the pins and are as deep as their cells need at the strip fill, in whole
# rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
source $::env(OBJECTS_DIR)/units.tcl
set ::cell_units [dict create {*}$floorplan_cell_units]
proc unit_of {inst} {
    if {[regexp {^(u_[A-Za-z0-9_]+?)[./]} [$inst getName] -> unit]} {
        return $unit
    }
    set name [$inst getName]
    return [expr {[dict exists $::cell_units $name] ? [dict get $::cell_units $name] : ""}]
}
set unit_cells [dict create]
foreach inst [$block getInsts] {
    dict lappend unit_cells [unit_of $inst] $inst
}

proc strip_rows {area width} {
    upvar 1 floorplan_strip_fill fill row_height row_height
    return [expr {max(2, int(ceil($area / $width / $fill / $row_height)))}]
}

set strips {}
foreach entry $floorplan_macros {
    lassign $entry unit
    set macro NULL
    set read_cells {}
    set other_cells {}
    set read_area 0.0
    set other_area 0.0
    set read_pattern "^[string map {. \\.} $unit]\\.(a_|b_)?rdata\\\\?\\\["
    foreach inst [dict get $unit_cells $unit] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro $inst
        } elseif {[regexp $read_pattern [$inst getName]] && [regexp {^sg13g2_s?dfrbp} [$master getName]]} {
            lappend read_cells $inst
            set read_area [expr {$read_area + $area}]
        } else {
            lappend other_cells $inst
            set other_area [expr {$other_area + $area}]
        }
    }

    set pins_x0 {}
    set pins_y0 {}
    set pins_x1 {}
    set pins_y1 {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        lappend pins_x0 [$box xMin]
        lappend pins_y0 [$box yMin]
        lappend pins_x1 [$box xMax]
        lappend pins_y1 [$box yMax]
    }
    set x0 [tcl::mathfunc::max [tcl::mathfunc::min {*}$pins_x0] [$core xMin]]
    set x1 [tcl::mathfunc::min [tcl::mathfunc::max {*}$pins_x1] [$core xMax]]
    set read_rows [strip_rows $read_area [expr {$x1 - $x0}]]
    set other_rows [strip_rows $other_area [expr {$x1 - $x0}]]
    set halo [to_dbu $floorplan_pin_halo]
    set outline [$macro getBBox]
    if {[tcl::mathfunc::max {*}$pins_y1] - [$outline yMin] < [$outline yMax] - [tcl::mathfunc::min {*}$pins_y0]} {
        set edge [expr {[$outline yMin] - $halo}]
        set step [expr {-$row_height}]
        set side south
    } else {
        set edge [expr {[$outline yMax] + $halo}]
        set step $row_height
        set side north
    }
    set middle [expr {$edge + $read_rows * $step}]
    set far [expr {$middle + $other_rows * $step}]
    dict set strips ${unit}_read [list $x0 [expr {min($edge, $middle)}] $x1 [expr {max($edge, $middle)}] $read_cells]
    dict set strips ${unit}_pins [list $x0 [expr {min($middle, $far)}] $x1 [expr {max($middle, $far)}] $other_cells]
    puts [format "strips %s on the %s edge: %d read registers in %d rows, %d other cells (%.1f um2) in %d rows" \
              $unit $side [llength $read_cells] $read_rows [llength $other_cells] \
              [expr {$other_area / $::hhe_dbu / $::hhe_dbu}] $other_rows]
}

# ring edge strips
# The ring's input stage sits at the west pins and its output stage at the
# east pins, so that a neighbour's register is a short wire away and the
# block's ring arcs carry no long wire into the chip's timing.
set ring_depth [to_dbu 40]
set ring_margin [to_dbu 12]
foreach {side stage} {west input_ east out_} {
    set pins_y {}
    foreach bterm [$block getBTerms] {
        if {![string match [expr {$side eq "west" ? "ring_in_*" : "ring_out_*"}] [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins_y [$box yMin] [$box yMax]
            }
        }
    }
    if {$pins_y eq {}} {
        error "no ring pins on the $side edge"
    }
    set cells {}
    set kept {}
    foreach inst [dict get $unit_cells u_ring] {
        if {[string match "u_ring.${stage}*" [$inst getName]]} {
            lappend cells $inst
        } else {
            lappend kept $inst
        }
    }
    if {$cells eq {}} {
        error "no ring stage registers u_ring.${stage}* found"
    }
    dict set unit_cells u_ring $kept
    set y0 [expr {[tcl::mathfunc::min {*}$pins_y] - $ring_margin}]
    set y1 [expr {[tcl::mathfunc::max {*}$pins_y] + $ring_margin}]
    if {$side eq "west"} {
        set x0 [$core xMin]
        set x1 [expr {$x0 + $ring_depth}]
    } else {
        set x1 [$core xMax]
        set x0 [expr {$x1 - $ring_depth}]
    }
    dict set strips ring_$side [list $x0 $y0 $x1 $y1 $cells]
    puts [format "strip ring_%s: %d cells" $side [llength $cells]]
}

# A band box less the strips, as boxes.
proc cut_strips {box strips} {
    set pieces [list $box]
    dict for {name strip} $strips {
        lassign $strip sx0 sy0 sx1 sy1
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$sx0 >= $x1 || $sx1 <= $x0 || $sy0 >= $y1 || $sy1 <= $y0} {
                lappend kept $piece
                continue
            }
            if {$sy0 > $y0} {lappend kept [list $x0 $y0 $x1 $sy0]}
            if {$sy1 < $y1} {lappend kept [list $x0 $sy1 $x1 $y1]}
            set low [expr {max($y0, $sy0)}]
            set high [expr {min($y1, $sy1)}]
            if {$sx0 > $x0} {lappend kept [list $x0 $low $sx0 $high]}
            if {$sx1 < $x1} {lappend kept [list $sx1 $low $x1 $high]}
        }
        set pieces $kept
    }
    return $pieces
}

# unit regions
# Synthesis keeps unit names on registers only. The other cells take the unit
# that the outline script found for them from their neighbours (units.tcl).
# The regions guide global placement only and are removed after it.
# Registers of the top level join no region.
set groups [dict create]
foreach entry $floorplan_regions {
    lassign $entry name units boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        set box [lmap value $box {to_dbu $value}]
        foreach piece [cut_strips $box $strips] {
            odb::dbBox_create $region {*}$piece
        }
    }
    set group [odb::dbGroup_create $region $name]
    foreach unit $units {
        dict set groups $unit $group
    }
}
set members [dict create]
dict for {unit cells} $unit_cells {
    if {![dict exists $groups $unit]} {
        continue
    }
    set group [dict get $groups $unit]
    foreach inst $cells {
        if {![[$inst getMaster] isBlock]} {
            $group addInst $inst
            dict incr members [$group getName]
        }
    }
}
dict for {name count} $members {
    puts "region $name: $count cells"
}

dict for {name strip} $strips {
    lassign $strip x0 y0 x1 y1 cells
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
}
