# after global placement: scan chains, reports, then the regions go
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] report.tcl]
report_placement 3_3_place_gp

# The regions have done their work once the units are spread. The detailed
# placer keeps every cell out of the regions that it does not belong to, and
# the buffers of repair and of the clock tree join no group, so with the
# regions in place all 2,600 clock buffers ended up in the gaps between them,
# up to 1 mm from their registers.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "regions removed after global placement"
