===========================================================
Memory pin checks, gate-level starts and the mutant checks
===========================================================

These runs of the sign-off's function checks decided how the testbenches
judge the memory macros and how the simulation checks are armed. They ran
on 2026-12-21 between commits ``ae39c4f`` and ``dd4c02b``, with the RTL's
logic unchanged throughout.

Gate-level starts
=================

The pair's gate-level runs failed from every random start:

.. code-block:: text

    fails from seed1, seed2, seed3: %Error: hhe_sram_2p.sv:161: Assertion failed in
    hhe_pair_tb.dut.u_u_hhe0.u_state_vm: more than one source requests port B (en 011)

The wrappers' assertions were armed by a register that a random start could
set, and the solver's by two such registers. A first fix armed the
wrappers on any cycle with the macro clocks held, and 42 of 42 random-start
runs still failed, because a random start can hold the clocks for one edge
without a clear. The checks now start disarmed from an initial value, and a
wrapper arms only once the clocks have been held at two edges in a row,
which needs a core clear. Every pair run then passed from three random
starts and from all ones, on both netlists.

Memory pins
===========

The engine's control mutants stood at 13 of 20 against a bar of 14. Five of
the seven survivors changed only what a memory macro sees (a clock edge with
no request or during the hold of a core reset, REN together with WEN), and
no port of the engine shows that. The specification now states when each
macro port may be clocked, enabled and read, and the testbench checks every
port of the eight macros in every cycle.

The first version bound a checker to the kit's macro modules from the
testbench, and sign-off's design check refused it:

.. code-block:: text

    fail bench/inside: 2 places where the bench reaches inside the design:
    tb/hhe_mem_check.sv:311 bind RM_IHPSG13_1P_256x64_c2_bm_bist, ...

The checks now sit in the project's simulation models of the two kit
macros, which wrap the kit's behavioural cores and which the sign-off
configuration names for every simulation. They take the hold window and the
arming from a model of the reset sequence in the testbench, through a
package. That channel first failed the resets run with a missing clock rise,
because the simulator did not pass a continuous assignment into a package
variable on to the models. The testbench's model now writes the package at
every falling core clock edge, and the models run their per-cycle checks on
an event from there. Each check was seen to fire on a broken input (a clock
gate held open, REN raised on a write, a hold one cycle late, a non-zero
byte mask while idle).

Results
=======

==========================  ==============  ==============
mutants                     before          after
==========================  ==============  ==============
hhe, all modules            29 of 30        30 of 30
hhe, control logic          13 of 20        17 of 20
hhe_pair, all modules       20 of 30        28 of 30
hhe_pair, control logic     13 of 20        18 of 20
==========================  ==============  ==============

The pair bench now runs seven cases made by the reference model, on both
engines through their own bus ports, with spikes crossing the seam, resets
of each domain in mid-traffic and a bus access in the first cycle after
each reset. Its runs take about 16 s together, and the engine's eleven
about 30 s on a loaded machine.

Survivors and reasons:

===========  ====================================================================
mutant       why no port or macro pin shows it
===========  ====================================================================
hhe 98       bit 7 of ``back_count`` is 0 whenever the solver is not in
             back-substitution, so holding it at 0 there changes nothing
hhe 102      ``bus_tag`` is read only through ``bus_open``, which is cleared, and
             it samples in the same cycle as ``bus_tag`` after release
hhe 105      the extra edges of the sites clock only move registers whose
             stale contents are never read, so they cost power alone
pair 18      ``elim_local`` is read only with ``elim_work``, which the clear
             empties, and the prefetch round refills every stage first
pair 30      the upper clamp of ``d_long`` can't act, because the reciprocal
             and so the subtracted product are never negative
pair 91      the bus port takes one transaction at a time, so grants are at
             least 12 core cycles apart and the gap counter never holds one
pair 105     ``hines_drain`` only keeps the solver clock running a few idle
             cycles after a reset, and every solver output stays cleared
===========  ====================================================================

Not checked
===========

The engine's gate-level runs with the new SRAM models ran only in the
release run. The timing of the hold window that the testbench's model
gives is as the specification states it, and the design was not probed for
other cases than the ones the resets run makes.
