================
Release run 1.0
================

The release run is one ``make signoff`` on a clean clone of commit
``99181ee`` with an empty ``build/``, on 2026-12-21 from 17:37 to 19:12 (94
minutes, 8 threads for each flow). It rebuilt both levels to GDS, ran the
sign-off command on ``hhe`` and on both variants of ``hhe_pair`` with
``--record``, checked the pair's constraints against the engine run it had
just made, then ran the project's own checks, the hand-off and the checks of
the released files. In the table of runs it is ``release-1``.

=======================  ================================================================
step                     result
=======================  ================================================================
``hhe``                  SIGNOFF PASS: 28 passed
pair arrivals            the pair's engine arrivals match this run
``hhe_pair`` ``r0``      SIGNOFF OPEN: 27 passed, open: electrical
``hhe_pair`` ``mx``      SIGNOFF OPEN: 27 passed, open: electrical
own checks               all eight pass (exit 0)
hand-off                 made (exit 0)
hand-off checks          Liberty and pin checks on the released files pass (exit 0)
=======================  ================================================================

The engine's layout is the one of the fourth routing, byte for byte (DEF
sha256 ``4ffe6755``), and the pair's layouts those of its second layout.
The target ``make signoff`` ends with an error, as it must while a level is
not SIGNOFF PASS.

First try
=========

A first release run on commit ``384c1a9`` failed the engine's gatesim check
on one run:

.. code-block:: text

    FAIL  gatesim      21 of 22 items passed, 2005 s
            fail final/test=decay: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

The decay run simulates 3,000 steps. On the routed netlist it had taken
968 s of its 20 minutes in an earlier run, and the pin checks in the SRAM
models and a loaded machine took it past the limit. The engine's
configuration now doubles every time-out (``patience = 2``), and in this run
the four decay runs on the routed netlist took 1,216 to 1,250 s and passed.

Engine
======

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed, 2422 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    figures: ... power_mw=55.112 period_ns=7.272 setup_slack_ns=0.32428 hold_slack_ns=0.07303
    SIGNOFF PASS hhe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==================================  ==========================
figure                              ``hhe``
==================================  ==========================
setup slack, slow (ns)              +0.324
hold slack, fast (ns)               +0.073
logic cells                         62,493
utilization, routed                 59.3%
power, workload at typical (mW)     55.1
IR drop, VDD / VSS                  0.070% / 0.060%
mutants, all / control              30 of 30 / 17 of 20
coverage, lines / branches          98.2% / 96.0%
step, worst / best (cycles)         1,205 / 1,025
==================================  ==========================

The lock check had nothing to compare in the clone, which holds the
repository alone, so it reports N/A there.

Pair
====

Both variants pass every check but one. The electrical check asks for a
buffer or pad at each of the pair's 331 switching ports, and the pair's ports
meet the engines' pins, each with its own buffer inside the macro. This row
stays in the pending list as a fault of the command (see the run record
"Second layout of the pair, with budgets from the engines' registers").

==================================  ===============  ===============
figure                              ``r0``           ``mx``
==================================  ===============  ===============
setup slack, slow (ns)              +1.240           +1.236
hold slack, fast (ns)               +0.023           +0.023
power, both engines (mW)            110.4            110.4
IR drop of the TopMetal2 share      0.159%           0.159%
mutants, all / control              28 of 30 / 18    28 of 30 / 18
                                    of 20            of 20
DRC, LVS                            clean            clean
==================================  ===============  ===============

Own checks
==========

=================  ======  ===================================================================
check              result  figure
=================  ======  ===================================================================
check-scan         pass    8 chains of 1,391 to 1,392 flops, 0 flush errors, 0 bits off
check-xprop        pass    RTL and ``6_final.v``: 0 of 400 cycles with an unknown control output
check-flat r0      pass    slow setup +0.366, hold +0.218; fast setup +2.436, hold +0.018 ns;
                           seam +5.111 / +0.944 (slow), +6.274 / +0.344 (fast) over 42 paths
check-flat mx      pass    slow setup +0.366, hold +0.218; fast setup +2.448, hold +0.018 ns;
                           seam +5.102 / +0.955 (slow), +6.264 / +0.356 (fast) over 42 paths
check-liberty      pass    388 arcs at each corner, 0 outside the tolerance; worst ring arc
                           1.5 / 1.2 / 0.6 ps, worst AXI4-Lite arc 8.0 / 3.7 / 1.9 ps off
                           (slow / typ / fast); ``ring_in`` at most 6.7 fF
check-clocks       pass    ``clk_core`` slow 1.701 ns, skew 0.457; fast 0.676 ns, skew 0.179
check-pins         pass    0 faults, both variants meeting, pin order 281 rows, 0 off
check-size         pass    59.3%, ratio 1.500, 62,501 of 66,000 cells
=================  ======  ===================================================================

Hand-off
========

The hand-off folder holds the 13 files that the integration notes list,
with the kit SRAMs merged into the GDS (133 and 169 cells below the two
macros). The manifest names the commit as ``99181ee-dirty``, because
``--record`` had already written ``runs/signoff.csv`` in the clone when the
hand-off was made; that file is the only change, and it is committed after
the run.

Not checked
===========

The kit's extra DRC rules were left out of the engine's run, as the
configuration says; they ran once on the same layout in a run of their own
and found nothing (run record "The kit's extra DRC rules on hhe's GDS").
The typical corner's clock skew inside the engine is not measured by our
clock check. No run abutted the two rows at their north edges.
