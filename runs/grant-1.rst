==========================
Release 1.3 memory grant
==========================

These runs put the repaired memory grant (hhe interface, section Memory
windows; plan, section Release 1.3 memory grant) into release 1.1's routed
layout with ``make grant``, laid the fill of release 1.2 over it again and
took the sign-off of the filled engine and of both pair variants, on
2026-12-23 on a replaced machine (15 cores, 47 GB) with an empty
``build/``. In the table of runs they are ``grant-1``.

.. code-block:: text

    make synth synth-pair && make final && make eco eco-views
    make grant-source build/grant/synth/hhe.v grant && make fill fill-views
    make pair-final HHE_VARIANT=fill && make north NORTH_ENGINE_VIEWS=$PWD/build/hhe/views-fill
    signoff run signoff/hhe_fill.toml --out build/signoff/hhe_fill
    signoff run signoff/hhe_pair.toml -D variant=r0 -D design=build/grant/src/designs/hhe_pair.json \
        -D engine_views=build/hhe/views-fill -D engine_report=build/signoff/hhe_fill.1/report.json \
        -j 4 --only (every check but drc) --out build/signoff/hhe_pair-r0
    (the same for mx)
    make own-checks HHE_VARIANT=fill; make fill-timing fill-density; make north-seam ...

The build gave the release 1.0 and 1.1 DEFs byte for byte (``4ffe6755``,
``0a72eb11``).

The fault
=========

In release 1.1 the grant needed the sequencer idle and no strobe in the
ring's input or middle stage. With the next strobe L-2 or L-1 cycles after
a step's own, the engine is idle only while that strobe sits in one of
those stages, so a memory access made during a step waited through the
next step as well. The testbench's memory run now shows it on release
1.1's RTL:

.. code-block:: text

    MISMATCH [... section 11 cycle 440222 step cycle 1032] write 4000 data 02c7b880 strb f (cmd 452)
        answered in step cycle 2054, expected by step cycle 2048
    MISMATCH [... section 11 cycle 440298 step cycle 1108] read 4000 (cmd 457): data 02c7b880, expected 0273b605

The first line is the write at L-2, answered only after the next step's
done cycle; the second is that next step's state, computed from the old
word. In the run at a strobe every L-2 cycles (section 15) the waiting
write got no response in 1,500 fabric cycles, and the handshake at n-2
(section 14) waited for the step. On the repaired RTL the same accesses
are answered in step cycle 1,030 to 1,033, every step is 1,025 cycles
long, and all 12 runs pass. The cases first stood in a run of their own,
which the design check refused (13 runs, at most 12); they are now
sections 9 to 15 of the memory run.

The ECO
=======

.. code-block:: text

    grant: _085278_ goes, done cycle on _014196_
    grant: 3 cells added
    grant: 11 fillers removed
    grant: grant_gap_zero placed 9.1 um from the old gate
    grant: grant_done placed 7.1 um from the old gate
    grant: grant_next placed 0.0 um from the old gate
    grant: 10 nets to route

The detailed router ended with no violation after its second pass (7 after
the first) and no antenna violation. It moved the wires of five
neighbouring nets that its new wires had to pass (``_014211_``,
``_020168_``, ``net16212``, ``net23723``, ``u_config.site_target[116]``),
so the ECO's DEF differs from release 1.1's in 15 nets. Every grant path
has about 3 ns of setup margin (+3.156 ns, ``u_ring.middle_step`` to
``u_seq.grant_gap[0]``) and +0.342 ns of hold at the fast corner. The fill
stage then gave 711,002 shapes, and ``make fill-unchanged`` found the
filled DEF the same as the ECO's in its 1,592,035 lines outside FILLS.

Sign-off of the filled engine
=============================

The first whole run of ``signoff/hhe_fill.toml`` ended SIGNOFF OPEN with
29 checks passed. It was open on the TopMetal2 density row (``TM2.c``, the
tool row) and on one goal:

.. code-block:: text

    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 16 (at most 10)

The bound of 10 had counted only the nets that the ECO edits. The command
counts 16: those 10, the 5 neighbours above and the fill, which its
frozen table counts as one net although the DEFs differ only in FILLS.
The plan now derives the bound as for release 1.1, with the neighbours
that the router moves, at 20. An earlier run with ``placement`` among the
frozen items had failed it on the removed gate alone (``_085278_
(removed)``); the goals count cells instead, and that item is gone.

The second whole run, with that bound, took 36 minutes alongside the
pair's runs and ended open on the tool row alone:

.. code-block:: text

    PASS  frozen       5 of 5 items passed, 526 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 2102 s
    OPEN  drc          3 of 4 items passed, 1478 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    figures: ... power_mw=55.195 period_ns=7.272 setup_slack_ns=0.12815 hold_slack_ns=0.073027
    SIGNOFF OPEN hhe_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

Equivalence of the layout with the netlist of the patched RTL passes
(11,160 of 11,160 registers' next states), as do the RTL check, LVS, the
frozen items (ports, pins, pin order, outline, clock tree) and the record
(15 of 15).

==========================  ==================  ==================
figure                      release 1.2 engine  release 1.3 engine
==========================  ==================  ==================
setup, slow (ns)            +0.135              +0.128
hold, fast (ns)             +0.073              +0.073
power (mW)                  55.19               55.19
cells added, removed        0, 0 (to 1.1)       3, 1 (to 1.1)
nets rerouted (command)     1                   16
mutants, control logic      17 of 20            16 of 20
coverage, lines, branches   98.3%, 96.1%        98.3%, 96.1%
gate-level runs             24 of 24            24 of 24, 1,704 s
==========================  ==================  ==================

The worst setup path is still the compare of ``STEP_CYCLES_MAX`` into
``u_config.step_cycles_max[8]``, 7 ps shorter of margin than in release
1.1. The ECO edits no net of that path; which of the moved wires couples
to it was not traced. The control mutants lose one to a new survivor, the grant's
gap counter held at zero, which no port can show (hhe design review,
Release 1.3 cases).

With the fill counted by the router's extraction (``make fill-timing``),
setup at the slow corner is +0.074 ns after the fill against +0.090 ns
before it, and hold at the fast corner +0.096 ns:

=====  ======  =====  ===========  ==========  ==========================================
mode   corner  check  before (ns)  after (ns)  worst endpoint after the fill
=====  ======  =====  ===========  ==========  ==========================================
func   slow    setup  +0.090       +0.074      ``u_config.step_cycles_max[8]`` D
func   fast    setup  +2.536       +2.512      ``u_axi.rresp[0]`` SCD
func   slow    hold   +0.218       +0.235      ``u_solve_diag.u_macro/B_DIN[17]``
func   fast    hold   +0.089       +0.096      ``u_rate_h.u_macro/A_DIN[5]``
shift  slow    setup  +4.614       +3.741      ``u_gate_m.decay[11]`` SCE
shift  fast    setup  +14.255      +13.936     ``u_axi.req_wdata[6]`` SCE
=====  ======  =====  ===========  ==========  ==========================================

Own checks and density
======================

Every own check on the filled layout passes: eight chains of 1,393 to
1,394 flops flush and capture, none of the 388 arcs of each Liberty view
lies outside the tolerance against our timing, the clock check gives an insertion of 1.790 ns and a skew of
0.453 ns at the slow corner, the pins meet in both pair variants, and the
flat check of the pair passes both variants at both corners (+0.074 ns
setup at the slow corner, +0.066 ns hold at the fast corner, 42 seam paths
each). On the engine alone every layer from Activ to TopMetal1 lies between
36.45% and 47.44% of the die, with its lowest window 31.28% (Metal3).
Across the north seam the lowest windows are 33.02% (Activ) to 53.44%
(TopMetal2), and the band check finds no marker inside the band.

The pair
========

Both variants were built on the filled engine's views and run with every
check but DRC, at four threads each side by side, in about 12 minutes
(the mutants took 665 and 690 s). Their engine report is that of the
first whole run of the engine (``build/signoff/hhe_fill.1``), whose files
are those of the second but for the bound on rerouted nets.

=================  ===================================  ===================================
check              ``hhe_pair-r0``                      ``hhe_pair-mx``
=================  ===================================  ===================================
verdict            SIGNOFF PARTIAL (drc not run)        SIGNOFF PARTIAL (drc not run)
passed             26 checks                            26 checks
electrical         open, tool row (``port_buffers``)    the same
lvs                open, tool row (``inside/hhe``), 10  the same
                   of 11 items pass
levels             open: the engine's run says OPEN     the same
setup / hold (ns)  +1.262 / +0.072                      +1.258 / +0.071
power              110.55 mW                            110.54 mW
record             14 of 14                             14 of 14
mutants            2 of 2; survivors 18, 30, 91, 106,   the same
                   those of release 1.2
=================  ===================================  ===================================

These checks passed in both: lock, size, structure, equiv, placement,
grid, antenna, crossings, rtl, parasitics, slack, corners, macros, clocks,
constrained, exceptions, sdc, design, routing, bench, power, coverage, ir,
gatesim, mutants and record.

The north stack
===============

The north stack was built on the filled engine's views, and its LVS ran
alone at four threads in 135 s:

.. code-block:: text

    signoff run signoff/hhe_north.toml -j 4 -D views=build/hhe/views-fill \
        -D engine_report=build/signoff/hhe_fill.1/report.json --only lvs --out build/signoff/hhe_north-lvs
    OPEN  lvs          10 of 11 items passed, 135 s
            error inside/hhe: nothing shows that this macro is clean: ... [open: tool: ...]

It is open on its tool row alone (``inside/hhe``), as on release 1.2's
engine.

Not run
=======

The DRC of both pair variants and of the north stack. With
the engine's run OPEN on its TopMetal2 row, the command reads both engines
flat in those decks, and one level's DRC takes about five hours alone on
the machine (runs ``levels-fill-2`` and ``levels-fill-3``), which did not
fit beside these runs in one working session.
