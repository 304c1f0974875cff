=====================================================
Fourth routing of hhe, with port cells at their pins
=====================================================

This run rebuilt hhe from synthesis with the flow of commit ``513764b``.
The RTL differs from ``734b1ef`` only in how its simulation checks are
armed, and synthesis gave a netlist equal byte for byte to the one of the
third routing. It ran on 2026-12-21 with 8 threads, and the flow through
the hold ECO, the GDS and the three timing views took 5 minutes. In the
table of runs it is ``route-4``.

Port cells
==========

The pair's first sign-off runs failed on the seam between the two
engines. Its ring nets carried up to 552 fF against the limit of 300 fF, and
the east engine's ring inputs saw 3.4 ns of slew:

.. code-block:: text

    capacitance/func/slow_1p08V_125C 5 pins over; worst u_hhe0/ring_out_data[31] 551.7 fF (at most 300)
    slew/func/slow_1p08V_125C 7 pins over; worst u_hhe1/ring_in_data[31] 3.445 ns (at most 2.055)
    output_setup/func/slow_1p08V_125C -0.85027 ns (at least 0), u_hhe1/ring_out_data[6] to ring_out_data[6]

The flow puts a buffer on every port before global placement, and the
timing-driven placer then pulls each buffer towards its loads. In the
third routing the buffers of the ring, the AXI4-Lite port and the resets
ended up 127 to 1,075 um from their pins. A ring input pin then carried
the engine's own long wire to its buffer, which the neighbour's output
had to drive, and each ring output arc carried a long wire as well.

The flow now moves each signal port's one cell to its pin right after
global placement, and sets that cell and the short net to the pin as
don't-touch, so that repair can't move, resize or rebuffer them. Repair
still buffers the far side of each port buffer. The clocks are left to the
tree builder. The placement check now holds every signal port to exactly
one cell within 50 um of its pin, and failed on the third routing's
placement before the change:

.. code-block:: text

    FAIL  each port's cell within 50 um of its pin, worst 1075 um (194 farther: ['ring_in_data[0] 174 um', ...])

Results
=======

Sign-off figures come from ``signoff run --only slack,electrical,clocks``
on this layout. The pin capacitance is the largest ``ring_in_*`` value in
the slow timing view.

=========================================  ==========  ==========
figure                                     route 3     route 4
=========================================  ==========  ==========
farthest port cell from its pin (um)       1,075       26
largest ``ring_in`` pin capacitance (fF)   not kept    6.7
clock to ``ring_out_data[6]``, slow (ns)   about 3.5   2.11
flow setup WNS after the ECO (ns)          +0.780      +0.689
flow hold WNS after the ECO, fast (ns)     +0.097      +0.098
sign-off setup slack (ns)                  +0.336      +0.324
sign-off hold slack (ns)                   +0.081      +0.073
``clk_core`` mean insertion, slow (ns)     1.835       1.676
``clk_core`` mean insertion, fast (ns)     0.796       0.725
``clk_core`` skew (ns)                     0.325       0.285
=========================================  ==========  ==========

The third routing's timing views were overwritten by this run, so its
ring pin capacitance is not kept. The clock-to-output figure for it is the
pair's arc as read from its first sign-off (about 1.5 ns of wire on top of
the present arc).

The ``clk_fabric`` port drives the first two buffers of its tree, which
the tree builder placed 170 um and 290 um from the pin, so that port still
carries a few hundred micrometres of wire. The rule above leaves the clocks
out for that reason.

Not checked
===========

The whole sign-off, the pair and the project's own checks had not run on
this layout when this record was written; they are in the records of the
runs that follow.
