include = ["signoff/hhe_pair.limits.toml"]
design = "designs/hhe_north.json"
name = "hhe_north"

# Where the engine's own run is not PASS, the kit's decks read both engines
# flat, and the largest part of the extra rules ran three hours, the decks'
# time-out on a large layout, without ending (run record "The pair and the
# north stack on the filled engine"). Every time-out is tripled.
patience = 3

# The engine's views and the run that signed them off. For another engine,
# set both with -D.
[vars]
views = "build/hhe/views"
engine_report = "build/signoff/hhe/report.json"

[files]
synth = "build/hhe_north/synth/hhe_north.v"
def = "build/hhe_north/flow/results/ihp-sg13g2/hhe_north/base/6_final.def"
gds = "build/hhe_north/flow/results/ihp-sg13g2/hhe_north/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/hhe_north/north.sdc"]

# the hardened engine, from its own layout
[[macro]]
name = "hhe"
lef = "$views/hhe.lef"
gds = "$views/6_final.gds"
lib = { slow = "$views/hhe_slow.lib", typical = "$views/hhe_typ.lib", fast = "$views/hhe_fast.lib" }
report = "$engine_report"

# kit SRAMs inside it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/hhe_mem_check_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/models/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/hhe_mem_check_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/models/sram_models.sv"]

# extra_rules = false leaves the kit's extra DRC rules out only in a design
# of over 10,000 cells of its own. The stack has far fewer, so the command
# runs them, over both engines flat where the engine's own run is not PASS.
[decks]
extra_rules = false
# the kit's density rules, across the seam of two filled engines
density = true
