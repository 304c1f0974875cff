=================================
First placement of hhe
=================================

This was the first floorplan and placement of the full engine, run on
2026-12-21 from the netlist of the first synthesis (three gate pipelines,
68,007 cells, 10,910 flops) and the functional constraints (137.5 MHz on
``clk_core``, 5% derate, 0.22/0.44 ns setup uncertainty). The stock flow ran
on the layout tool through detailed placement with the hooks in
``flow/hhe/``, 8 threads, slow and fast corners loaded. Every flop was
replaced by its scan twin after the floorplan and the eight chains were
stitched by location after global placement.

Outline
=======

The outline script sized the core from the netlist with scan flops (1.23 mm2
of cells, 0.76 mm2 of macros) at 56%, so the core is 2,307.36 x 1,538.46 um
(aspect 1.50, 3.55 mm2) instead of the planned 1,900 x 1,268 um. The larger
width gives spines of 738 um at row 1, 820 um at rows 2 and 4 and 902 um
at row 3, before the halos.

=============  ==============================  ======  ================
macro          position (um, lower left)       orient  pins face
=============  ==============================  ======  ================
u_rate_m       4.80, 1423.46                   R0      south, band A
u_rate_h       1527.68, 1423.46                R0      south, band A
u_rate_n       4.80, 1070.56                   MX      north, band A
u_state_hn     1609.33, 1052.37                MX      north, band A
u_solve_diag   4.80, 911.40                    R0      south, band B
u_solve_rhs    1609.33, 911.40                 R0      south, band B
u_topology     4.80, 3.78                      MX      north, band B
u_state_vm     1609.33, 3.78                   MX      north, band B
=============  ==============================  ======  ================

Results
=======

WNS and TNS are at the slow corner with ideal clocks. Global placement is
timing driven, so its figures include the placer's own trial buffering,
which the repair after it replaces.

==========================  =====================  =====================
figure                      global placement       after repair and
                                                   detailed placement
==========================  =====================  =====================
setup WNS (ns)              -2.184                 -4.030
setup TNS (ns)              -275.7                 -208.8
failing endpoints           424                    176
hold WNS, fast (ns)         -0.704                 -0.706
utilization                 59%                    59%
cell area (um2)             1,326,100              1,329,600
==========================  =====================  =====================

Cell area by unit region against the placement density of 0.60, after
detailed placement:

============  ============  ============  =====
region        region um2    cells um2     fill
============  ============  ============  =====
band_a        567,086       263,288       0.46
band_b        1,448,813     802,692       0.55
config        269,153       138,234       0.51
spine_south   127,016       64,063        0.50
outside       \             61,318        \
============  ============  ============  =====

Worst paths by unit after detailed placement (levels count logic cells,
without buffers and inverters):

==================  =========  ======  ============================================================
units               endpoints  worst   worst path (levels)
==================  =========  ======  ============================================================
u_cond              101        -4.030  ``class_pipe[3][1]`` to ``u_gk_mul.g_whole.product_q[27]`` (30)
u_gate_m to u_cond  10         -2.931  ``u_gate_m.next_state[7]`` to ``u_m2_mul...product_q[23]`` (16)
u_ring to u_config  13         -2.267  ``u_ring.middle_step`` to ``u_config.rsp_data[5]`` (11)
u_axi to u_config   5          -1.806  ``u_axi.port_open`` to ``u_config.rsp_data[10]`` (7)
u_ring to topology  11         -1.445  ``u_ring.middle_step`` to ``u_topology.bm_q[3]`` (4)
u_state_vm          13         -1.156  ``u_macro/A_DOUT[28]`` to ``a_rdata[28]`` (0)
u_topology          14         -0.932  ``u_macro/A_DOUT[11]`` to ``rdata[11]`` (0)
u_hines             4          -0.702  ``back_neuron[15][1]`` to ``spike_neuron[1]`` (15)
u_gate_n to u_cond  5          -0.156  ``u_gate_n.next_state[5]`` to ``u_n2_mul...product_q[23]`` (14)
==================  =========  ======  ============================================================

At global placement the worst group was ``u_hines`` (``back_neuron[15][0]`` to
``spike_neuron[1]``, 16 levels, -2.18 ns), then the reset tree
(``u_reset.core_clear`` to 237 ``u_config`` clear pins, -1.81 ns recovery).

The chains hold 1,363 or 1,364 flops each. Chains 2 to 5 carry the 96
``clk_fabric`` flops at their heads, each behind one lockup latch.

Cause
=====

The clock is missed by logic depth, not by the floorplan. The worst path
starts at a class coefficient register in ``hhe_cond`` and runs the whole
``gK x n^4`` product and its rounding in one cycle (30 logic levels). The
gate-power products fed straight from ``u_gate_m.next_state`` are the same
kind of path. The synthesis estimate had put these paths at +0.07 ns, so its
wire estimate was far too low for them. The SRAM read paths (``A_DOUT`` straight
into ``a_rdata``) miss by up to 1.16 ns with ideal clocks, which leaves no room
for the macros' wire and clock lateness.

Fix
===

The long products must be cut in the RTL: a register after the partial
products of ``hhe_mul`` when it is used at 16 x 12 bits and wider (``u_gk_mul``,
``u_gna_mul``, ``u_m2_mul``), and registered copies of the class coefficients
in ``hhe_cond`` to cut their fan-out. The response multiplexers into
``u_config.rsp_data`` need a register on the ring and bus side. The SRAM read
registers must sit at the macro pins, so the next run fences the wrapper
registers into a strip along each macro's pin edge.

Not checked
===========

Routing congestion was not measured, since global routing was not run. The
placer's own density overflow ended at 0.097. Hold is shown before the clock
tree and before any hold repair. The clock tree, the second reading of the SDC
after it (``cts.tcl``) and the power grid's IR drop were not run. The outline
is 47% larger than planned because the netlist is twice the planned size.
