# scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Driver of a net, looking back through buffers and inverters (repair
# builds trees of both): a port name or an instance, and the inversions.
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list none {} $inversions]
        }
        if {[is_inverter $driver]} {
            incr inversions
        } elseif {![is_buffer $driver]} {
            return [list inst $driver $inversions]
        }
        set net [[input_iterm $driver] getNet]
    }
    return [list none {} $inversions]
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        lassign [source_of $net] kind driver inversions
        if {$inversions % 2} {
            return ""
        }
        switch $kind {
            port {return $driver}
            none {return ""}
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            return ""
        }
        set net [$clock_pin getNet]
    }
    return ""
}

proc q_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# flops and their clocks
set flops {}
set ::scan_domain [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set ::scan_domain $inst [clock_of $inst]
    }
}
set unclocked [llength [lsearch -all -exact [dict values $::scan_domain] ""]]
puts "scan: [llength $flops] flops, $unclocked without a clock port"
if {$unclocked > 0} {
    error "scan: flops whose clock does not trace to a port"
}

# A capture stage (a flop fed by a port or by a flop of the other clock)
# never ends a chain, since the crossing check fails a chain that ends on a
# synchronizer's first stage.
proc is_capture {flop} {
    lassign [source_of [[$flop findITerm D] getNet]] kind driver inversions
    if {$kind eq "port"} {
        return 1
    }
    if {$kind eq "inst" && [dict exists $::scan_domain $driver]} {
        return [expr {[dict get $::scan_domain $driver] ne [dict get $::scan_domain $flop]}]
    }
    return 0
}

# slices of equal count, west to east, one chain each
set keyed {}
foreach inst $flops {
    lappend keyed [list {*}[$inst getLocation] $inst]
}
set by_x [lsort -integer -index 0 $keyed]
set total [llength $by_x]

# Each chain climbs the west half of its slice and comes down the east
# half in 30 um bands, turning at every band, so both ends lie at the south.
set ::scan_band [expr {round(30 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
proc serpentine {placed direction} {
    set keyed {}
    foreach entry $placed {
        lassign $entry x y inst
        set row [expr {$y / $::scan_band}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list [expr {$direction * $row}] $x $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set fabric_clock clk_fabric
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set slice [lrange $by_x $first $last]
    set half [expr {[llength $slice] / 2}]
    set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $slice $half end] -1]]

    # fabric flops first, so that a chain crosses the clocks at most once
    set fabric {}
    set core {}
    foreach inst $order {
        if {[dict get $::scan_domain $inst] eq $fabric_clock} {
            lappend fabric $inst
        } else {
            lappend core $inst
        }
    }
    set order [concat $fabric $core]

    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [is_capture [lindex $order $tail]]} {
        incr tail -1
    }
    if {$tail < [llength $order] - 1} {
        set keep [lindex $order $tail]
        set order [lreplace $order $tail $tail]
        lappend order $keep
    }
    lappend chains [list $order [llength $fabric]]
}

# stitching
set lockup [$db findMaster sg13g2_dllrq_1]
set tie_high [$db findMaster sg13g2_tiehi]
set lockups 0
set orphans {}
for {set k 0} {$k < $chain_count} {incr k} {
    lassign [lindex $chains $k] order fabric_count

    # scan_in, after its port buffer; a port that the netlist left unread
    # has none, so it gets one here. Repair removed such buffers where it
    # could, so they are kept from it.
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    set buffer NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set buffer [$iterm getInst]
            set net [[output_iterm $buffer] getNet]
        }
    }
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_${k}_buffer"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_${k}_buffered"]
        [$buffer findITerm X] connect $net
        set pin [$port getBBox]
        $buffer setLocation [$pin xMin] [expr {[$pin yMax] + 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        $buffer setPlacementStatus PLACED
    }
    $buffer setDoNotTouch 1

    set index 0
    foreach flop $order {
        if {$index == $fabric_count && $fabric_count > 0} {
            # A lockup latch, open while the fabric clock is low, holds the
            # last fabric bit for half a cycle so that the core flop can take
            # it at the same edge without a hold race.
            set previous [lindex $order [expr {$index - 1}]]
            set name "scan_lockup_$k"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            foreach inst [list $latch $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            incr lockups
        }
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        lassign [source_of [[$flop findITerm SCE] getNet]] kind driver inversions
        if {$kind ne "port" || $driver ne "scan_en" || $inversions % 2} {
            error "[$flop getName] does not take its scan enable from scan_en"
        }
        set net [q_net $flop]
        incr index
    }

    # scan_out, through a port buffer; the tie that held the port low goes
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set port_driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_driver $iterm
        }
    }
    if {$port_driver ne "NULL" && [is_buffer [$port_driver getInst]]} {
        set buffer_input [input_iterm [$port_driver getInst]]
        lappend orphans [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        if {$port_driver ne "NULL"} {
            set tie [$port_driver getInst]
            if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                error "scan_out\[$k\] is driven by [$tie getName], not a tie"
            }
            odb::dbInst_destroy $tie
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_${k}_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        lassign [[lindex $order end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "scan: chain $k has [llength $order] flops, $fabric_count on $fabric_clock"
}

# the tie that held the scan outputs low, once nothing reads it
foreach net [lsort -unique $orphans] {
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        } else {
            lappend ties [$iterm getInst]
        }
    }
    if {$readers == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
puts "scan: $lockups lockup latches"
