# power grid

source $::env(NORTH_LAYOUT_TCL)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core
# As in the pair, TopMetal2 stands in for the chip's grid and runs east to
# west over both engines and across the seam. TopMetal1 only joins the
# rails of the side margins to it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
lassign $north_straps width spacing pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with POWER
lassign $north_stripes width spacing pitch offset
add_pdn_stripe -grid core -layer TopMetal2 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with GROUND -allow_out_of_core -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# engines
define_pdn_grid -name engine -macro -cells hhe
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}
