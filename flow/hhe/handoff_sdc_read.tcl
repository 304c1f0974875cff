# a hand-off SDC read on its own, against the released netlist

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design hhe

# The sign-off helper must not be needed, nor found.
if {[info commands at_mean_arrival] ne ""} {
    error "the sign-off helper is loaded"
}

# every reference register that the copy names
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
foreach {match name} [regexp -all -inline {get_pins \{([^\}]+)\}} $text] {
    if {[llength [get_pins -quiet $name]] != 1} {
        error "$name is no pin of the netlist"
    }
}

read_sdc $::env(HANDOFF_SDC)

# A ring input path must come out timed against the reference register.
set_propagated_clock [all_clocks]
set path [lindex [find_timing_paths -from [get_ports ring_in_step] -path_delay max] 0]
if {$path eq ""} {
    error "no path from ring_in_step"
}
report_checks -from [get_ports ring_in_step] -format full_clock_expanded -digits 3
