=================
Release run 1.1
=================

The release run of release 1.1 is one ``make signoff`` on a clean clone of
commit ``35a78af`` with an empty ``build/``, on 2026-12-22 from 02:11 to
03:35 (84 minutes, 8 threads for the engine's flow and 4 for the pair's). It rebuilt the release
1.0 layout, checked its DEF against release 1.0's checksum, applied the ECO
(``make eco``), made the ECO engine's views and checked its LEF against
release 1.0's, built both variants of the pair on those views, ran the
sign-off command on the ECO engine under the release bars (``--release``)
and on both variants of the pair without them, checked the pair's
constraints against the engine run it had just made, then ran the project's
own checks, the hand-off and the checks of the released files. In the table
of runs it is ``release-1.1``.

=======================  ================================================================
step                     result
=======================  ================================================================
release 1.0 layout       rebuilt byte for byte (DEF sha256 ``4ffe6755``)
release 1.1 LEF          release 1.0's byte for byte (sha256 ``4bd42035``)
``hhe_eco``              SIGNOFF PASS: 30 passed, under the release bars
pair arrivals            largest difference 0.007 ns (``clk_fabric``, slow), within 0.010
``hhe_pair`` ``r0``      SIGNOFF OPEN: 28 passed, open: electrical
``hhe_pair`` ``mx``      SIGNOFF OPEN: 28 passed, open: electrical
own checks               all eight pass (exit 0)
hand-off                 made (exit 0); the manifest names commit ``35a78af``
hand-off checks          Liberty and pin checks on the released files pass (exit 0)
=======================  ================================================================

The ECO layout is the one of ``eco-3`` byte for byte (DEF sha256
``0a72eb11``). The target ``make signoff`` ends with exit 0, since it asks
SIGNOFF PASS of the engine alone and runs the pair for its figures; the
pair is not signed off (see Pair).

First try
=========

A first release run on commit ``b64a4f8``, from 00:39 to 02:05 on the same
day, gave the same layout, the same sign-off verdicts and figures, and exit
0. Reading its own checks showed that two of them, run on the ECO engine,
still read release 1.0's sources: the size check counted release 1.0's
synthesis (62,501 cells) and the X check simulated release 1.0's RTL. Both
now read the patched copy (commit ``35a78af``), which also added the LEF
step above, and this run is the one of record.

Engine
======

.. code-block:: text

    PASS  slack        36 of 36 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  clocks       16 of 16 items passed, 502 s
    PASS  frozen       5 of 5 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 2114 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=55.194 period_ns=7.272 setup_slack_ns=0.13492 hold_slack_ns=0.073028
    SIGNOFF PASS hhe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

With ``--release`` the record check compared the run's figures with those
that the record run of ``eco-3`` wrote into ``runs/signoff.csv``, and all
15 agree. The lock check had nothing to compare in the clone, which holds
the repository alone, so it reports N/A there.

==================================  ==========================
figure                              ``hhe_eco``
==================================  ==========================
setup slack, slow (ns)              +0.135
hold slack, fast (ns)               +0.073
cells added / moved                 172 / 0
cells removed / resized             0 / 0
nets rerouted                       336
logic cells                         62,625
utilization, routed                 59.3%
power, workload at typical (mW)     55.2
IR drop, VDD / VSS                  0.070% / 0.060%
mutants, all / control              30 of 30 / 17 of 20
coverage, lines / branches          98.3% / 96.1%
step, worst / best (cycles)         1,205 / 1,025
==================================  ==========================

The four decay runs on the routed netlist took 1,262 to 1,270 s of their doubled
time-out of 2,400 s, so at least 1,130 s are left. In the first try they
took 1,236 to 1,323 s, with the kit's extra DRC rules running beside them.

Pair
====

Both variants pass every check but one. The electrical check asks for a
buffer or pad at each of the pair's 331 switching ports, and the pair's
ports meet the engines' pins, each with its own buffer inside the macro.
This row stays in the pending list as a fault of the command, tried again
with the command's version 1.6d in this run.

==================================  ===============  ===============
figure                              ``r0``           ``mx``
==================================  ===============  ===============
setup slack, slow (ns)              +1.205           +1.208
hold slack, fast (ns)               +0.023           +0.023
power, both engines (mW)            110.5            110.5
IR drop of the TopMetal2 share      0.159%           0.159%
mutants, all / control              28 of 30 / 17    28 of 30 / 17
                                    of 20            of 20
DRC, LVS                            clean            clean
==================================  ===============  ===============

The pair's survivors are those of release 1.0 (18, 30, 91, and 106 for
1.0's 105, for the reasons in the run record "Memory pin checks, gate-level
starts and the mutant checks") and one of the ECO's own logic, 94: the
clear of ``STEP_CYCLES_MAX`` inverted, so that every register write but a
write to 0x0018 clears it. The pair's model has no step lengths, so its
bench read the register without comparing it. The engine's bench fails
that mutant, but the pair's should too: its ``pair_steps`` run now reads
zero after a clearing write in each engine, and the pair's sign-off ran
again after this run (see After the release run).

Own checks
==========

=================  ======  ===================================================================
check              result  figure
=================  ======  ===================================================================
check-scan         pass    8 chains of 1,393 to 1,394 flops, 0 flush errors, 0 bits off
check-xprop        pass    patched RTL and ``6_final.v``: 0 of 400 cycles with an unknown
                           control output
check-flat r0      pass    slow setup +0.096, hold +0.218; fast setup +2.436, hold +0.018 ns;
                           seam +5.105 / +0.951 (slow), +6.268 / +0.351 (fast) over 42 paths
check-flat mx      pass    slow setup +0.096, hold +0.218; fast setup +2.445, hold +0.018 ns;
                           seam +5.102 / +0.955 (slow), +6.264 / +0.356 (fast) over 42 paths
check-liberty      pass    388 arcs at each corner, 0 outside the tolerance; closest AXI4-Lite
                           hold arcs 8 / 4 / 2 ps off (slow / typ / fast); ``ring_in`` at most
                           6.7 fF
check-clocks       pass    ``clk_core`` slow 1.701 ns, skew 0.457; fast 0.676 ns, skew 0.179;
                           ``clk_fabric`` slow 0.408 / 0.016, fast 0.174 / 0.010
check-pins         pass    0 faults, both variants meeting
check-size         pass    59.3%, ratio 1.500, 62,633 of 66,000 cells (patched synthesis)
=================  ======  ===================================================================

Hand-off
========

The hand-off folder holds the 13 files that the integration notes list,
with the kit SRAMs merged into the GDS (133 and 169 cells below the two
macros). The manifest names the clean commit ``35a78af``. Against the first
try's hand-off, every file has the same checksum but the GDS (sha256
``92ea3d4f``), whose records are the same apart from the dates that the
GDS writer puts into the library and each structure.

After the release run
=====================

Commit ``abc92d3`` adds section 6 to the pair's ``pair_steps`` run (hhe
design review, Release 1.1 cases). The pair's whole sign-off then ran
again on both variants, on the first try's layouts and engine views, whose
checksums are those of this run, on
2026-12-22 from 03:41 to 04:10 (``pair-eco-1`` in the table of runs):

.. code-block:: text

    r0: PASS  mutants      2 of 2 items passed, 881 s
    r0: SIGNOFF OPEN hhe_pair-r0 (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, goals, faults
    mx: PASS  mutants      2 of 2 items passed, 858 s
    mx: SIGNOFF OPEN hhe_pair-mx (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, goals, faults

Mutant 94 now fails ``pair_steps``, and the control draw is 18 of 20 in
both variants, with the survivors of release 1.0 alone. In ``mx`` two of
the caught mutants (16 and 93) are counted by the command as runs that
hung, as they were in the release run. Every other figure
is the same as in the table above. The lock check, which had nothing to compare
in the clone, passed in these runs.

Not checked
===========

The kit's extra DRC rules were left out of this run, as the configuration
says. They ran on the first try's GDS, whose records are the same, in a run of
their own and found nothing
(run record "The kit's extra DRC rules on release 1.1's GDS"). Metal density is not judged by the sign-off command and
fails on the engine alone, which carries no fill (integration notes, open
items). The typical corner's clock skew inside the engine is not measured
by our clock check.
