==========================
Metal fill of the engine
==========================

These runs built the fill of release 1.2 on the routed layout of release
1.1, on 2026-12-22 with 8 threads, and decided its rules and keep-outs
(plan, section Release 1.2 fill). In the table of runs they are
``fill-1``. The stage (``make fill``) takes about a minute: the fill
command, the keep-outs, the report, the GDS and the Activ fill.

Rules
=====

The fill command ran on the release 1.0 layout with four sets of rules
(only the changed values are given; sizes 5 to 2 um in the first, 5 to
1 um in the others). The figure is the fill's share of the die; a layer's
density is its wiring's share (run record "First stack of two engines at
their north edges") plus this.

=====================================  ======  ======  ======  ======  ======  =========
rules                                  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1
=====================================  ======  ======  ======  ======  ======  =========
fill space 1.5, to other shapes 1.0    0.17%   7.68%   9.43%   13.37%  19.38%  40.59%
fill space 1.0, to other shapes 0.5    13.61%  19.94%  19.92%  23.28%  35.12%  40.59%
Metal2, Metal3: fill space 0.6         13.61%  20.65%  21.64%  23.28%  35.12%  40.59%
fill space 0.6 (Metal5 1.0), 0.42      15.32%  22.75%  23.30%  26.72%  36.37%  40.59%
=====================================  ======  ======  ======  ======  ======  =========

Metal2 needs 19.84 points to reach 35%. The first set can't put any fill
between Metal1's rails (3.78 um rows) and leaves Metal2 at 22.8%; the
last set, which takes the kit's minimum space to other shapes, leaves
Metal2 2.9 points over its minimum on the 1.0 layout, and is the one in
``fill/rules.json``. The fill command put no shape over an SRAM on Metal1
to Metal4, and some over them on Metal5 (17,912) and TopMetal1 (3,401).

Keep-outs
=========

The first run of the stage with the keep-outs stopped on its own check:

.. code-block:: text

    fill: fault: TopMetal1 fill 2.77 um from the outline
    ...
    Error: fill.tcl, 186 fill: 6852 fill shapes break a keep-out

The fill command leaves the rules file's distance from the outline out
(Metal1 to Metal5 came within 0.32 um), so the stage now makes a band of
that width along each edge a keep-out. The same run removed 33,231 Metal5
shapes under the pins' clearance, because the supply pins (the TopMetal1
stripes) had counted as pins; the clearance now applies to the 220 signal
pin shapes only.

Timing with the fill
====================

The sign-off command's extraction and the router's were run on the DEF and
database of the first complete fill and of release 1.1:

* the sign-off extraction (its parasitics step, run by hand on both DEFs
  with the same script) gave the same SPEF, byte for byte, with and without
  the fill: 77,770 nets, 508,084 resistors, 712,619 couplings each. It
  leaves fill out.
* the router's extraction raised the total wire capacitance from 860.9 to
  926.6 pF (+7.6%). It counts the fill.

``make fill-timing`` then timed the first complete fill, with the outline,
SRAM and pin keep-outs but no clearance along any net:

.. code-block:: text

    mode   corner  check  before (ns)  after (ns)  change  worst endpoint after the fill
    func   slow    setup  +0.096       -0.096      -0.192  u_config.step_cycles_max[8]$_DFFE_PP0P_/D
    func   fast    setup  +2.536       +2.513      -0.023  u_axi.rresp[0]$_DFFE_PP0P_/SCD
    func   slow    hold   +0.218       +0.235      +0.017  u_solve_diag.u_macro/B_DIN[17]
    func   fast    hold   +0.089       +0.096      +0.007  u_rate_h.u_macro/A_DIN[5]
    shift  slow    setup  +4.613       +3.739      -0.874  u_gate_m.decay[11]$_DFF_P_/SCE
    shift  fast    setup  +14.255      +13.934     -0.321  u_axi.req_wdata[6]$_DFFE_PP_/SCE

The compare of ``STEP_CYCLES_MAX`` lost 0.192 ns, more than its margin. At
the slow corner 17 endpoints had under +0.3 ns with the fill against 9
without, and every path under +0.1 ns ran on 39 nets: 36 that the release
1.1 ECO made (``eco_*``) and three register outputs that the compare reads
(``u_config.step_cycles_max[0]``, ``[1]`` and ``u_seq.step_cycles[1]``).
Each stage of the compare's ripple drives a short net with one load, so
the fill's share of its capacitance is large. The ECO's 155 nets now keep
the pins' 2.0 um along every wire, on their layer and the layers next to
it, and the same timing gave:

.. code-block:: text

    mode   corner  check  before (ns)  after (ns)  change  worst endpoint after the fill
    func   slow    setup  +0.096       +0.081      -0.015  u_config.step_cycles_max[8]$_DFFE_PP0P_/D
    func   fast    setup  +2.536       +2.512      -0.024  u_axi.rresp[0]$_DFFE_PP0P_/SCD
    func   slow    hold   +0.218       +0.235      +0.017  u_solve_diag.u_macro/B_DIN[17]
    func   fast    hold   +0.089       +0.096      +0.007  u_rate_h.u_macro/A_DIN[5]
    shift  slow    setup  +4.613       +3.740      -0.873  u_gate_m.decay[11]$_DFF_P_/SCE
    shift  fast    setup  +14.255      +13.936     -0.319  u_axi.req_wdata[6]$_DFFE_PP_/SCE

The clearance cost 3,167 shapes on Metal1 to TopMetal1, 0.03 to 0.17
points of a layer's share of the die. Hold rises a little at both corners. The shift mode's
setup loses 0.87 ns on ``scan_en``'s long tree, out of 4.6 ns. The table
script was seen to fail on a log whose result line was cut.

The abstract LEF of the filled layout is release 1.0's byte for byte
(sha256 ``4bd42035``).

Activ
=====

The first sign-off run of the decks on the filled engine (``--only
frozen,drc``) passed the frozen table and every main rule, fill rules
included, and the density rules on every metal, and failed two:

.. code-block:: text

    FAIL  drc          3 of 5 items passed, 2043 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1150.80, 767.34) in hhe
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1150.80, 767.34) in hhe

TopMetal2 is the chip's, and the row stands in ``signoff/pending`` as a
fault of the command. Activ, which no metal fill changes, needed fill of
its own. No cell stands on 128,067 um2 of the core, the channels around
the eight SRAMs, and 99,072 um2 of that lies 1 um or more from every cell.
The Activ fill (``fill/activ.py``) puts 2,178 squares of 5 um, 250 of 3 um,
2,201 of 2 um and 4,181 of 1 um there, 69,685 um2, and takes Activ from
34.48% to 36.45% of the die.

Density
=======

The kit's density deck ran on its own (``run_drc.py --density_only``) on
the filled engine's GDS and on the pair ``r0`` built on its views, in 23
and 27 minutes. The engine fails only TopMetal2's global minimum, and the
pair fails nothing:

==========  ===============  ===============
layer       engine           pair ``r0``
==========  ===============  ===============
Activ       36.46%           35.94%
GatPoly     22.68%           22.58%
Metal1      42.97%           42.07%
Metal2      37.01%           36.06%
Metal3      39.47%           38.48%
Metal4      44.61%           43.46%
Metal5      47.44%           46.29%
TopMetal1   45.36%           44.49%
TopMetal2   0.00% (TM2.c)    53.68%
==========  ===============  ===============

Record of the filled engine
===========================

The record of ``signoff/hhe_fill.toml`` was written in a run of its own
(``signoff run signoff/hhe_fill.toml --record -j 8``), from 06:12 to 07:15
(``fill-record`` in the table of runs). It ran on the working tree just
before commit ``3b947b1``, whose stage, run in a clean clone, gave the same
filled DEF and GDS byte for byte (sha256 ``eb26df69`` and ``65654f0d``). It
wrote 13 figures to ``runs/signoff.csv``. They are those of release 1.1
to the last digit, since the sign-off extraction leaves the fill out. The
verdict was SIGNOFF FAIL, on two items:

.. code-block:: text

    OPEN  drc          3 of 4 items passed, 2593 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1150.80, 767.34) in hhe [open: tool: ...]
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1 (at most 0)
    SIGNOFF FAIL hhe_fill (not signed off): 28 passed; failed: goals; open: drc; not applicable: rebuilt, levels, faults, record

The frozen table's own items all report 0 changes, and the two DEFs that
the command writes for it (``frozen/start.def`` and ``frozen/final.def``)
are the same line for line but for the FILLS section. The count of
rerouted nets takes the fill as one net. That row now stands in
``signoff/pending`` as a fault of the command, and ``make fill-unchanged``
(``fill/unchanged.py``) holds the filled DEF to release 1.1's line for line
outside FILLS; it passes (1,591,965 lines the same, 710,893 fill shapes)
and was seen to fail on a copy with one changed component line. Every
other check passed: LVS with the fill (11 items), the main DRC rules, the
frozen table, power 55.194 mW and the static drop.
