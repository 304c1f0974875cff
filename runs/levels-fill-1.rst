=================================================
The pair and the north stack on the filled engine
=================================================

This run took the sign-off of the pair's two variants and of the north
stack on the filled engine of release 1.2, which the release run of
release 1.2 had not reached, one level after another instead of inside
one ``make signoff``. It ran on 2026-12-22 from 17:40 to 23:16 on a
replaced machine (15 cores, 47 GB, no swap), on the files of commit
``ff4cc8f`` with an empty ``build/``. The record was written while the
last DRC part of ``r0`` was still running; what it had not reported by
then is said so below. In the table of runs it is
``levels-fill-1``.

.. code-block:: text

    make synth synth-pair && make final && make eco eco-views && make fill fill-views
    make pair-final HHE_VARIANT=fill && make north NORTH_ENGINE_VIEWS=$PWD/build/hhe/views-fill
    signoff run signoff/hhe_fill.toml --out build/signoff/hhe_fill
    signoff run signoff/hhe_pair.toml -D variant=r0 -D design=build/eco/src/designs/hhe_pair.json \
        -D engine_views=build/hhe/views-fill -D engine_report=build/signoff/hhe_fill/report.json \
        -j 5 --out build/signoff/hhe_pair-r0
    (the same for mx with -j 2, started 20 minutes later)
    make north-signoff NORTH_ENGINE_VIEWS=$PWD/build/hhe/views-fill \
        NORTH_ENGINE_REPORT=build/signoff/hhe_fill/report.json \
        NORTH_SIGNOFF_OUT=build/signoff/hhe_north NORTH_SIGNOFF_THREADS=2

The build took 13 minutes and gave the release 1.0 and 1.1 DEFs byte for
byte (``4ffe6755``, ``0a72eb11``). The filled engine's run took 41
minutes and ended as in the release run of release 1.2: SIGNOFF OPEN, 29
passed, open only on its two tool rows (``TM2.c``, ``nets_rerouted``),
which were tried again here and fail as before; setup +0.135 ns, hold
+0.073 ns, 55.194 mW, record 15 of 15.

Results
=======

=================  ===================================  ===================================
check              ``hhe_pair-r0``                      ``hhe_pair-mx``
=================  ===================================  ===================================
verdict            not reached: its DRC, levels and     SIGNOFF FAIL: its DRC could not
                   record had not reported (below)      run (below)
passed             25 checks                            26 checks
electrical         open, tool row (port_buffers, 331    the same
                   ports, tried again)
lvs                open, tool row (``inside/hhe``), 10  the same
                   of 11 items pass
levels             not reported                         open: the engine's run says OPEN
drc                not reported (below)                 error: a part was killed by the
                                                        kernel for want of memory
setup / hold (ns)  not printed before the run's end     +1.258 / +0.071
power              passed; each engine counts with      110.54 mW in all
                   the 55.19 mW of its own run
record             not reported                         15 of 15
mutants            2 of 2; survivors 18, 30, 91, 106,   the same
                   those of releases 1.0 and 1.1
=================  ===================================  ===================================

In both variants these checks passed: lock, size, structure, equiv, rtl,
antenna, placement, parasitics, grid, crossings, slack, corners, clocks,
constrained, exceptions, sdc, routing, design, macros, power, coverage,
bench, ir, gatesim and mutants, and in ``mx`` record too. The figures of
``mx`` are those that run ``pair-fill-record`` recorded, within the
record check's bounds.

The DRC of ``r0`` is not judged in this record. Its largest part
(``extra0``, the first of the kit's extra rules) ended after 10,787 s, at
21:41, without writing its marker file; no kernel message shows it
killed for memory, so it most likely reached the command's time-out for
a tool, which the configuration's ``patience`` lengthens. The last part,
``extra3``, was still running when the run was stopped at 23:16, after
106 minutes, since the session's time was running out. The marker files that the other
parts had written by then hold none, but for one rule of the main deck:
8,192 markers of ``metal1_pin_Offgrid``, half in each engine, all inside
the kit's SRAMs (pin shapes of the cell ``RM_IHPSG13_1P_BLDRV`` at
coordinates such as x = 2,277.879 um in the engine). The engine's own run
reads the kit's SRAMs as black boxes and finds nothing there; read flat
inside the pair, they are checked against the kit's main deck, and their
own layout does not meet its grid rule. These files are the command's
partial output, not its verdict.

The north stack was not judged: its run was stopped after 45 minutes,
once two of its DRC parts had been killed for memory, so that the pair's
``r0`` could go on. Its LVS had ended open on its tool row
(``inside/hhe``), 10 of 11 items passing.

What the decks cost
===================

With the filled engine's run OPEN, the command reads both engines flat
in each level's decks, and since the pair holds 33 cells of its own, it
runs the kit's extra rules too (``extra_rules = false`` holds only over
10,000 cells; the configurations now say so). Each part is a KLayout
process over the whole 147 MB GDS of the pair:

Times run from the part's start to its marker file (``r0``, in its
``drc/`` folder); memory is the largest resident size seen in a sample,
once a minute, of the machine's five largest processes, so a small part's
figure is missing:

=========  ==============  =========================
part       time            memory (largest seen)
=========  ==============  =========================
density    29 min          not sampled (1.3 GB once)
wells      17 min          not sampled (2.0 GB once)
front      47 min          11.9 GB
back       47 min          8.7 GB
extra1     86 min          6.5 GB
extra2     123 min         8.8 GB
extra4     117 min         8.6 GB
extra5     70 min          9.9 GB
extra3     over 106 min,   10.1 GB
           stopped
extra0     180 min, ended  15.0 GB
           with no report
=========  ==============  =========================

With ``r0`` at five threads and ``mx`` at two, the machine ran out of
memory twice (19:42 and 20:07), although the samples once a minute never
showed more than 43 GB in use: the kernel ended two KLayout processes of
``mx`` (its extra rules in one process, 11.7 GB, and a tile of its main
deck, 12.0 GB), which had been set to go first, and none of ``r0``'s.
With the north stack added at two threads it ended two of the stack's
and one more of ``mx``'s (20:19 to 20:32). One level's decks take over
three hours at five threads, so the three levels one after another take
longer than a working session of the machine, and two side by side
already exceed its memory. This is why one ``make signoff`` can't hold
all of release 1.2's sign-off while the engine's run stays OPEN on its
tool rows; with the engine's run at PASS, as in release 1.1, the decks
read the engine as a black box and a level took under half an hour.

What stays open
===============

* ``hhe_pair-r0`` DRC: not judged. Read flat, the kit's SRAMs inside the
  engine break ``metal1_pin_Offgrid`` in their own layout, which the
  engine's run does not check (the kit's macros are black boxes there),
  and the largest part of the extra rules outlasted its time-out.
* ``hhe_pair-mx`` DRC: not judged (a part killed for memory in this run).
* ``hhe_north``: DRC, LVS and density across the seam by the command, not
  judged (stopped).
* The release run of release 1.2 in one ``make signoff``: not possible in
  one working session of this machine while the levels' decks read the
  engines flat (above).
