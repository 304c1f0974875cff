======================================
The pair's DRC on release 1.3's engine
======================================

This run took the DRC of the pair's variant ``r0`` on release 1.3's
filled engine, which run ``grant-1`` had left out, and then that of
``mx``. Both read the build of run ``grant-1`` (the engine after ``make
grant`` and ``make fill``, its views in ``build/hhe/views-fill``, and both
pair variants built on them) and the engine's report of that run's second
whole run of ``signoff/hhe_fill.toml`` (SIGNOFF OPEN on its TopMetal2 row
alone), so the decks read both engines flat and ran the kit's extra rules
over them, as in runs ``levels-fill-2`` and ``levels-fill-3``. Every
time-out is tripled (``patience = 3``). In the table of runs it is
``levels-grant-1``.

``r0`` ran alone on the machine on 2026-12-24 from 00:26 to 02:54 (8,888 s,
2 h 28 min), on the files of commit ``a780524``; ``mx`` ran from 02:52 to
05:38 (9,935 s, 2 h 46 min), alone but for the last minute of ``r0``, on
the files of commit ``7f4f718`` (the same files but for records and the
pending rows' text):

.. code-block:: text

    signoff run signoff/hhe_pair.toml -D variant=r0 -D design=build/grant/src/designs/hhe_pair.json \
        -D engine_views=build/hhe/views-fill -D engine_report=build/signoff/hhe_fill/report.json \
        -j 5 --only drc --out build/signoff/hhe_pair-r0-drc
    signoff run signoff/hhe_pair.toml -D variant=mx -D design=build/grant/src/designs/hhe_pair.json \
        -D engine_views=build/hhe/views-fill -D engine_report=build/signoff/hhe_fill/report.json \
        -j 5 --only drc --out build/signoff/hhe_pair-mx-drc

Result of r0
============

.. code-block:: text

    OPEN  drc          3 of 4 items passed, 8888 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 37: the extra rules were run
    SIGNOFF PARTIAL hhe_pair-r0 (not signed off): 0 passed; open: drc; not run: (every other check)

The DRC ended, and is open on its pending tool row alone. The only markers
are 8,192 ``metal1_pin_Offgrid`` markers of the main deck's back-end part.
Mapped from the pair's coordinates into each engine (both placed ``N`` in
``r0``) and against the SRAM placements of the engine's DEF, every one of
them lies inside one of the engine's four single-port SRAMs, 1,024 in each
of the eight (``u_rate_h``, ``u_rate_m``, ``u_rate_n`` and
``u_topology``, in both engines), as in run ``levels-fill-2``. Every part
of the kit's extra rules, the density rules, the well rules and the
front-end tiles found no marker: the memory grant's three gates and the
fill laid again over them break no rule at the pair's level. The verdict
is PARTIAL since the run held DRC alone.

The other checks of ``r0`` on the same build are those of run
``grant-1``: all pass but electrical and lvs, open on their tool rows,
and levels, open since the engine's run is (setup +1.262 ns, hold +0.072
ns, record 14 of 14).

Result of mx
============

.. code-block:: text

    OPEN  drc          3 of 4 items passed, 9935 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 33: the extra rules were run
    SIGNOFF PARTIAL hhe_pair-mx (not signed off): 0 passed; open: drc; not run: (every other check)

The same as ``r0``: the only markers are 8,192 ``metal1_pin_Offgrid``
markers, and mapped into each engine (both placed ``FS`` in ``mx``) every
one lies inside one of the engine's four single-port SRAMs, 1,024 in each
of the eight. Every other part found no marker. The other checks of
``mx`` on the same build are those of run ``grant-1``: all pass but
electrical and lvs, open on their tool rows, and levels (setup +1.258 ns,
hold +0.071 ns, record 14 of 14). With this run every check of both pair
variants on release 1.3's engine has been judged by the command, in runs
of the same build rather than one.

What the decks cost
===================

Each part's time is its own log's; it ends when its marker file is
written. Memory is the largest resident size seen in a sample, every two
minutes, of the machine's six largest processes (the front-end and
back-end tiles share one script, and the well rules are the kit's main
deck).

``r0``:

=========  ===========  ===========  ============  =====================
part       start        end          time          memory (largest seen)
=========  ===========  ===========  ============  =====================
density    00:27        00:42        15 min        1.4 GB
extra1     00:27        01:10        42 min        6.5 GB
extra4     00:27        01:21        54 min        8.7 GB
extra2     00:27        01:25        58 min        8.7 GB
extra0     00:27        02:32        125 min       16.6 GB
wells      01:21        01:32        11 min        2.2 GB
extra5     01:10        01:48        39 min        10.0 GB
front      01:25        01:56        31 min        11.9 GB
back       01:32        02:02        30 min        (with front)
extra3     01:56        02:53        57 min        9.8 GB
=========  ===========  ===========  ============  =====================

The machine's memory in use never read over 40.9 GB in the samples (at
01:45, with ``extra0``, ``extra5``, the front-end and back-end tiles and
the well rules running). The same parts took 4 h 43 min in run
``levels-fill-2``, each about twice as long as here.

``mx``:

=========  ===========  ===========  ============  =====================
part       start        end          time          memory (largest seen)
=========  ===========  ===========  ============  =====================
density    02:53        03:10        16 min        1.4 GB
extra1     02:53        03:40        46 min        6.5 GB
extra4     02:53        03:51        57 min        8.7 GB
extra2     02:53        03:54        61 min        8.7 GB
extra0     02:53        05:09        136 min       17.0 GB
wells      03:51        04:00        9 min         2.2 GB
extra5     03:40        04:16        36 min        8.8 GB
front      03:54        04:23        28 min        11.9 GB
back       04:00        04:31        31 min        (with front)
extra3     04:23        05:37        74 min        10.1 GB
=========  ===========  ===========  ============  =====================

The machine's memory in use never read over 39.0 GB in ``mx``'s samples.

What stays open
===============

* ``hhe_pair-r0`` and ``hhe_pair-mx`` DRC on release 1.3's engine: open
  on the tool row ``metal1_pin_Offgrid`` alone (the kit's SRAM layout
  read flat), every other rule clean.
* ``hhe_north``: DRC and density across the seam on release 1.3's engine,
  not judged; it needs a run like these, which reads both engines flat.
  Its LVS is open on its tool row alone (run ``grant-1``).
* The release run of release 1.3 in one ``make signoff``: three levels'
  flat decks of two and a half to three hours each do not fit in one
  working session of the machine beside the rest of the release run while
  the engine's run stays OPEN.
