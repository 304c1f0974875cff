# picture of a routed hhe_pair from its DEF
#   QT_QPA_PLATFORM=offscreen openroad -exit scripts/pair_picture.tcl
# with PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS (technology LEF first) set

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The TopMetal2 stripes cover both engines, so the supply nets are left out
# and the signal wires, cells and pins of the margins show.
set options {}
foreach option {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 "Misc/Instances/Blockages"} {
    lappend options -display_option [list $option false]
}
lappend options -display_option [list "Misc/Scale bar" true]

# about 1,000 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1000.0}] {*}$options $::env(PICTURE_PNG)
