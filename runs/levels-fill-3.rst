======================================
The pair mx's DRC on the filled engine
======================================

This run took the DRC of the pair's variant ``mx`` on the filled engine of
release 1.2, which run ``levels-fill-1`` had not judged: there, a part of
its decks was killed by the kernel for memory while ``r0`` ran beside it.
It ran alone on the machine, with every time-out tripled as in run
``levels-fill-2`` (``patience = 3``), on 2026-12-23 from 05:22 to 10:24
(5 h 2 min), on the files of commit ``4687489`` and the build of run
``levels-fill-1`` (the same files but for comments, records and
``patience``). In the table of runs it is ``levels-fill-3``.

.. code-block:: text

    signoff run signoff/hhe_pair.toml -D variant=mx -D design=build/eco/src/designs/hhe_pair.json \
        -D engine_views=build/hhe/views-fill -D engine_report=build/signoff/hhe_fill/report.json \
        --only drc -j 5 --out build/signoff/hhe_pair-mx-drc

The engine's report that it read is that of run ``levels-fill-1``
(SIGNOFF OPEN on its two tool rows), so the decks read both engines flat
and ran the kit's extra rules over them.

Result
======

.. code-block:: text

    OPEN  drc          3 of 4 items passed, 18120 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 33: the extra rules were run
    SIGNOFF PARTIAL hhe_pair-mx (not signed off): 0 passed; open: drc; not run: (every other check)

The DRC ended, and is open on its pending tool row alone, as ``r0``'s
did: the only markers are 8,192 ``metal1_pin_Offgrid`` markers in the
main deck's back-end part. Mapped from the pair's coordinates into each
engine (both placed ``FS`` in ``mx``), every one of them lies inside one
of the engine's four single-port SRAMs, 1,024 in each of the eight, the
pin shapes of the kit's SRAM cell. Every part of the kit's extra rules,
the density rules, the well rules and the front-end tiles found no
marker. The verdict is PARTIAL since the run held DRC alone.

The other checks of ``mx`` on the same files are those of run
``levels-fill-1``: every check passed but DRC, electrical and lvs (open on
their tool rows) and levels (open since the engine's run is), with setup
+1.258 ns, hold +0.071 ns and record 15 of 15. With this run every check
of both pair variants on the filled engine has been judged by the
command, in runs of the same files rather than one.

What the decks cost
===================

Times run from the part's start to its marker file, as the files in
``drc/`` show; memory is the largest resident size seen in a sample,
every two minutes, of the machine's six largest processes.

=========  ===========  ===========  ============  =====================
part       start        end          time          memory (largest seen)
=========  ===========  ===========  ============  =====================
density    05:26        05:54        28 min        1.4 GB
extra1     05:26        06:59        93 min        6.3 GB
extra4     05:26        07:22        116 min       7.8 GB
extra2     05:26        07:42        136 min       8.6 GB
extra0     05:26        09:30        244 min       16.3 GB
extra5     06:59        08:08        69 min        9.8 GB
wells      07:22        07:41        19 min        2.2 GB
front      07:42        08:26        44 min        12.0 GB
back       07:42        08:29        47 min        (with front)
extra3     08:27        10:24        117 min       9.8 GB
=========  ===========  ===========  ============  =====================

The machine's memory in use never read over 39.0 GB in the samples.
``extra0`` took 14,637 s by its own log (``r0``: 13,620 s). The run took
19 minutes more than ``r0``'s.

What stays open
===============

* ``hhe_pair-r0`` and ``hhe_pair-mx`` DRC: open on the tool row
  ``metal1_pin_Offgrid`` alone (the kit's SRAM layout read flat), every
  other rule clean.
* ``hhe_north``: DRC, LVS and density across the seam by the command, not
  judged; it needs a run like this one.
* The release run of release 1.2 in one ``make signoff``: not possible in
  one working session of this machine while the levels' decks read the
  engines flat (run record "The pair r0's DRC on the filled engine").
