include = "signoff/hhe_pair.limits.toml"
design = "designs/hhe_pair.json"
name = "hhe_pair-$variant"

# clk_fabric is clk_core divided by two at the chip's clock generator, edge-aligned
related_clocks = [["clk_core", "clk_fabric"]]

# r0: both copies at R0; mx: both mirrored about the x axis, as in the chip's upper row
[vars]
variant = "r0"

[files]
synth = "build/hhe_pair/synth/hhe_pair.v"
def = "build/hhe_pair/flow/results/ihp-sg13g2/hhe_pair/$variant/6_final.def"
gds = "build/hhe_pair/flow/results/ihp-sg13g2/hhe_pair/$variant/6_final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/hhe_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhe_pair_shift.sdc"]

# the hardened engine, from its own layout
[[macro]]
name = "hhe"
lef = "build/hhe/flow/results/ihp-sg13g2/hhe/base/hhe.lef"
gds = "build/hhe/flow/results/ihp-sg13g2/hhe/base/6_final.gds"
lib = { slow = "build/hhe/flow/results/ihp-sg13g2/hhe/base/hhe_slow.lib", typical = "build/hhe/flow/results/ihp-sg13g2/hhe/base/hhe_typ.lib", fast = "build/hhe/flow/results/ihp-sg13g2/hhe/base/hhe_fast.lib" }
report = "build/signoff/hhe/report.json"

# kit SRAMs inside it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
