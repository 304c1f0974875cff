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

# A flop whose clear is tied starts unknown in functional mode and keeps
# scan_out unknown through the four-state check, so every chain ends on a
# flop with a clear. Every register that feeds its data or its clock gate
# must have a clear as well, or the end flop takes an unknown from an
# uncleared pipeline once reset is released. The search stops there: the
# reset sequencer and the bus registers have no clear, yet hold known values
# after reset, which a deeper search can't tell.
proc has_clear {flop} {
    lassign [source_of [[$flop findITerm RESET_B] getNet]] kind driver inversions
    return [expr {$kind eq "inst" && ![string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

proc is_state {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dl|s?lgcp)} [$master getName]]}]
}

# registers, memories and clock gates that feed a register's data or a
# clock gate's enable, through logic
proc state_sources {inst} {
    set nets {}
    foreach pin {D GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lassign [source_of [$clock getNet]] kind driver inversions
        if {$kind eq "inst"} {
            lappend nets [[output_iterm $driver] getNet]
        }
    }
    set sources {}
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] == 0} {
                return undriven
            }
            continue
        }
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            continue
        }
        if {[is_state $driver]} {
            lappend sources $driver
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [lsort -unique $sources]
}

proc fed_by_cleared {inst} {
    set sources [state_sources $inst]
    if {$sources eq "undriven"} {
        return 0
    }
    foreach source $sources {
        set master [[$source getMaster] getName]
        if {[string match sg13g2_sdfr* $master]} {
            if {![has_clear $source]} {
                return 0
            }
        } elseif {[string match sg13g2_*lgcp* $master]} {
            if {![fed_by_cleared $source]} {
                return 0
            }
        } else {
            return 0
        }
    }
    return 1
}

proc stays_known {flop} {
    return [expr {[has_clear $flop] && [fed_by_cleared $flop]}]
}

# port pins and distances
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
    lassign $point px py
    lassign [$inst getLocation] x y
    return [expr {abs($x - $px) + abs($y - $py)}]
}

proc by_distance {flops point} {
    set keyed [lmap inst $flops {list [distance $inst $point] $inst}]
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

set fabric_clock clk_fabric
set core_flops {}
foreach inst $flops {
    if {[dict get $::scan_domain $inst] ne $fabric_clock} {
        lappend core_flops $inst
    }
}

# chain ends, next to the scan_out pins
# The end flop is a core flop, since the core part of a chain comes last,
# and never a capture stage.
set taken [dict create]
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
    set tail NULL
    set tried 0
    foreach inst [by_distance $core_flops [pin_centre "scan_out\[$k\]"]] {
        if {[dict exists $taken $inst] || [is_capture $inst]} {
            continue
        }
        incr tried
        if {[stays_known $inst]} {
            set tail $inst
            break
        }
    }
    if {$tail eq "NULL"} {
        error "scan: no flop for the end of chain $k that is known after reset"
    }
    dict set taken $tail 1
    lappend tails $tail
    puts [format "scan: chain %d ends on %s, %.0f um from its pin, %d candidates tried" $k [$tail getName] \
              [expr {double([distance $tail [pin_centre "scan_out\[$k\]"]]) / $dbu}] $tried]
}

# slices of equal count, west to east, one chain each
proc slices {flops taken count} {
    set keyed {}
    foreach inst $flops {
        if {![dict exists $taken $inst]} {
            lappend keyed [list {*}[$inst getLocation] $inst]
        }
    }
    set by_x [lsort -integer -index 0 $keyed]
    set total [llength $by_x]
    set result {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend result [lrange $by_x $first $last]
    }
    return $result
}

proc has_domain {slice clock} {
    foreach entry $slice {
        if {[dict get $::scan_domain [lindex $entry 2]] eq $clock} {
            return 1
        }
    }
    return 0
}

# chain starts, next to the scan_in pins
# A chain that holds fabric flops starts on one, so that it crosses the
# clocks once, from fabric to core, where the lockup latch goes.
set draft [slices $flops $taken $chain_count]
set heads {}
for {set k 0} {$k < $chain_count} {incr k} {
    set domain [expr {[has_domain [lindex $draft $k] $fabric_clock] ? $fabric_clock : "clk_core"}]
    set head NULL
    foreach inst [by_distance $flops [pin_centre "scan_in\[$k\]"]] {
        if {![dict exists $taken $inst] && [dict get $::scan_domain $inst] eq $domain} {
            set head $inst
            break
        }
    }
    if {$head eq "NULL"} {
        error "scan: no $domain flop for the start of chain $k"
    }
    dict set taken $head 1
    lappend heads $head
    puts [format "scan: chain %d starts on %s, %.0f um from its pin" $k [$head getName] \
              [expr {double([distance $head [pin_centre "scan_in\[$k\]"]]) / $dbu}]]
}

# The slices move a little once the ends are out. A fabric flop that lands
# in a chain with a core head goes to the nearest chain with a fabric head,
# in exchange for that chain's core flop closest to it.
set sliced [slices $flops $taken $chain_count]
set fabric_chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    if {[dict get $::scan_domain [lindex $heads $k]] eq $fabric_clock} {
        lappend fabric_chains $k
    }
}
set exchanges 0
for {set k 0} {$k < $chain_count} {incr k} {
    if {[lsearch -exact $fabric_chains $k] >= 0} {
        continue
    }
    set index 0
    foreach entry [lindex $sliced $k] {
        set inst [lindex $entry 2]
        if {[dict get $::scan_domain $inst] eq $fabric_clock} {
            if {[llength $fabric_chains] == 0} {
                error "scan: fabric flops but no chain that starts on one"
            }
            set target [lindex [lsort -integer -index 0 [lmap j $fabric_chains {
                list [expr {abs($j - $k)}] $j}]] 0 1]
            lassign $entry x y
            set best -1
            set best_gap 0
            set position 0
            foreach other [lindex $sliced $target] {
                lassign $other ox oy candidate
                set gap [expr {abs($ox - $x) + abs($oy - $y)}]
                if {[dict get $::scan_domain $candidate] ne $fabric_clock
                    && ($best < 0 || $gap < $best_gap)} {
                    set best $position
                    set best_gap $gap
                }
                incr position
            }
            set swapped [lindex $sliced $target $best]
            lset sliced $target $best $entry
            lset sliced $k $index $swapped
            incr exchanges
        }
        incr index
    }
}
if {$exchanges > 0} {
    puts "scan: $exchanges fabric flops moved to a chain that starts on the fabric clock"
}

# Each chain climbs the west half of its slice and comes down the east
# half in 30 um bands, turning at every band, so both ends lie at the south.
set ::scan_band [expr {round(30 * $dbu)}]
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

set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set slice [lindex $sliced $k]
    set half [expr {[llength $slice] / 2}]
    set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $slice $half end] -1]]

    # fabric flops first, so that a chain crosses the clocks at most once
    set fabric {}
    set core {}
    foreach inst [concat [list [lindex $heads $k]] $order] {
        if {[dict get $::scan_domain $inst] eq $fabric_clock} {
            lappend fabric $inst
        } else {
            lappend core $inst
        }
    }
    if {[llength $fabric] > 0 && [lindex $fabric 0] ne [lindex $heads $k]} {
        error "scan: chain $k holds fabric flops but starts on the core clock"
    }
    set order [concat $fabric $core [list [lindex $tails $k]]]
    lappend chains [list $order [llength $fabric]]
}

# stitching

# port buffers go just inside the die at their pin
proc place_at_pin {inst name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    lassign [pin_centre $name] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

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
    }
    place_at_pin $buffer "scan_in\[$k\]"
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
        place_at_pin [$port_driver getInst] "scan_out\[$k\]"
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
        place_at_pin $buffer "scan_out\[$k\]"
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
