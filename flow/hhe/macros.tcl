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

# unit regions
# Synthesis keeps unit names on registers only. The other cells take the unit
# that the outline script found for them from their neighbours (units.tcl).
# The regions are inclusive: each unit stays inside its own, while the
# buffers that repair adds later, which join no group, may legalize where
# they were made.
source $::env(OBJECTS_DIR)/units.tcl
set cell_units [dict create {*}$floorplan_cell_units]
set groups [dict create]
foreach entry $floorplan_regions {
    lassign $entry name units boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach unit $units {
        dict set groups $unit $group
    }
}
set members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^(u_[A-Za-z0-9_]+?)[./]} $name -> unit]} {
        set unit [expr {[dict exists $cell_units $name] ? [dict get $cell_units $name] : ""}]
    }
    if {[dict exists $groups $unit]} {
        set group [dict get $groups $unit]
        $group addInst $inst
        dict incr members [$group getName]
    }
}
dict for {name count} $members {
    puts "region $name: $count cells"
}
