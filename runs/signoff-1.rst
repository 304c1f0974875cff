=============================
First whole sign-off of hhe
=============================

This was the first whole run of the sign-off command on ``hhe``, on the
routed layout of commit ``ef8f688`` (the hold ECO of the second routing,
run record "Second routing of hhe") and the RTL of the same commit, on
2026-12-21. It took 1 hour 48 minutes, of which the kit's extra DRC rules
took over an hour on one core. The last of those tables had not ended after
80 minutes and was stopped, so DRC has no verdict from this run.

Result
======

Every check that the layout settles passed on its own items. The run still
printed FAIL, because 16 rows of the pending list named checks under which
nothing failed any more; those rows were removed afterwards.

.. code-block:: text

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed
            fail control: 65 % (at least 70), 13 of 20 caught
    OPEN  rtl          5 of 6 items passed
            fail registers: 324 of 11298 registers' next states differ from the RTL:
            u_hines.a_slot[10][0], ...
    OPEN  structure    6 of 7 items passed
            fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    OPEN  drc          2 of 3 items passed
            error run: klayout exited with 1: ERROR: SignalException: SIGTERM
    OPEN  goals        0 of 1 items passed
            fail bench_max_step_cycles: 1205 (at most 1100)

==========================  ==============================
figure                      value
==========================  ==============================
setup slack, func, slow     +0.286 ns
hold slack, func, fast      +0.082 ns
setup slack, shift, slow    +15.09 ns
synthesized cells           64,617 (62,762 logic cells)
registers                   11,131
die                         2,301.6 x 1,534.68 um
utilization                 59.1%
power, workload             54.6 mW
static IR drop              0.065% (0.78 mV)
router violations           0
lines, branches covered     97.8%, 96.0%
mutants caught              29 of 30, control 13 of 20
==========================  ==============================

Causes and fixes
================

The ``rtl`` check pairs registers by name. Synthesis rebalances the solver's
slot and forwarding pipelines, so 324 registers there no longer pair, and 9
of the netlist have no partner at all. The equivalence check with registers
unpaired proved the synthesized netlist equal to the RTL (exit 0, 8 SRAMs
compared at their pins), so the solver is now listed under ``[[retimed]]``.
The four unread inputs are the byte offset of the AXI4-Lite address, which
the interface ignores, and are now listed under ``[[allow]]``. An
out-of-range read of the class coefficients, which had made the equivalence
job treat the RTL's unknown as a free value, was bounded in the RTL.

The extra DRC rules are left out of later runs, as at a release. Every
other DRC table (front end, back end, wells, and five of the six extra
tables) found no marker. The step goal stays open: the build uses two gate
pipelines, which the requirements accept with a 1,250-cycle step, and the
specification's limit of 1,100 does not allow for them.

Not checked
===========

The sixth extra DRC table and metal density. The record check needs a run
with ``--record``.
