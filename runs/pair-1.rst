==========================
First layout of hhe_pair
==========================

This run built both variants of the pair, ``r0`` and ``mx``, from the
hand-off views of the first routing of hhe (run record "First routing of
hhe"): the abstract LEF of a 2,301.6 x 1,534.68 um engine, its slow and fast
Liberty and its GDS. The views were copied to ``build/hhe_pair/engine-views``
before the run, so that a new engine run could not change them halfway. The
netlist is the pair's synthesis, which holds only the two engines. The run
used ``make pair-final`` on the stock flow with the hooks in
``flow/hhe_pair``, with 4 threads, on 2026-12-21 on top of commit
``ef8f688``. Both variants took 150 s, of which 45 s were the GDS merges.

Floorplan
=========

The engines abut exactly: u_hhe1's west edge is u_hhe0's east edge, so every
``ring_out_*`` pin of u_hhe0 touches the ``ring_in_*`` pin of u_hhe1 edge to
edge on Metal3. The macro hook checks this for all 42 ring pins in both
variants, and checks that the pair's own ring ports are level with the engine
pins that they feed. Both engines are at R0 in ``r0`` and at MX in ``mx``,
and the ring pins still meet, since both copies move alike.

=======================  =======================================
item                     value (um)
=======================  =======================================
die                      4,634.88 x 1,564.92
core                     (4.80, 3.78) to (4,630.08, 1,561.14)
margin, west and east    15.84
margin, south and north  15.12
u_hhe0                   (15.84, 15.12)
u_hhe1                   (2,317.44, 15.12)
seam                     x = 2,317.44
=======================  =======================================

The margins are set by the supply straps and the port buffers, not by the
router: its tightest area, at the ring ports, is filled to 58% of what
detailed routing can take. In y, one row height keeps the
rails off the die edge, two rows of cells take the port buffers and the
clock split, and the row that would touch the engine is removed, so that its
rail does not lie on the engine's obstruction. This leaves exactly the
12 um that one VSS and VDD pair of TopMetal2 stripes needs, 1 um from the die
edge and 2.1 um from the engine. In x, the margin holds a VDD and VSS pair
of TopMetal1 straps (2.2 um wide, 2 um apart) and the ring port buffers. At
15.36 um the grid builder dropped the east VDD strap, which lay 2.8 um from
u_hhe1, and then removed the east rows as unreachable, so the margin was
widened by one site to 15.84 um. The straps now keep 4.1 um from the
engines.

The ring ports sit on the west and east edges at the heights of the engine
pins, from ``ring_*_data[0]`` at 522.06 um to ``ring_*_step`` at 590.94 um
in ``r0``, and mirrored, from 1,042.86 um down to 973.98 um, in ``mx``. All
other ports sit on the edge that the engines' pins face, right under the pin
they serve: south in ``r0`` and north in ``mx``, where the upper row of the
chip has them too. The ports that both engines share are centred on the
seam, ``clk_core`` exactly on it (Metal2), ``clk_fabric`` 1.92 um west of
it, and the resets and scan controls at their engine offsets from
``clk_core``.

Every port has a buffer (330 in all), and each engine input whose driver is
more than 100 um away has an antenna diode next to its pin (16).

Clock split
===========

Each clock port drives a root buffer (``sg13g2_buf_16``) on the seam, which
drives one leaf buffer (``sg13g2_buf_8``) right under each engine's clock
pin. The two branches are 1,150 um long and built alike. The split is placed
before global placement and kept from the tree builder and the repairs, so
that neither spends skew between the engines on timing. The tree builder's
report on the split (slow corner, before routing):

.. code-block:: text

   Clock net "clk_core"    Latency 412.9 - 413.5 ps, skew 0.6 ps, largest slew at a register 44.4 ps
   Clock net "clk_fabric"  Latency 452.3 - 454.0 ps, skew 1.7 ps, largest slew at a register 88.0 ps

The engines' own insertion delay is in their Liberty, so the split only has
to be balanced.

Power
=====

TopMetal2 stripes of 5 um run from the west to the east edge in VSS and VDD
pairs, 2 um apart. VSS stripes are centred at 3.5 + 18.685k um and VDD
stripes at 10.5 + 18.685k um, for k = 0 to 83, which puts the first pair in
the south margin and the last in the north margin and covers 54% of the
area. They cross the engines' TopMetal1 supply pins and join them through
TopVia2, by a macro grid with connections only. TopMetal1 cannot cross the
engines, so the pair's own TopMetal1 straps only join the rails of the
margins to the TopMetal2 stripes there.

The chip's ring would feed the stripes where they leave a row of engines,
so every stripe is fed at both ends, 2.5 um in from the die edge:

====  ===============  =======================
net   x (um)           y (um), k = 0 to 83
====  ===============  =======================
VSS   2.5, 4,632.38    3.5 + 18.685k
VDD   2.5, 4,632.38    10.5 + 18.685k
====  ===============  =======================

The flow writes these 336 points as a ``[power]`` table to
``power_sources.toml`` beside each variant's DEF. With the engines at an
estimated 120 mW each (``make pair-ir``), the static drop in the pair's grid
is:

====  ================  ================
net   worst (mV, %)     average (mV)
====  ================  ================
VDD   4.16, 0.35        1.49
VSS   3.83, 0.32        1.32
====  ================  ================

The worst node is at the engines' centre in both variants. The drop scales
with the engines' power and reaches the 0.5% share at about 170 mW per
engine. The 120 mW is an estimate: about 100 mW came from the placed engine
at 10% activity, without its clock trees.

Results
=======

Both variants routed with no violation of the router's checker. The
sign-off checks below are those that the layout settles (``signoff run
... --only``). The seam path is the ring from u_hhe0's output registers to
u_hhe1's input registers, timed through the engines' Liberty with the flow's
extraction.

==============================  ==============  ==============
figure                          r0              mx
==============================  ==============  ==============
cells of the pair (no fill)     618             617
cell area (um2)                 6,251           6,289
wire length (um)                44,796          44,302
router violations               0               0
seam setup slack, slow (ns)     +0.40           +0.40
seam hold slack, fast (ns)      +0.66           +0.66
setup slack, slow (ns)          -1.154          -1.140
hold slack, fast (ns)           +0.071          +0.116
placement, macros, grid         pass            pass
routing, antenna, parasitics    pass            pass
corners, clocks                 pass            pass
slack                           fail            fail
electrical                      fail            fail
==============================  ==============  ==============

The first sign-off run of ``r0`` failed two checks that the layout now
passes. One net broke the antenna rule: the last repeater on the scan chain
from u_hhe0 to u_hhe1 sat 860 um from u_hhe1's input, and the router's
repair cannot see the engine's gate behind the pin. The 42 ring nets had no
parasitics, because pins that touch get no wire from the router. The diodes
at far-driven engine inputs fix the first, and a Metal3 wire of 1 um across
the seam, inside both pins, fixes the second.

================  ============================================  ======
check             first run                                     now
================  ============================================  ======
antenna           net363 on Metal3 at u_hhe1/scan_in[3],         pass
                  ratio 321.79 (at most 200)
parasitics        42 of 939 loaded nets have none               pass
================  ============================================  ======

Open
====

Setup fails at ten output ports at the slow corner, eight ``ring_out_*``
bits and ``scan_out[0]`` and ``scan_out[7]``, by 3.85 ns in all in ``r0``.
The worst is ``ring_out_data[12]``, and ``scan_out[0]`` misses by 0.47 ns:

.. code-block:: text

     2  243.4363  1.5670  4.8107  5.2544 ^ u_hhe1/ring_out_data[12] (hhe)
     1   11.3658  0.1195  0.4385  5.6929 ^ output202/X (sg13g2_buf_1)
                          -2.5500  4.5020   output external delay
                                  -1.1914   slack (VIOLATED)

The engine's arc from its clock pin to ``ring_out_data[12]`` takes 4.81 ns,
and it holds the engine's clock insertion delay of 1.6 to 1.9 ns. The pair
has no registers of its own, so its port budgets count from the clock edge
at the pair's clock port, and that insertion delay, with 0.44 ns of the
split, is charged to the 2.55 ns budget that the engine meets against its
own registers. The ring ports of the pair need budgets that allow for the
engines' latency, or the engine's ring outputs must be faster.

The electrical check fails at the seam only, on the engines' own pins. In
the engine's Liberty the ``ring_in_*`` pins carry up to 365 fF (280 fF on
average) and the ``ring_out_*`` pins up to 326 fF, while most ``ring_out_*``
pins may drive at most 300 fF. At the slow corner 29 of the 42 seam nets
are over that limit, up to 550 fF on data bit 12, whose slew at
``u_hhe1/ring_in_data[12]`` is 3.5 ns (at most 2.28 ns). The pair has no
wire at the seam to buffer, so this must be mended inside the engine, with a
buffer within a few microns of each ring pin.

A rebuild from the later views of the third routing of hhe, with the same
outline, gave the same picture: the ring pins meet, the layout checks pass,
12 output ports miss by up to 0.76 ns, and 31 seam pins are over
their capacitance limit at the slow corner.

DRC
===

Sign-off's DRC of the pair stops at the engine: a macro of our own needs a
passing sign-off run of its own, and hhe has none yet. The kit's deck was
therefore run directly on the merged GDS of ``r0`` (main rules, no
density), and on the metal layers alone of ``mx``. In ``r0`` every table
but one came out clean in the pair's own cell, at the seam and in the
margins. The only markers were 4,096 (the report's cap) of
``metal1_pin_Offgrid`` inside the engine's GDS, on Metal1 pin shapes that
are off the 5 nm grid, which the engine must fix. The angle table did not
finish within the run's time limit. In ``mx`` all tables of the metal and
via layers, Metal1 to TopMetal2, came out clean, and the off-grid and angle
tables were stopped unfinished.

Not checked
===========

LVS of the merged GDS, for the same reason as sign-off's DRC, the power
and drop checks of sign-off (the pair has no testbench, so sign-off has no
workload for it), the stricter antenna deck, and timing flat through the
engines. The SPEF that the flow writes beside the netlist
(``6_final.spef``) is the nominal extraction.
