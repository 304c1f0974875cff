==================================================================
Second layout of the pair, with budgets from the engines' registers
==================================================================

This run laid out ``hhe_pair`` again (``r0`` and ``mx``) from the views of
the fourth routing of ``hhe``, with the pair constraints and flow of commit
``7f52353``. Both variants took 2.5 minutes with 4 threads. In the table of
runs it is ``pair-2``. Sign-off ran in parts on ``r0`` (slack, electrical,
sdc, constrained and clocks, then the layout checks), and the flat check on
both variants.

Cause
=====

The first sign-off runs of the pair failed on the seam and on the pair's
ports. The seam came from the engine's port buffers, which the fourth
routing put at their pins. The ports came from the pair's own constraints.
The pair has no registers, so its port budgets counted from the bare clock
edge, about 1.8 ns before the engines' registers see it at the slow corner.
The pair's hold repair then put about 2.6 ns of delay cells in front of
each engine scan chain, and the flat check missed setup there:

.. code-block:: text

    output_setup/func/slow_1p08V_125C -0.85027 ns (at least 0), u_hhe1/ring_out_data[6] to ring_out_data[6]
    capacitance/func/slow_1p08V_125C 5 pins over; worst u_hhe0/ring_out_data[31] 551.7 fF (at most 300)
    check-flat r0: slow setup -0.324 ns on scan_in[4] and scan_in[5]

Fix
===

Every pair port keeps its engine's budget, counted from the engines'
register clock arrival. That arrival is the pair's clock split leaf plus
the engine's mean insertion delay at the corner being timed, which a script
takes from the engine's sign-off report into a Tcl file that both pair SDCs
and the flat check read. The same script writes the pair's port entries for
sign-off, as windows that hold at every corner. The pair's ports get no
buffer or delay cell, and their nets are kept from repair, since in the
array the engines abut pin to pin.

The first try of the port entries took the arrival of one corner, and the
sdc check failed at the others (``min at most 1.676, max at least 4.226``
at the typical corner). An input's window now runs from the slow arrival
to the fast arrival plus the budget, and an output's from minus the fast
arrival to the budget less the slow arrival.

Results
=======

======================================  ====================  ====================
figure                                  first pair sign-off   this layout
======================================  ====================  ====================
pair setup slack, slow (ns)             -0.850 (r0)           +1.240 (r0)
pair hold slack, fast (ns)              +0.116 (r0)           +0.023 (r0)
largest seam pin load (fF)              551.7                 26.6
cells on the pair's port nets           about 500             0
check-flat r0, worst setup / hold (ns)  -0.324 / +0.32        +0.366 / +0.018
check-flat mx, worst setup / hold (ns)  -0.312 / n/a          +0.366 / +0.018
seam paths, worst setup / hold (ns)     +3.30 / +0.34         +5.10 / +0.34
pair DRC, LVS (r0)                      not judged            clean, clean
pair IR drop (r0)                       not judged            0.159% VDD, 0.146% VSS
======================================  ====================  ====================

The flat figures are the worst over the slow and fast corners. The 42 seam
paths are found in each variant and corner. The pair's tightest path is
hold at the fast corner on ``ring_out_*`` and ``scan_out``, at +0.018 ns in
the flat check and +0.023 ns at sign-off.

Open
====

Sign-off's electrical check asks for a buffer or pad at each switching
port, and the pair's ports meet the engines' pins directly. Each engine pin
has its own buffer within 26 um inside the macro, which the check does not
look into. This stands in the pending list as a fault of the command. The
flat check shows the arrival it assumes 0.06 to 0.15 ns later than the
registers' own mean, because the engine's figure includes the delay of its
clock port driver and sign-off's extraction gives a slightly slower tree
than the views' parasitics.
