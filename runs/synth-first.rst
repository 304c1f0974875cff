=========================
First synthesis of hhe
=========================

This was the first synthesis of the full engine, run on the RTL in the
working tree on 2026-12-21 on top of commit ``be98b2c`` (``hhe_hines`` and
``hhe_recip`` were not committed yet). It used ``make synth`` at the slow
corner with the functional constraints, flat, with registers kept by name.
It was repeated with two gate pipelines (``make synth-pipes2``) and once more
with the units' borders kept so that cells could be counted by unit
(``make synth-units``).

Result
======

The netlist is about twice the planned size. The clock is met by the
synthesis estimate of the layout, with little to spare.

==========================  ==========  ===============  ===============
figure                      plan        3 pipelines      2 pipelines
==========================  ==========  ===============  ===============
standard cells              33,000      68,007           64,955
flip-flops                  4,700       10,910           10,486
cell area (um2)             590,000     1,071,500        1,025,000
SRAM macro area (um2)       757,800     757,800          757,800
setup slack, estimate (ns)  \           +0.07            +0.19
==========================  ==========  ===============  ===============

The cell area leaves out the eight macros. At the planned 56% utilization it
needs a core of about 3.27 mm2 instead of 2.41 mm2. The count with two gate
pipelines is nearer 33,000, but it saves only 3,000 cells (4.5%) and does not
bring the design near the plan. It also gives a star step of about 1,190
cycles, over the specification's limit of 1,100. Three pipelines stay the
default until that is decided.

Cells by unit
=============

These come from the build with the units' borders kept (68,222 cells). Logic
is still optimised across the borders and then grouped back, so the split is
close to the flat netlist but not exact. The wrappers are the eight memory
wrappers together, and the top level counts ``u_reset`` and the six unit
clock gates with the top's own cells.

==============  ===========  ===========  ==========  ============
unit            estimate     cells        flops       area (um2)
==============  ===========  ===========  ==========  ============
``u_hines``     9,000        23,546       2,958       340,246
``u_cond``      7,500        12,794       1,136       167,793
``u_sites``     3,000        7,304        1,157       113,398
``u_config``    1,800        6,355        1,393       111,645
``u_gate_m``    2,800        3,842        540         58,545
``u_gate_h``    2,800        3,838        540         58,456
``u_gate_n``    2,800        3,844        540         58,471
``u_ring``      1,200        1,910        508         37,140
``u_seq``       900          1,144        499         30,278
``u_axi``       700          343          94          6,774
wrappers        600          2,818        1,540       86,401
top level       \            476          5           3,912
==============  ===========  ===========  ==========  ============

The Hines solver alone is 2.6 times its estimate and holds a third of the
cells. The configuration is 3.5 times its estimate, mostly flip-flops for the
written and working copies of the class coefficients and site map. At
about 49 um2 each, the flip-flops make up half of the cell area, so the
register count drives the area as much as the multipliers do.

Worst paths
===========

The synthesis estimate (wires, clock tree and port buffers counted) puts the
worst path inside the conductance unit::

    u_cond.class_pipe[7][1]$_DFF_P_/Q -> u_cond.u_capacitive_mul.g_whole.product_q[26]$_DFF_P_/D
    arrives at 6.836, is needed at 6.906, slack 0.069

Its own timing report, with ideal clocks and no buffers on the eight nets of
high fan-out that it leaves to layout, shows the solver's multiplier behind
the diagonal memory's read register instead::

    Endpoint u_hines.u_mul_voltage.g_split.low_q[35]$_DFF_P_/D, slack -1.4506
    Startpoint u_solve_diag.a_rdata[3]$_DFF_P_/CLK, rising edge of clk_core

OpenSTA on the same netlist, with ideal clocks and no wires, finds the SRAM
read as the worst register path of ``clk_core``. The macro's clock to output
is 5.515 ns at the slow corner, and the capture register beside the pins
leaves 1.33 ns. The worst ``clk_fabric`` path ends at ``u_axi.rdata[14]``
with 4.52 ns to spare.

Checks on this netlist
======================

The netlist was proved equal to the RTL (``make equiv-synth``, equivalence exit
0, 42 s, eight SRAM boxes compared at their pins). The reference holds an x
from a read past the end of ``class_written`` in ``hhe_config``, so the job
ran with ``golden_x: dont_care``. The early sign-off run on this netlist
passed its lock, sdc, constrained and exceptions checks in both modes. The
size check passed, but only because the specification's ``cells`` is set to
66,000 (see the note below).

Not checked here: hold (synthesis does not time it), wires and the clock
tree.

The solver was reworked right after this run (commit ``4615c19``, which
shares one multiplier between two products with ``hhe_mul_shift``). The next
flat build, on that RTL with three pipelines, gave 61,471 cells, 10,299
flip-flops, 985,000 um2 of cells and +0.17 ns by the estimate, so the design
is still 1.9 times the plan. The RTL was still changing while these runs
were made.

Note on the size limit
======================

The specification's limits give ``cells = 66000`` with the comment that it is
a ceiling of twice the planned 33,000. The sign-off command reads ``cells``
as the planned size and allows 1.5 times it, so the effective ceiling is
99,000 cells, three times the plan. Against the planned 33,000 the ceiling
would be 49,500, and this netlist would fail the size check.
