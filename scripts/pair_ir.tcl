# static drop of the pair's TopMetal2 grid, fed at both ends of every stripe
#   openroad -exit scripts/pair_ir.tcl
# with IR_DEF, IR_LEFS (technology LEF first), IR_LIBS, IR_SDC, IR_ENGINE_W
# (power of one engine in watts) and IR_OUT (a folder) set

foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 1.2

# The engines' own power stands for all of their cells, which the abstract
# hides.
foreach engine {u_hhe0 u_hhe1} {
    set_pdnsim_inst_power -inst $engine -power $::env(IR_ENGINE_W)
}

# feed points, a square of one stripe width at each end
foreach net {VDD VSS} volts [list $supply 0.0] {
    set vsrc [open $::env(IR_OUT)/$net.vsrc w]
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} {
                continue
            }
            set size [expr {[$box getDY] / double($dbu)}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            foreach x [list [expr {[$box xMin] / double($dbu) + $size / 2}] [expr {[$box xMax] / double($dbu) - $size / 2}]] {
                puts $vsrc [format "%.3f, %.3f, %.3f, %.2f" $x $y $size $volts]
                incr count
            }
        }
    }
    close $vsrc
    puts "$net: $count feed points"
    analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
