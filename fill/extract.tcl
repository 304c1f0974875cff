# Parasitics of a routed database with its fill, for the timing of the fill
# (fill/fill.mk, fill-timing). The extraction counts fill shapes as the
# neighbours of the wires that they face; the sign-off extraction leaves
# them out (plan, section "Release 1.2 fill").

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(FILL_TIMING_ODB)
puts "fill-extract: [llength [[ord::get_db_block] getFills]] fill shapes in $::env(FILL_TIMING_ODB)"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FILL_TIMING_SPEF)
