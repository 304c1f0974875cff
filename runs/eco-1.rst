==========================================
STEP_CYCLES_MAX as an ECO on release 1.0
==========================================

These runs put ``STEP_CYCLES_MAX`` (release 1.1) into the routed layout of
release 1.0 with ``make eco``, on 2026-12-21 with 8 threads. The ECO stage
itself takes about a minute: the patched RTL's synthesis, the edits, the
placement of the new cells, the incremental route of the touched nets, the
report and the GDS. In the table of runs they are ``eco-1`` to ``eco-3``,
and the last of them is the layout of release 1.1.

First layout
============

The first layout added 167 cells (17 registers, the 116 gates of their
cones from the patched RTL's netlist, 34 gates written by hand), moved none
and rerouted 350 nets, of which the ECO had edited 266. Equivalence with
the patched netlist and the frozen table passed, but three timing checks
failed:

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 68 of 77633 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_532_clk_core, ...
    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_config.bus_addr[3]$_DFF_P_/Q 9 (at most 8), u_config.bus_open$_DFF_PP0_/Q 9 (at most 8)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.009613 ns (at least 0), u_rate_m.rdata[46]$_DFF_P_/Q to u_config.rsp_data[14]$_DFFE_PP0P_/D

The database keeps the brackets of a bus bit in a flat name escaped
(``step_cycles_last\[0\]``), and the new registers had been made with plain
brackets. The DEF then named them so, and the extraction that sign-off runs
found no parasitics at their pins. New names now follow the database.

Two register outputs that the new cones read already had eight loads. Their
new loads now hang on a buffer of their own.

The AND-OR gate in front of each ``rsp_data`` input had been placed between
its four loads, so the late read path gained 45 fF of wire on top of the
gate, 0.46 ns in all. These gates, and the one in front of
``answer_decerr``, now stand at the register that they drive.

Clock leaves
============

The second layout passed those checks, with setup at +0.210 ns, but the
new registers' clock pins missed the clock slew limit:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 207.85 ps (at most 150), u_config.step_cycles_max[8]$_DFFE_PP0P_/CLK; 19 of 11151 pins over

Each new register had been hung on the nearest clock leaf that still had a
spare load under the fanout limit of 8, and those lay 40 to 100 um away.
The third layout gives the new registers three leaf buffers of their own,
in groups of five or six, each a sibling of an existing leaf buffer 10 to
14 um away whose input net has room.

Result
======

==================  =============  =============  =============
figure              first          second         third
==================  =============  =============  =============
cells added         167            169            172
cells moved         0              0              0
nets rerouted       350            not run        336
setup, slow (ns)    -0.010         +0.210         +0.135
hold, fast (ns)     +0.073         +0.073         +0.073
clock slew (ps)     not run        207.85         passes
==================  =============  =============  =============

The worst setup path of the third layout is the new 16-bit compare, a
ripple of 22 gates from synthesis, at +0.135 ns. Release 1.0 had +0.324 ns
on a path that the ECO did not touch.

Sign-off
========

The whole sign-off run of the third layout (``signoff/hhe_eco.toml``, with
``--record``, 39 minutes) passed every check:

.. code-block:: text

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 2345 s
    PASS  goals        5 of 5 items passed
    figures: ... power_mw=55.194 period_ns=7.272 setup_slack_ns=0.13492 hold_slack_ns=0.073028
    SIGNOFF PASS hhe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table held the ports, pins, pin order, outline and placement of
release 1.0 with 172 cells added, none removed, resized or moved, and 336
nets rerouted, within the goals of 200 and 400. The four decay runs on the
routed netlist took 1,258 to 1,274 s of their doubled time-out of 2,400 s,
so about 1,100 s are left. The mutants leave the three survivors of
release 1.0 under new numbers (98, 103 and 107), for the reasons in the run
record "Memory pin checks, gate-level starts and the mutant checks".

Our own checks pass on the third layout: eight chains of 1,393 to 1,394
registers flush and capture, the Liberty views match our timing within
8 ps, the clock check gives the insertion and skew of release 1.0
(1.701 and 0.457 ns at the slow corner), and the LEF is the same as
release 1.0's byte for byte.

Not checked: the kit's extra DRC rules (left out as in release 1.0), and
metal density, which the sign-off command does not judge.
