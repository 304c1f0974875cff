=============================================
The north stack's DRC on release 1.3's engine
=============================================

This run took the DRC and density of the north stack on release 1.3's
filled engine, the last check of release 1.3 that no run had judged. It
read the build of run ``grant-1`` (the engine after ``make grant`` and
``make fill``, its views in ``build/hhe/views-fill``, and the north stack
built on them) and the engine's report of that run's second whole run of
``signoff/hhe_fill.toml`` (SIGNOFF OPEN on its TopMetal2 row alone), so the
decks read both engines flat and ran the kit's extra rules over them, as
in run ``levels-grant-1`` for the pair. Every time-out is tripled
(``patience = 3``). In the table of runs it is ``levels-grant-2``.

The north stack had never been read flat before. Both of its engines are
the same filled GDS that the pair holds, so the kit's SRAMs inside them
meet the kit's main deck here too, and the pair's SRAM grid tool row was
listed for the stack before the run (commit ``4f9856f``): the command
reads the pending list when a run starts, and a tool row under which
nothing fails gives a note, not a pass.

The run ran alone on the machine on 2026-12-24 from 06:44 to 09:08 (8,597 s,
2 h 23 min), on the files of commit ``4f9856f``:

.. code-block:: text

    signoff run signoff/hhe_north.toml -j 5 -D views=build/hhe/views-fill \
        -D engine_report=build/signoff/hhe_fill/report.json --only drc --out build/signoff/hhe_north-drc

A first start of the same command at 06:40, on commit ``4046771``, was
stopped after four minutes, before any part had ended, to list the row
first.

Result
======

.. code-block:: text

    OPEN  drc          3 of 4 items passed, 8597 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 2: the extra rules were run
    SIGNOFF PARTIAL hhe_north (not signed off): 0 passed; open: drc; not run: (every other check)

The DRC ended, and is open on its pending tool row alone. The only markers
are 8,192 ``metal1_pin_Offgrid`` markers of the main deck's back-end part.
Mapped from the stack's coordinates into each engine (``u_lower`` placed
``N``, ``u_upper`` placed ``FS``) and against the SRAM placements of the
engine's DEF, every one of them lies inside one of the engine's four
single-port SRAMs, 1,024 in each of the eight (``u_rate_h``, ``u_rate_m``,
``u_rate_n`` and ``u_topology``, in both engines), as in both pair
variants. Every part of the kit's extra rules, the density rules, the well
rules and the front-end tiles found no marker, and the GDS matched the
database in cells and wires: the memory grant's three gates and the fill
laid again over them break no rule across the north seam. The verdict is
PARTIAL since the run held DRC alone.

The density deck, run on the stack of two filled engines, finds every
layer within the kit's bounds: Activ 36.01%, GatPoly 22.62%, Metal1
42.16%, Metal2 36.17%, Metal3 38.57%, Metal4 43.60%, Metal5 46.38%,
TopMetal1 44.75% and TopMetal2 53.56% of the stack, with no marker in any
window.

What the decks cost
===================

Each part's time is its own log's; it ends when its marker file is
written. Memory is the largest resident size seen in a sample, every two
minutes, of the machine's six largest processes.

=========  ===========  ===========  ============  =====================
part       start        end          time          memory (largest seen)
=========  ===========  ===========  ============  =====================
density    06:46        07:04        17 min        1.4 GB
extra1     06:46        07:35        49 min        6.2 GB
extra4     06:46        07:45        59 min        8.0 GB
extra2     06:46        07:47        61 min        7.3 GB
extra0     06:46        08:53        127 min       16.6 GB
wells      07:45        07:53        8 min         2.2 GB
extra5     07:35        08:07        32 min        9.8 GB
front      07:47        08:11        24 min        11.9 GB
back       07:53        08:17        24 min        (with front)
extra3     08:11        09:07        56 min        9.7 GB
=========  ===========  ===========  ============  =====================

The machine's memory in use never read over 37.0 GB in the samples (at
08:03, with ``extra0``, ``extra5`` and the front-end and back-end tiles
running).

What stays open
===============

* ``hhe_north`` DRC on release 1.3's engine: open on the tool row
  ``metal1_pin_Offgrid`` alone (the kit's SRAM layout read flat), every
  other rule and the density rules clean. Its LVS is open on its tool row
  alone (``inside/hhe``, run ``grant-1``).
* With this run every level of release 1.3 has been judged by the command
  on every check, in runs of the same build (``grant-1``,
  ``levels-grant-1`` and this one): what is open is the tool rows and the
  pair's levels check, which is open because the engine's run is.
* The release run of release 1.3 in one ``make signoff``: three levels'
  flat decks of two and a half to three hours each do not fit in one
  working session of the machine beside the rest of the release run while
  the engine's run stays OPEN.
