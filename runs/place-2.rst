=======================
Second placement of hhe
=======================

This run placed the RTL of commit ``98e2068`` (registered class
coefficients, split products, two-register band crossings, two gate
pipelines) on 2026-12-21 with 8 threads, slow and fast corners loaded.
Three things changed in the flow since the first placement.

* Synthesis now aims at a clock 18% shorter than sign-off's (5.963 ns for
  ``clk_core``), from a copy of the functional SDC that ``make synth``
  derives. At the real period synthesis spends its spare time on area.
* Each memory wrapper is held in a strip along its macro's pin edge, just
  beyond the 15 um halo. The macro hook finds the pin edge and the wrapper's
  cells in the database and sizes the strip for 50% fill (11 rows for every
  wrapper). The strips are cut out of the band regions. ``u_gate_n`` is gone
  from band A, and the registers between the bands join no region.
* The flow reads a copy of the functional SDC without the case analysis on
  ``scan_en`` and ``scan_mode``, so the shift paths get hold repair. The
  copy cuts the two ports' own setup and recovery paths, which no sign-off
  mode times.

Synthesis
=========

On the same RTL the shorter clock costs little:

=====================  ===============  ===============
figure                 7.272 ns aim     5.963 ns aim
=====================  ===============  ===============
cells                  62,267           64,092
registers              11,131           11,131
area with macros, um2  1,779,646        1,799,724
estimate               +0.24 ns         -0.02 ns
=====================  ===============  ===============

The estimate at 5.963 ns is bound by the SRAM read (``u_state_vm.u_macro/A_DOUT[0]``
to ``a_rdata[0]``), which has no logic to shorten.

Placement
=========

The first attempt (2a) kept the platform's rule that repair may only swap a
cell for one of the same width. The placer's buffers then stayed
``sg13g2_buf_1`` on wires of 0.2 pF, and repair after global placement made
the worst path 0.7 ns worse. The second attempt (2b) lets repair size
freely.

=========================  ===========  ===========  ===========
figure                     first        2a           2b
=========================  ===========  ===========  ===========
WNS, global placement      -2.184       -1.569       -1.673
TNS, global placement      -275.7       -582.5       -96.4
WNS, detailed placement    -4.030       -2.288       -1.940
TNS, detailed placement    -208.8       -720.4       -59.4
failing endpoints, DP      176          2,268        102
hold WNS, fast             -0.704       -0.691       -0.693
utilization                59%          59%          59%
=========================  ===========  ===========  ===========

The TNS of 2a includes about 1,900 paths from ``scan_en`` and ``scan_mode``,
which were cut from the flow's SDC before 2b.

Every wrapper strip is about half full (0.48 to 0.50), and the read data
registers lie at most 55 um from their macro's pins. ``make check-floorplan``
passes all 64 checks.

Worst paths of 2b after detailed placement (ideal clocks; levels count logic
cells without buffers and inverters):

===============================  =========  ======  ========================================================  ======
units                            endpoints  worst   path                                                      levels
===============================  =========  ======  ========================================================  ======
``u_seq`` to ``u_state_vm``      18         -1.940  ``cell_pipe[20]`` to ``b_din_q[24]``                      1
``u_hines``                      10         -1.032  ``back_neuron[14][2]`` to ``check_vold[6]``               3
``u_hines`` to ``u_solve_diag``  7          -1.012  ``diag_b_en`` to ``b_bm_q[0]``                            2
``u_solve_diag`` to ``u_hines``  24         -0.790  ``a_rdata[3]`` to ``d_final[1]``                          20
``u_seq`` to ``u_solve_rhs``     10         -0.577  ``cell_pipe[36]`` to ``b_bm_q[31]``                       2
``u_cond``                       10         -0.546  ``class_pipe[9][1]`` to ``el_coef[7]``                    3
top to ``u_gate_h``              9          -0.475  ``g_gate_steer.phase_pipe[3][1]`` to ``decay_slope[16]``  19
top to ``u_cond``                3          -0.417  ``down_gates[1][11]`` to ``u_m2_mul...product_q[23]``     14
===============================  =========  ======  ========================================================  ======

Cause
=====

The deep paths of the first run are gone. What is left is mostly wire. The
cell index ``u_seq.cell_pipe`` leaves the south spine for the write ports of
three memories at once (``u_state_vm`` in the south-east, ``u_solve_diag``
and ``u_solve_rhs`` in row 3), about 1 mm each way, through one mux. The
spike check in ``u_hines`` decodes ``back_neuron`` into a select that fans
out across band B (a nand3 drives 0.17 pF at global placement). The solver's
``diag_b_en`` reaches the west end of row 3 from the middle of band B.

The gate to -0.36 ns at global placement is missed by 1.3 ns. These paths
need a register near the far end (a copy of ``cell_pipe`` for each memory, a
registered decode of ``back_neuron``), which is an RTL change. The flow went
on to the clock tree with this placement.

Part of the loss after global placement came from the regions themselves:
the detailed placer keeps the buffers of repair, which join no group, out of
every region. The regions are now removed once global placement is done
(First routing of hhe, Clock tree).

Not checked
===========

Routing congestion (the placer's own overflow ended at 0.10), the power
grid's drop, and equivalence of the placed netlist with the RTL.
