# one mode's constraints for the hand-off, with the port budgets' reference registers named

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics of every released corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(HANDOFF_SPEF_DIR) hhe_$corner.spef]
}

# The sign-off helper picks, for each clock, the register whose arrival lies
# nearest the mean of all registers at every corner loaded. The tree is
# built, so it measures the propagated clocks.
set ::clock_tree_built 1
set source $::env(HANDOFF_SDC_SOURCE)
read_sdc $source

# each clock's reference register, named in the text
set file [open $source]
set text [read $file]
close $file

set clocks [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \S+\]} $text]]
if {![llength $clocks]} {
    error "$source passes no clock to at_mean_arrival"
}

set notes {}
foreach call $clocks {
    regexp {at_mean_arrival (\S+)\]} $call -> clock
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave no reference register: $words"
    }
    set pin [get_full_name [lindex $words $at+1]]
    set means [lmap corner $::env(CORNERS) {format %.3f [mean_clock_arrival $clock $corner]}]
    lappend notes [format "#   %-11s %s, mean %s ns" $clock $pin [join $means ", "]]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}

# The helper's source line gives way to the figures it resolved.
set header [list \
    "# Port delays count from the clock's arrival at one register, the one" \
    "# nearest the mean arrival of the clock's registers on the routed block." \
    "# Reference register and mean arrival at [join $::env(CORNERS) {, }]:" \
    {*}$notes]
set lines {}
set replaced 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        lappend lines {*}$header
        set replaced 1
    } else {
        lappend lines $line
    }
}
if {!$replaced} {
    error "$source sources no helper"
}

set out $::env(HANDOFF_SDC)
set file [open $out.part w]
puts -nonewline $file [join $lines "\n"]
close $file
file rename -force $out.part $out
