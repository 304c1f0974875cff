# clock split

# Each clock port feeds a root buffer at the seam, and the root feeds one
# leaf buffer under each engine's clock pin. Both branches are about 1,158 um
# long and built alike, so the two engines see the same latency. The split is
# placed and fixed here and kept from the tree builder and the repairs.

source $::env(PAIR_LAYOUT_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_master [$db findMaster sg13g2_buf_16]
set leaf_master [$db findMaster sg13g2_buf_8]

# margin rows between the engines' pin edge and the pins of the pair, the
# one next to the engines first
set engine_box [[$block findInst u_hhe0] getBBox]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pair_seam * $dbu || [$box xMax] < $pair_seam * $dbu} {
        continue
    }
    if {$pair_variant eq "mx" && [$box yMin] >= [$engine_box yMax]} {
        lappend rows [list [$box yMin] $row]
    } elseif {$pair_variant eq "r0" && [$box yMax] <= [$engine_box yMin]} {
        lappend rows [list [expr {-[$box yMin]}] $row]
    }
}
set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
if {[llength $rows] < 2} {
    error "the margin at the engines' pin edge has [llength $rows] rows, the split needs 2"
}
set leaf_row [lindex $rows 0]

proc place_buffer {inst row x} {
    set origin [[$row getBBox] xMin]
    set site [$row getSpacing]
    set x [expr {$origin + round(($x - $origin) / double($site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

proc connect_buffer {inst net_in net_out} {
    [$inst findITerm A] connect $net_in
    [$inst findITerm X] connect $net_out
}

# The roots of the two clocks sit in different rows, each centred on the
# seam, and the leaves of a clock lie on the outer side of its clock pin.
set root_rows [dict create clk_core [lindex $rows end] clk_fabric $leaf_row]
set leaf_side [dict create clk_core 0 clk_fabric 1]
set root_width [$root_master getWidth]
set leaf_width [$leaf_master getWidth]

foreach clock {clk_core clk_fabric} {
    set port_net [$block findNet $clock]
    set split_net [odb::dbNet_create $block ${clock}_split]
    set root [odb::dbInst_create $block $root_master ${clock}_root]
    connect_buffer $root $port_net $split_net
    place_buffer $root [dict get $root_rows $clock] [expr {round($pair_seam * $dbu) - $root_width / 2}]
    set cells [list ${clock}_root]
    set nets [list ${clock}_split]

    foreach entry $pair_clock_pins {
        lassign $entry instance pin x y
        if {$pin ne $clock} {
            continue
        }
        set iterm [[$block findInst $instance] findITerm $pin]
        $iterm disconnect
        set leaf_net [odb::dbNet_create $block ${clock}_${instance}]
        set leaf [odb::dbInst_create $block $leaf_master ${clock}_${instance}_leaf]
        connect_buffer $leaf $split_net $leaf_net
        $iterm connect $leaf_net
        set x [expr {round($x * $dbu)}]
        if {[dict get $leaf_side $clock]} {
            set x [expr {$x - $leaf_width}]
        }
        place_buffer $leaf $leaf_row $x
        lappend cells ${clock}_${instance}_leaf
        lappend nets ${clock}_${instance}
    }

    # A net that is kept takes no new pins, so this comes last.
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    puts "clock split for $clock: [$root getName] and two leaves"
}
