===============================
First sign-off runs of hhe_pair
===============================

Both variants of the pair (run record "First layout of hhe_pair", rebuilt
from the views of "Third routing of hhe, with new scan chain ends") went
through the whole sign-off command on 2026-12-21, beside the engine's second
whole run. Placement, grid, routing, antennas, macros, parasitics, corners,
clocks, the SDC checks, equivalence and crossings passed on their own items
in both variants.

.. code-block:: text

    OPEN  slack        35 of 36 items passed
            fail output_setup/func/slow_1p08V_125C: -0.85027 ns (at least 0),
            u_hhe1/ring_out_data[6] to ring_out_data[6]; 16 of 132 endpoints miss
    OPEN  electrical   11 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
            u_hhe0/ring_out_data[31] 551.7 fF (at most 300)
    OPEN  gatesim      0 of 4 items passed
            fail synth/test=pair_steps: ... Assertion failed in
            hhe_pair_tb.dut.u_u_hhe0.u_state_vm: more than one source requests port B

===================  ============  ============
figure               r0            mx
===================  ============  ============
setup slack, slow    -0.850 ns     -0.910 ns
hold slack, fast     +0.116 ns     +0.045 ns
===================  ============  ============

Both dies are 4,634.88 x 1,564.92 um.

The port misses and the seam loads have one cause in the engine: its ring
port buffers were placed far from their pins (the buffer of
``ring_out_data[6]`` 870 um away, at y = 1,387 um for a pin at 517 um), so
each ring arc carries about 1.5 ns and each seam pin the engine's own long
wire. The pair's budgets also count from the bare clock edge, since the pair
has no registers. The fix is to move each port buffer to its pin after
global placement. The gate-level runs fail because the engine runs as RTL
inside the pair, and its wrapper assertions fire on the first clock edge
from a random start, before the reset sequencing has acted.

Not judged: the decks, power and IR found no engine report, which the
engine's second run was rewriting at the time, and the levels check needs a
passing engine run.
