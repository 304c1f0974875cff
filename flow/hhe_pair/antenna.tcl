# diodes at the engines' far-driven inputs

# The abstract of an engine hides the gates behind its inputs, so the
# router's antenna repair cannot see a long wire into one of them. Each
# engine input whose driver lies more than 100 um away gets a diode in the
# row beside its pin before global routing.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr {100 * $dbu}]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added 0
foreach engine {u_hhe0 u_hhe1} {
    foreach iterm [[$block findInst $engine] getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [centre [$other getBBox]]
            }
        }
        foreach bterm [$net getBTerms] {
            set driver [centre [$bterm getBBox]]
        }
        if {$driver eq ""} {
            continue
        }
        lassign [centre [$iterm getBBox]] x y
        lassign $driver driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }

        # nearest row under the pin
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x < [$box xMin] || $x > [$box xMax]} {
                continue
            }
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row]
            }
        }
        set row [lindex $best 1]
        set origin [[$row getBBox] xMin]
        set site [$row getSpacing]
        set name [string map {[ _ ] {}} "${engine}_[[$iterm getMTerm] getName]_diode"]
        set inst [odb::dbInst_create $block $diode $name]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$origin + round(($x - $origin) / double($site)) * $site}] [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED

        # A port net is kept from repair and then takes no new pin, so its
        # mark is lifted while the diode is joined.
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm A] connect $net
        $net setDoNotTouch $kept
        incr added
    }
}
puts "antenna diodes at engine inputs: $added"

global_connect
detailed_placement
