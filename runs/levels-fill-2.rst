======================================
The pair r0's DRC on the filled engine
======================================

This run took the DRC of the pair's variant ``r0`` on the filled engine of
release 1.2, which run ``levels-fill-1`` had not judged: there, the
largest part of the kit's extra rules reached the decks' three-hour
time-out without ending. The configurations of the pair and of the north
stack now triple every time-out (``patience = 3``, commit ``a4f8ac6``),
and this run used them, alone on the machine but for one CI run of about
20 minutes at its start. It ran on 2026-12-22 and 23 from 23:40 to 04:21
(4 h 43 min), with a short run of the remaining checks after it, on the
files of commit ``a4f8ac6``, with the build of run ``levels-fill-1`` (the
same files but for the configurations' comments and ``patience``). In the
table of runs it is ``levels-fill-2``.

.. code-block:: text

    signoff run signoff/hhe_pair.toml -D variant=r0 -D design=build/eco/src/designs/hhe_pair.json \
        -D engine_views=build/hhe/views-fill -D engine_report=build/signoff/hhe_fill/report.json \
        --only drc -j 5 --out build/signoff/hhe_pair-r0-drc

The engine's report that it read is that of run ``levels-fill-1``
(SIGNOFF OPEN on its two tool rows), so the decks read both engines flat
and ran the kit's extra rules over them, as there.

Result
======

.. code-block:: text

    OPEN  drc          3 of 4 items passed, 16952 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 37: the extra rules were run
    SIGNOFF PARTIAL hhe_pair-r0 (not signed off): 0 passed; open: drc; not run: (every other check)

The DRC ended, and is open on its pending tool row alone: the deck ran
862 of the kit's rules and the density rules over both engines flat, and
the only markers are the 8,192 ``metal1_pin_Offgrid`` markers inside the
kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` that run ``levels-fill-1`` had
found in the same part (``back``). Every part of the kit's extra rules
found no marker, ``extra0`` and ``extra3`` included, which ``levels-fill-1``
had not seen end, and so did the density rules, the well rules and the
front-end tiles of the main deck. The GDS holds every shape and cell of
the database. The verdict is PARTIAL since the run held DRC alone.

The other checks of ``r0`` on the same files are those of run
``levels-fill-1``: 25 passed, electrical and lvs are open on their tool
rows, and its levels and record checks had not reported when that run
was stopped. Those two ran here too, after the DRC, on the same files
(the record check with the checks whose figures it reads, and
``build/signoff/hhe_pair-r0-rec`` and ``-rec2`` as their folders):

.. code-block:: text

    OPEN  levels       0 of 1 items passed, 1 s
            fail hhe: build/signoff/hhe_fill/report.json says OPEN [open: listed at the block's level]
    PASS  size, placement, slack, routing, exceptions, constrained, power, bench
    PASS  record       14 of 14 items passed, 0 s
    figures: ... power_mw=110.55 period_ns=7.272 setup_slack_ns=1.2616 hold_slack_ns=0.071559 ...

With this run every check of ``r0`` on the filled engine has been judged
by the command, in three runs of the same files rather than one: all pass
but DRC, electrical and lvs, open on their tool rows, and levels, open
since the engine's run is OPEN on its own tool rows. Setup is +1.262 ns
and hold +0.072 ns (``mx``: +1.258 and +0.071).

What the decks cost
===================

Times run from the part's start to its marker file, as the files in
``drc/`` show; memory is the largest resident size seen in a sample,
every two minutes, of the machine's six largest processes. At five
threads the command runs four parts at a time, and the tiled parts of the
main deck take two cores each, so ``extra3`` waited two and a quarter
hours for a core.

=========  ===========  ===========  ============  =====================
part       start        end          time          memory (largest seen)
=========  ===========  ===========  ============  =====================
density    23:44        00:17        33 min        1.4 GB
extra4     23:44        01:31        107 min       8.5 GB
extra1     23:44        01:10        86 min        6.1 GB
extra2     23:44        01:40        116 min       8.4 GB
extra0     23:44        03:31        227 min       15.5 GB
extra5     01:10        02:07        57 min        9.8 GB
wells      01:31        01:45        14 min        not sampled
front      01:40        02:22        42 min        11.6 GB
back       01:45        02:28        43 min        (with front)
extra3     02:22        04:21        119 min       10.3 GB
=========  ===========  ===========  ============  =====================

The machine's memory in use never read over 36.8 GB in the samples.
``extra0``, the kit's extra rules but for the latch-up and metal rules,
took 13,620 s by its own log, where on the engine alone, with the SRAMs
as black boxes, it took 7,502 s (run record "The kit's extra DRC rules
on hhe's GDS"). One level's decks thus take four and three quarter hours at five threads,
so each of ``mx`` and ``hhe_north`` needs a run of its own of that
length, and the three levels do not fit in one ``make signoff`` within a
working session of the machine while the engine's run stays OPEN.

What stays open
===============

* ``hhe_pair-r0`` DRC: open on its tool row ``metal1_pin_Offgrid``
  alone (the kit's SRAM layout read flat), every other rule clean.
* ``hhe_pair-mx`` DRC: not judged (a part killed for memory in run
  ``levels-fill-1``); it needs a run like this one.
* ``hhe_north``: DRC, LVS and density across the seam by the command, not
  judged; it needs a run like this one.
* The release run of release 1.2 in one ``make signoff``: not possible in
  one working session of this machine while the levels' decks read the
  engines flat (above).
