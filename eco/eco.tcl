# release 1.1: STEP_CYCLES_MAX as a functional ECO on the routed release 1.0 layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# editing procedures
# A flat name keeps the brackets of its bus bit escaped, as the database does.
proc bus_name {name bit {suffix ""}} {
    return "$name\\\[$bit\\\]$suffix"
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin_net {name pin} {
    set net [[[eco_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    return $net
}

proc eco_cell {name master} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lappend ::eco_new $inst
    return $inst
}

proc eco_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc eco_connect {net name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_gate {name master pins} {
    eco_cell $name $master
    foreach {pin net} $pins {
        eco_connect $net $name $pin
    }
}

# pins and places of every net, to find the nets that the ECO touches
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

set before [net_pins]
global_route -start_incremental
set eco_new {}
set eco_pins {}

# new registers and their cones, from the patched RTL's netlist
source $::env(ECO_CONE_TCL)

# address decode of STEP_CYCLES_MAX and the register take
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set addr($bit) [eco_pin_net [bus_name u_config.bus_addr $bit {$_DFF_P_}] Q]
}
foreach name {bus_open bus_tag} {
    set q($name) [eco_pin_net "u_config.$name\$_DFF_PP0_" Q]
}
foreach name {last_tag answer_pending bus_mem_req answer_read command_write} {
    set q($name) [eco_pin_net "u_config.$name\$_DFFE_PP0P_" Q]
}
foreach bit {0 1 2} {
    set q(wait$bit) [eco_pin_net [bus_name u_config.memory_wait $bit {$_DFF_PP0_}] Q]
}
set q(answer_cycles_max) [eco_pin_net "u_config.answer_cycles_max\$_DFFE_PP0P_" Q]
foreach name {tag_new idle open_idle take high_zero middle_zero low_ones low_bits hit take_hit_n} {
    set n($name) [eco_net eco_${name}_n]
}
eco_gate eco_tag_new sg13g2_xor2_1 [list A $q(bus_tag) B $q(last_tag) X $n(tag_new)]
eco_gate eco_idle sg13g2_nor4_1 [list A $q(answer_pending) B $q(bus_mem_req) C $q(wait0) D $q(wait1) Y $n(idle)]
eco_gate eco_open_idle sg13g2_nor2b_1 [list A $q(wait2) B_N $q(bus_open) Y $n(open_idle)]
eco_gate eco_take sg13g2_and3_1 [list A $n(tag_new) B $n(idle) C $n(open_idle) X $n(take)]
eco_gate eco_high_zero sg13g2_nor4_1 [list A $addr(15) B $addr(14) C $addr(13) D $addr(12) Y $n(high_zero)]
eco_gate eco_middle_zero sg13g2_nor4_1 [list A $addr(11) B $addr(10) C $addr(9) D $addr(8) Y $n(middle_zero)]
eco_gate eco_low_ones sg13g2_nor3_1 [list A $addr(7) B $addr(6) C $addr(5) Y $n(low_ones)]
eco_gate eco_low_bits sg13g2_nor2b_1 [list A $addr(2) B_N $addr(4) Y $n(low_bits)]
set n(low_bits_3) [eco_net eco_low_bits_3_n]
eco_gate eco_low_bits_3 sg13g2_and2_1 [list A $n(low_bits) B $addr(3) X $n(low_bits_3)]
eco_gate eco_hit sg13g2_and4_1 [list A $n(high_zero) B $n(middle_zero) C $n(low_ones) D $n(low_bits_3) X $n(hit)]
eco_gate eco_take_hit_n sg13g2_nand2_1 [list A $n(take) B $n(hit) Y $n(take_hit_n)]

# The address was unmapped in release 1.0, so its DECERR is masked at the take.
set decerr "u_config.answer_decerr\$_DFFE_PP0P_"
set decerr_old [eco_pin_net $decerr D]
set decerr_new [eco_net eco_decerr_d]
eco_gate eco_decerr sg13g2_and2_1 [list A $decerr_old B $n(take_hit_n) X $decerr_new]
eco_connect $decerr_new $decerr D
set anchor([eco_inst eco_decerr]) [eco_inst $decerr]

# Every register group reads zero for the new address, so the value joins
# each data bit by an OR at the response register.
foreach name {answer_ready keep_read keep_write read_select read_select_low read_select_high} {
    set n($name) [eco_net eco_${name}_n]
}
eco_gate eco_answer_ready sg13g2_and4_1 [list A $q(bus_open) B $q(answer_pending) C $q(answer_read) D $q(answer_cycles_max) X $n(answer_ready)]
eco_gate eco_keep_read sg13g2_nand2b_1 [list A_N $q(command_write) B $q(wait2) Y $n(keep_read)]
eco_gate eco_keep_write sg13g2_nand2_1 [list A $q(wait0) B $q(command_write) Y $n(keep_write)]
eco_gate eco_read_select sg13g2_and3_1 [list A $n(answer_ready) B $n(keep_read) C $n(keep_write) X $n(read_select)]
eco_gate eco_read_select_low sg13g2_buf_2 [list A $n(read_select) X $n(read_select_low)]
eco_gate eco_read_select_high sg13g2_buf_2 [list A $n(read_select) X $n(read_select_high)]
for {set bit 0} {$bit < 16} {incr bit} {
    set register [bus_name u_config.rsp_data $bit {$_DFFE_PP0P_}]
    set select [expr {$bit < 8 ? $n(read_select_low) : $n(read_select_high)}]
    set old [eco_pin_net $register D]
    set new [eco_net eco_rsp_data_d_$bit]
    set max [eco_pin_net [bus_name u_config.step_cycles_max $bit {$_DFFE_PP0P_}] Q]
    eco_gate eco_rsp_data_$bit sg13g2_a21o_1 [list A1 $select A2 $max B1 $old X $new]
    eco_connect $new $register D
    set anchor([eco_inst eco_rsp_data_$bit]) [eco_inst $register]
}

# Liberty's fanout limit of 8: where the new loads take an existing net over
# it, they move to a buffer of their own on that net.
set buffered 0
foreach net [lsort -unique [lmap iterm [concat {*}[lmap inst $eco_new {$inst getITerms}]] {$iterm getNet}]] {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 9} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [lsearch -exact $eco_new [$iterm getInst]] >= 0} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 2} {
        error "eco: [$net getName] is over the fanout limit with [llength $loads] new load"
    }
    set buffer eco_fanout_$buffered
    set output [eco_net ${buffer}_n]
    eco_gate $buffer sg13g2_buf_1 [list A $net X $output]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    puts "eco: [llength $loads] new loads of [$net getName] behind $buffer"
    incr buffered
}
puts "eco: [llength $eco_new] cells added"

# first places
# Each new cell starts at the mean place of the cells that it shares nets
# with, found by relaxation over the new cells.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fixed_x 0
set fixed_y 0
set fixed_count 0
foreach inst $eco_new {
    set neighbours($inst) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst} {
                lappend neighbours($inst) $cell
            }
        }
    }
}
foreach inst $eco_new {
    foreach cell $neighbours($inst) {
        if {[lsearch -exact $eco_new $cell] < 0} {
            lassign [centre $cell] x y
            set fixed_x [expr {$fixed_x + $x}]
            set fixed_y [expr {$fixed_y + $y}]
            incr fixed_count
        }
    }
}
# The gates in front of a register's D pin stay at that register, so that
# the late path keeps its release 1.0 wire.
foreach inst $eco_new {
    if {[info exists anchor($inst)]} {
        set place($inst) [centre $anchor($inst)]
    } else {
        set place($inst) [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
    }
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $eco_new {
        if {[info exists anchor($inst)]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach cell $neighbours($inst) {
            if {[info exists place($cell)]} {
                lassign $place($cell) x y
            } else {
                lassign [centre $cell] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $neighbours($inst)]
        set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}

# the net that a tree of buffers and inverters fans out from, and the
# number of inversions on the way
proc net_root {net} {
    set inversions 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return [list $net [expr {$inversions % 2}]]
        }
        if {[string match *_inv_* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc sink_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# Resets and scan enables: the nearest net of the same tree that still has
# a spare load under Liberty's fanout limit of 8.
set reference [bus_name u_config.step_cycles_last 0 {$_DFFE_PP0P_}]
foreach pin {RESET_B SCE} {
    set root [net_root [eco_pin_net $reference $pin]]
    set roots [dict create]
    set branches($pin) {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [lsearch -exact $eco_new $inst] >= 0} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {![dict exists $roots $net]} {
            dict set roots $net [expr {[net_root $net] eq $root}]
        }
        if {[dict get $roots $net]} {
            lappend branches($pin) [list $net {*}[centre $inst]]
        }
    }
    puts "eco: [llength $branches($pin)] $pin pins on the tree of [[lindex $root 0] getName]"
}

foreach name $eco_registers {
    set inst [eco_inst $name]
    lassign $place($inst) x y
    foreach pin {RESET_B SCE} {
        set best NULL
        set best_distance 1e30
        foreach branch $branches($pin) {
            lassign $branch net cell_x cell_y
            set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {$distance < $best_distance && [sink_count $net] < 8} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "eco: no $pin branch with a spare load for $name"
        }
        eco_connect $best $name $pin
        puts [format "eco: %s/%s on %s, %.0f um away" $name $pin [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}

# clock leaves
# A spare load on an existing leaf lies 40 to 100 um away, too far for the
# clock's slew limit, so the new registers get leaf buffers of their own,
# in groups of at most six. Each is a sibling of the nearest leaf buffer
# whose input net has a spare load, and of the same cell.
set clock_root [net_root [eco_pin_net $reference CLK]]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]
            && [net_root [[$inst findITerm A] getNet]] eq $clock_root} {
        lappend leaves $inst
    }
}
set order [lsort -command {apply {{a b} {
    lassign $::place([eco_inst $a]) ax ay
    lassign $::place([eco_inst $b]) bx by
    expr {$ay < $by ? -1 : $ay > $by ? 1 : $ax < $bx ? -1 : $ax > $bx ? 1 : 0}
}}} $eco_registers]
set groups [expr {([llength $order] + 5) / 6}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $order [expr {$group * [llength $order] / $groups}] [expr {($group + 1) * [llength $order] / $groups - 1}]]
    set x 0
    set y 0
    foreach name $members {
        lassign $place([eco_inst $name]) member_x member_y
        set x [expr {$x + $member_x / double([llength $members])}]
        set y [expr {$y + $member_y / double([llength $members])}]
    }
    set best NULL
    set best_distance 1e30
    foreach leaf $leaves {
        lassign [centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance && [sink_count [[$leaf findITerm A] getNet]] < 8} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer eco_clock_$group
    set output [eco_net ${buffer}_n]
    eco_gate $buffer [[$best getMaster] getName] [list A [[$best findITerm A] getNet] X $output]
    $output setSigType CLOCK
    set place([eco_inst $buffer]) [list [expr {int($x)}] [expr {int($y)}]]
    foreach name $members {
        eco_connect $output $name CLK
    }
    puts [format "eco: %s beside %s (%.0f um) clocks %d registers" $buffer [$best getName] \
        [expr {$best_distance / double($dbu)}] [llength $members]]
}

# scan chains
# A chain runs from scan_in to scan_out through SCD pins, with buffers, delay
# cells and lockup latches between its registers.
proc scan_next {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match sg13g2_sdfr* $master]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
                lappend found [list latch $inst]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set output [expr {[string match *_inv_* $master] ? "Y" : "X"}]
                lappend queue [[$inst findITerm $output] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: scan net [$net getName] feeds [llength $found] scan elements"
    }
    return [lindex $found 0]
}

for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous NULL
    set length($chain) 0
    set sites($chain) {}
    while {1} {
        lassign [scan_next $net] kind element
        if {$kind eq "port"} {
            break
        }
        set net [[$element findITerm Q] getNet]
        if {$kind eq "latch"} {
            set previous NULL
            continue
        }
        incr length($chain)
        # a register may take a new one ahead of it if both are on the core clock
        if {$previous ne "NULL" && [net_root [[$element findITerm CLK] getNet]] eq $clock_root
                && [net_root [[$previous findITerm CLK] getNet]] eq $clock_root} {
            lappend sites($chain) $element
        }
        set previous $element
    }
    puts "eco: chain $chain has $length($chain) registers"
}

# Eight chains of 1,391 or 1,392 registers take 17 more, so four end with one
# register more than the other four. The nearest pair of new register and
# chain goes first, as long as every chain can still reach that length. Two
# new registers ahead of one site follow each other in the chain.
set total [expr {[llength $eco_registers] + [tcl::mathop::+ {*}[lmap chain {0 1 2 3 4 5 6 7} {set length($chain)}]]}]
set shortest [expr {$total / 8}]
set longer [expr {$total % 8}]
set pairs {}
foreach name $eco_registers {
    lassign $place([eco_inst $name]) x y
    for {set chain 0} {$chain < 8} {incr chain} {
        foreach site $sites($chain) {
            lassign [centre $site] site_x site_y
            lappend pairs [list [expr {abs($site_x - $x) + abs($site_y - $y)}] $name $chain $site]
        }
    }
}
set placed {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance name chain site
    if {[lsearch -exact $placed $name] >= 0} {
        continue
    }
    set full [llength [lmap c {0 1 2 3 4 5 6 7} {expr {$length($c) > $shortest ? $c : [continue]}}]]
    set limit [expr {$full < $longer ? $shortest + 1 : $shortest}]
    if {$length($chain) >= $limit} {
        continue
    }
    set missing 0
    foreach c {0 1 2 3 4 5 6 7} {
        set reach [expr {$c == $chain ? $length($c) + 1 : $length($c)}]
        incr missing [expr {max(0, $shortest - $reach)}]
    }
    if {$missing > [llength $eco_registers] - [llength $placed] - 1} {
        continue
    }
    set next [$site getName]
    eco_connect [eco_pin_net $next SCD] $name SCD
    eco_connect [eco_pin_net $name Q] $next SCD
    incr length($chain)
    lappend placed $name
    puts [format "eco: %s joins chain %d ahead of %s, %.0f um away" $name $chain $next [expr {$distance / double($dbu)}]]
}
if {[llength $placed] != [llength $eco_registers]} {
    error "eco: [expr {[llength $eco_registers] - [llength $placed]}] new registers found no chain"
}
puts "eco: chains of [lmap chain {0 1 2 3 4 5 6 7} {set length($chain)}] registers"

# placement
# Every cell of release 1.0 is locked, and only the fillers around the new
# cells' first places give way.
set margin [expr {15 * $dbu}]
set x_min 1e30
set y_min 1e30
set x_max -1e30
set y_max -1e30
foreach inst $eco_new {
    lassign $place($inst) x y
    set x_min [expr {min($x_min, $x - $margin)}]
    set y_min [expr {min($y_min, $y - $margin)}]
    set x_max [expr {max($x_max, $x + $margin)}]
    set y_max [expr {max($y_max, $y + $margin)}]
}
set status [dict create]
set fillers_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_new $inst] >= 0} {
        continue
    }
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            continue
        }
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts [format "eco: %d fillers removed in (%.1f %.1f) to (%.1f %.1f)" $fillers_removed \
    [expr {$x_min / $dbu}] [expr {$y_min / $dbu}] [expr {$x_max / $dbu}] [expr {$y_max / $dbu}]]

foreach inst $eco_new {
    lassign $place($inst) x y
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $eco_new {
    lassign $place($inst) x y
    lassign [centre $inst] placed_x placed_y
    set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    if {$moved > 20} {
        puts [format "eco: %s placed %.1f um from its first place" [$inst getName] $moved]
    }
}
dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
}
check_placement

# supplies of the new cells
global_connect

# Wires of nets whose pins changed or moved no longer fit them.
set after [net_pins]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
    }
}
puts "eco: [llength $changed] nets to route"
set out [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# routing
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# timing repair on the touched paths
# Every cell of release 1.0 is kept from repair, so that only the new cells
# can be sized or buffered, and a second round of routing follows only if
# the repair changed a net.
set ::clock_tree_built 1
read_sdc $::env(HHE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set kept {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_new $inst] < 0 && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
set before [net_pins]
global_route -start_incremental
repair_timing -setup -hold -verbose
set repaired {}
dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend repaired $name
    }
}
puts "eco: repair changed [llength $repaired] nets"
if {[llength $repaired]} {
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach name $repaired {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1
    dict for {name state} $status {
        [$block findInst $name] setPlacementStatus $state
    }
} else {
    global_route -end_incremental
}
foreach inst $kept {
    $inst setDoNotTouch 0
}

# fill
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# timing on extracted wires
set ::clock_tree_built 1
read_sdc $::env(HHE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_nets eco_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_nets eco_*] -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
