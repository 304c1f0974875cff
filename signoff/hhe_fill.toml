include = "signoff/hhe.limits.toml"
design = "build/grant/src/design.json"
name = "hhe_fill"

# The decay run on the routed netlist takes about 1,250 s, over the default
# limit of 20 minutes, so every time-out is doubled.
patience = 2

# clk_fabric is clk_core divided by two at the chip's clock generator, edge-aligned
related_clocks = [["clk_core", "clk_fabric"]]

# No [[crossing]] names the resets. Both are synchronous inputs with port
# budgets, each captured by one register of its own clock, and the clocks are
# related, so the netlist has no crossing to list.

[files]
synth = "build/grant/synth/hhe.v"
def = "build/hhe/flow/results/ihp-sg13g2/hhe/fill/6_final.def"
gds = "build/hhe/flow/results/ihp-sg13g2/hhe/fill/6_final.gds"

# The delivered engine is release 1.1's routed layout with the memory grant
# ECO of release 1.3 (three gates in, one out, ten nets edited) and
# the metal fill of release 1.2 over it (plan, sections Release 1.3 memory
# grant and Release 1.2 fill). The fill itself changes no cell and no net,
# which make fill-unchanged holds. The frozen placement item counts the
# removed gate as a change, so the goals below judge the cells instead: none
# moved or resized, three added, one removed.
[frozen]
start = "build/hhe/flow/results/ihp-sg13g2/hhe/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/hhe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhe_shift.sdc"]

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/hhe_mem_check_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/models/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/hhe_mem_check_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/models/sram_models.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# A chain that passes from clk_fabric flops to clk_core flops gets a lockup
# latch at the crossing, so shift holds the fabric flop's bit for half a cycle.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan flow puts where a chain crosses from clk_fabric to clk_core"

# Registers and memory words are 32 bits wide, so the byte offset within a
# word carries nothing (the interface ignores address bits 1:0).
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI4-Lite byte offset within a 32-bit word; every access is a whole word with byte strobes"

# Synthesis rebalances the solver's slot and forwarding pipelines, so some of
# their registers no longer pair by name with the RTL's; the equivalence check
# with registers free proves the synthesized netlist equal to the RTL.
[[retimed]]
registers = ["u_hines.*"]
reason = "synthesis moves registers of the solver's slot and forwarding pipelines; proved equal to the RTL with registers unpaired"

# The kit's extra DRC rules run on one core and take over an hour on a die
# of this size; they are left out as at a release. The kit's density rules
# judge the fill.
[decks]
extra_rules = false
density = true
