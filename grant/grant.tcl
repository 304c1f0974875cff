# release 1.3: the memory grant in a step's done cycle, as a functional ECO on the routed release 1.1 layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc grant_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "grant: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[grant_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "grant: $name/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "grant: [$net getName] has no driver"
}

# the net that a chain of buffers and inverters starts from, and the number
# of inversions on the way
proc net_root {net} {
    set inversions 0
    while {1} {
        set driver [[driver_of $net] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return [list $net [expr {$inversions % 2}]]
        }
        if {[string match *_inv_* $master]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
}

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

proc grant_gate {name master pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lappend ::grant_new $inst
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# the gate in front of the grant register
# Release 1.1 decides the grant as NOR3(A, B, C) with A = NAND2(req, gap
# zero and no strobe in the middle stage), B = not idle and C = the strobe
# in the input stage. C is the term that goes.
set grant_register "u_seq.bus_mem_grant\$_DFF_PP0_"
set grant_net [pin_net $grant_register D]
set old_gate [[driver_of $grant_net] getInst]
if {[[$old_gate getMaster] getName] ne "sg13g2_nor3_1"} {
    error "grant: [$old_gate getName] is [[$old_gate getMaster] getName], not the NOR3 of release 1.1"
}
set input_step [pin_net "u_ring.input_step\$_DFF_PP0_" Q]
if {[net_root [[$old_gate findITerm C] getNet]] ne [list $input_step 0]} {
    error "grant: [$old_gate getName]/C is not the input-stage strobe"
}
set not_ready [[$old_gate findITerm A] getNet]
set not_idle [[$old_gate findITerm B] getNet]

# SOLVE and solve_done, as the step_done register takes it
lassign [net_root [pin_net "u_seq.step_done\$_DFF_PP0_" D]] done_cycle inverted
if {$inverted} {
    error "grant: the done-cycle net [$done_cycle getName] is inverted at step_done"
}
set request [pin_net "u_config.bus_mem_req\$_DFFE_PP0P_" Q]
set gap1 [pin_net "u_seq.grant_gap\\\[1\\\]\$_DFFE_PP0P_" Q]
set gap0 [pin_net "u_seq.grant_gap\\\[0\\\]\$_DFFE_PP0P_" Q]
puts "grant: [$old_gate getName] goes, done cycle on [$done_cycle getName]"

set before [net_pins]
global_route -start_incremental

# new grant = not (NOT_READY or NOT_IDLE) or (done cycle and request and gap zero)
set grant_new {}
lassign [$old_gate getLocation] old_x old_y
odb::dbInst_destroy $old_gate
set gap_zero [odb::dbNet_create $block grant_gap_zero_n]
set done_grant_n [odb::dbNet_create $block grant_done_n]
grant_gate grant_gap_zero sg13g2_nor2_1 [list A $gap1 B $gap0 Y $gap_zero]
grant_gate grant_done sg13g2_nand3_1 [list A $done_cycle B $request C $gap_zero Y $done_grant_n]
grant_gate grant_next sg13g2_o21ai_1 [list A1 $not_ready A2 $not_idle B1 $done_grant_n Y $grant_net]
puts "grant: [llength $grant_new] cells added"

# placement
# Every cell of release 1.1 is locked, and only the fillers around the old
# gate's place give way.
set margin [expr {8 * $dbu}]
set status [dict create]
set fillers_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $grant_new $inst] >= 0} {
        continue
    }
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        if {abs($x - $old_x) <= $margin && abs($y - $old_y) <= $margin} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            continue
        }
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "grant: $fillers_removed fillers removed"
foreach inst $grant_new {
    $inst setLocation $old_x $old_y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $grant_new {
    lassign [$inst getLocation] x y
    puts [format "grant: %s placed %.1f um from the old gate" [$inst getName] \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
}
check_placement
global_connect

# routing of the nets whose pins changed or moved
set changed {}
dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
    }
}
puts "grant: [llength $changed] nets to route"
set out [open $::env(REPORTS_DIR)/grant_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grant.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/grant_route_drc.rpt -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/grant_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/grant_antennas.log

filler_placement -prefix GRANT_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# timing on extracted wires
set ::clock_tree_built 1
read_sdc $::env(HHE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins grant_next/Y] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_pins grant_next/Y] -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
