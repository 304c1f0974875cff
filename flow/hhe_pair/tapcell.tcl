# rows around the engines

# The margins are only a few rows deep, so rows run right up to the engines
# instead of keeping the platform's halo. The rails must still clear the
# engines' obstructions: a row that touches an engine from below or above
# is removed, and one that ends on an engine's side loses two sites there.
cut_rows -halo_width_x 0 -halo_width_y 0

set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend engines [$inst getBBox]
    }
}

set removed 0
set shortened 0
set clearance 2
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach engine $engines {
        set beside [expr {[$box yMin] < [$engine yMax] && [$box yMax] > [$engine yMin]}]
        set across [expr {[$box xMin] < [$engine xMax] && [$box xMax] > [$engine xMin]}]
        if {$across && ([$box yMax] == [$engine yMin] || [$box yMin] == [$engine yMax])} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
        if {$beside && ([$box xMax] == [$engine xMin] || [$box xMin] == [$engine xMax])} {
            set site [$row getSite]
            set sites [expr {[$row getSiteCount] - $clearance}]
            set x [$box xMin]
            if {[$box xMin] == [$engine xMax]} {
                set x [expr {$x + $clearance * [$row getSpacing]}]
            }
            set name [$row getName]
            set orient [$row getOrient]
            set spacing [$row getSpacing]
            set y [$box yMin]
            odb::dbRow_destroy $row
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
            incr shortened
            break
        }
    }
}
puts "rows next to the engines: $removed removed, $shortened shortened"
