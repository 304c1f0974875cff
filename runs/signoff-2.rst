==============================
Second whole sign-off of hhe
==============================

This run took the RTL of commit ``734b1ef`` and the layout of "Third routing
of hhe, with new scan chain ends" through the whole sign-off command, with
``--record``, on 2026-12-21. The kit's extra DRC rules were left out, as at a
release. It took 35 minutes. The pair's first runs (``r0`` and ``mx``) ran
beside it, which is why their decks, power and IR found no engine report.

Result
======

.. code-block:: text

    SIGNOFF FAIL hhe (not signed off): 27 passed; failed: record; open: mutants, goals
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  goals        0 of 1 items passed
            fail bench_max_step_cycles: 1205 (at most 1100)
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row hhe:record: remove the row

The record failed only on its own pending row, which this run made stale by
writing ``runs/signoff.csv``; the row was removed.

==========================  ===============  ===============
figure                      first run        this run
==========================  ===============  ===============
setup slack, func, slow     +0.286 ns        +0.336 ns
hold slack, func, fast      +0.082 ns        +0.081 ns
logic cells                 62,762           62,493
utilization                 59.1%            59.4%
power, workload             54.6 mW          55.7 mW
static IR drop              0.065%           0.083%
clock latency, skew         \                1.84 ns, 0.33 ns
router violations           0                0
rtl check                   324 registers    pass
unread inputs               4                listed, pass
DRC                         stopped          pass (main decks)
==========================  ===============  ===============

What changed between the runs: the solver registers that synthesis moves
are listed as retimed, the AXI4-Lite byte offset is listed as unread, the
class coefficient read was bounded, and the scan chains start and end at
their pins.

Open
====

The step goal, which the specification's limit misstates for two gate
pipelines, and the control mutants (13 of 20) stay open. The extra DRC rules
were not run.
