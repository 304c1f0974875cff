# port nets after routing

# Each port net but the clocks' must still reach engine pins alone, apart
# from the antenna diodes beside them. Any other cell there fails the run.
set block [ord::get_db_block]
set bare 0
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_fabric}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master getName] ne "sg13g2_antennanp"} {
            error "port net [$net getName] holds [[$iterm getInst] getName] ([$master getName])"
        }
        incr diodes
    }
    incr bare
}
puts "port nets with no cell but the engines and diodes: $bare, diodes on them: $diodes"
