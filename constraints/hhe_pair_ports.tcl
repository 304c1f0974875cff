# engine port budgets at the pair's ports

source constraints/hhe_arrival.tcl

# corners whose cell library the session has read
proc hhe_corners {} {
    set corners {}
    foreach library [get_libs *] {
        if {[regexp {^sg13g2_stdcell_(slow|typ|fast)_} [get_name $library] -> corner] && $corner ni $corners} {
            lappend corners $corner
        }
    }
    if {![llength $corners]} {
        error "no cell library of the slow, typ or fast corner is loaded"
    }
    return $corners
}

# With several corners loaded, as in the router, -max takes the latest
# arrival and -min the earliest, so that setup is exact at the slow corner
# and hold at the fast one.
proc hhe_insertion {clock side} {
    set times [lsort -real [lmap corner [hhe_corners] {dict get $::hhe_arrival $clock $corner}]]
    return [lindex $times [expr {$side eq "max" ? "end" : 0}]]
}

# The delays count from the cell that drives the engine's clock pin, the
# pair's leaf of the clock split, which is a leaf pin also where the engine
# is read flat. Before the split is built the port drives the pin, and the
# clock's edge is the reference.
proc hhe_clock_reference {engine clock} {
    set net [get_nets -of_objects [get_pins $engine/$clock]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return [list -clock $clock]
    }
    return [list -clock $clock -reference_pin $drivers]
}

proc hhe_input_budget {engine clock max min ports} {
    set reference [hhe_clock_reference $engine $clock]
    set_input_delay {*}$reference -max [expr {$max + [hhe_insertion $clock max]}] $ports
    set_input_delay {*}$reference -min [expr {$min + [hhe_insertion $clock min]}] $ports
}

proc hhe_output_budget {engine clock max min ports} {
    set reference [hhe_clock_reference $engine $clock]
    set_output_delay {*}$reference -max [expr {$max - [hhe_insertion $clock max]}] $ports
    set_output_delay {*}$reference -min [expr {$min - [hhe_insertion $clock min]}] $ports
}
