=====================
hhe integration notes
=====================

The chip places twelve copies of the hard macro ``hhe`` in two rows of six.
Each copy is 2,301.6 x 1,534.68 um. It passes the event ring to its east
neighbour by abutment, takes both clocks and both resets near the centre of
its south edge, and has its own AXI4-Lite slave port. The engine is described
in the kaposvar-hhe engine specification and its ports, registers and resets
in the hhe interface. How the outline and pins came about is in the
kaposvar-hhe plan, sections Floorplan and Pins.

Every measured figure below names the run it comes from, by its name in the
table of runs of the repository. Most come from the release run of release
1.2 (``release-1.2``), which rebuilt the release 1.0 layout and the ECO of
release 1.1 from a clean clone, added the fill of release 1.2 and ran the
sign-off and our own checks on the filled engine and our own flat check on
the pair built from its views; the sign-off of the pair and of two rows
back to back did not end in it. The rest come from the
release run of release 1.1 (``release-1.1``). Figures that
rest on the typical corner alone, such as power and IR drop, are marked
(estimate).

Release 1.3
===========

Release 1.3 changes when the engine serves a memory access that the host
makes during a step. It is served in the cycle after the step's last V
write, before the next step's first memory access, also when strobes follow
each other at the least spacing (L-2 cycles, with L the step's length). In
release 1.1 such an access waited through the next step as well, and in a
run of strobes at L-2 or L-1 cycles it was not answered until the run
ended. An access made while the engine is idle completes before a step when
its handshake lies at least two core edges before the strobe's pin edge
(hhe interface, section Memory windows). A host that writes state between
steps of a sustained run can therefore count on the next step using it.

The change is a functional ECO of three gates on release 1.1's routed
layout, with the fill of release 1.2 laid again over it (kaposvar-hhe plan,
section Release 1.3 memory grant). Against release 1.2, ``hhe.v`` and
``hhe_pg.v`` hold the three new gates in place of one, ``hhe.gds`` their
cells and wires, and the Liberty, SPEF and SDC views are new from the
filled layout. ``hhe.lef`` and ``hhe_pins.csv`` are the same byte for
byte. Figures of release 1.3 are from run ``grant-1``.

Read flat, two engines of release 1.3 abutted at the north seam pass every
rule of the kit's main, extra, well and density decks but one (runs
``levels-grant-1`` for the pair and ``levels-grant-2`` for the north
stack): the kit's main deck marks 1,024 pin shapes of the kit's own cell
``RM_IHPSG13_1P_BLDRV`` off its grid inside each single-port SRAM
(``metal1_pin_Offgrid``), 4,096 for each engine. They are the kit's SRAM
layout, which the engine's own run takes as a black box, and a chip-level
flat DRC with the same deck will show them as well.

Release 1.2
===========

Release 1.2 delivers the engine filled. Release 1.1's routed layout gains
metal fill on Metal1 to Metal5 and TopMetal1 and Activ fill, and nothing
else: no cell is added, moved, removed or resized, and no net is routed
again (kaposvar-hhe plan, section Release 1.2 fill). The engine alone now
passes the kit's density rules but one, the global minimum of TopMetal2,
which is the chip's layer and carries nothing of the engine's.

=======================  ======================================================
view                     against release 1.1
=======================  ======================================================
``hhe.lef``              the same, byte for byte (it is release 1.0's)
``hhe_pins.csv``         the same, since it is made from the LEF
``hhe.gds``              fill added: Metal1 to Metal5 and TopMetal1 on the
                         filler datatype, in a cell of its own, and Activ
                         filler in the top cell
``hhe.v``                the same, byte for byte
``hhe_pg.v``             the same cells and connections
``hhe_*.lib``            new, from the filled layout, whose extraction counts
                         the fill
``hhe_*.spef``           new, from the filled layout, with the fill's share of
                         each net's capacitance
``hhe_*.sdc``            new, with the reference registers picked on the
                         filled layout
=======================  ======================================================

**The chip's own fill.** The LEF obstructs every layer from Metal1 to
TopMetal1 over the whole outline, so a fill step that keeps to
obstructions puts nothing inside a copy. At the outline the engine leaves
room as follows, and the chip's fill needs only the kit's own spacing to
what lies beyond:

===============  =====================================  ====================================
layer            nearest engine fill to the outline     the chip's fill may come to
===============  =====================================  ====================================
Metal1-Metal5    1.0 um                                 0.42 um outside the outline, the
                                                        kit's fill-to-metal space, since the
                                                        engine's pins reach the outline
TopMetal1        3.0 um (the grid's stripes end 3.15    the outline: the engine's TopMetal1
                 um or more from it)                    keeps the kit's 3 um itself
TopMetal2        none: the chip's layer                 anywhere, as the chip's grid allows
Activ            inside the core only, 1.2 um from      the outline: the core starts 3.78 um
                 every cell                             (north, south) and 4.8 um (west,
                                                        east) inside it
===============  =====================================  ====================================

Two copies abutted east to west or north to north keep their fill at
least 2.0 um apart on Metal1 to Metal5 and 6.0 um apart on TopMetal1, and
each copy's fill at least 1.0 um from the other's pins.

**Timing with the fill.** The sign-off command's extraction leaves fill
out, so its slack is that of the layout without fill. The views' own
extraction counts it. The table below, from ``make fill-timing``, sets
the two side by side on the engine alone.

=====  ======  =====  ===========  ==========  ========================================
mode   corner  check  before (ns)  after (ns)  worst endpoint after the fill
=====  ======  =====  ===========  ==========  ========================================
func   slow    setup  +0.096       +0.081      ``u_config.step_cycles_max[8]`` D
func   fast    setup  +2.536       +2.512      ``u_axi.rresp[0]`` SCD
func   slow    hold   +0.218       +0.235      ``u_solve_diag.u_macro/B_DIN[17]``
func   fast    hold   +0.089       +0.096      ``u_rate_h.u_macro/A_DIN[5]``
shift  slow    setup  +4.613       +3.740      ``u_gate_m.decay[11]`` SCE
shift  fast    setup  +14.255      +13.936     ``u_axi.req_wdata[6]`` SCE
=====  ======  =====  ===========  ==========  ========================================

All from ``release-1.2``. Release 1.2 is not released: the sign-off of the
pair and of the north stack on the filled engine did not end in its
release run (run record "Release run 1.2"), nor their DRC in a later run
of the levels one at a time (run record "The pair and the north stack on
the filled engine"), so the views above are a candidate, not a hand-off.
A later run ended the DRC of the pair's ``r0`` alone: every rule and the
density rules are clean over both engines but a grid rule inside the
kit's SRAM cell, a listed tool row (run record "The pair r0's DRC on the
filled engine"), and ``mx``'s ended the same way (run record "The pair
mx's DRC on the filled engine"); the north stack's DRC did not run on
this release's engine.

Release 1.1
===========

Release 1.1 adds one register to release 1.0, ``STEP_CYCLES_MAX`` at 0x0018:
the longest step since the core's reset or since the host last cleared it
by a write to that address (hhe interface, section Registers). A fabric
reset alone keeps it, since the engine's steps go on through it. The
address answered DECERR before. The change is a functional ECO on the 1.0
layout, which adds 172 cells and moves none, so the views change as
follows:

=======================  ======================================================
view                     against release 1.0
=======================  ======================================================
``hhe.lef``              the same, byte for byte: outline, pins, obstructions
``hhe_pins.csv``         the same, since it is made from the LEF
``hhe.gds``              172 cells added in the configuration unit, 336 nets
                         rerouted, fill around them placed again
``hhe.v``, ``hhe_pg.v``  the 172 new cells: 17 registers, their gates and buffers
``hhe_*.lib``            new, from the ECO layout, and our Liberty check passes
                         on them; the mean clock arrival at the registers moved
                         by at most 7 ps (``clk_fabric``, slow)
``hhe_*.spef``           new, from the ECO layout
``hhe_*.sdc``            new, with the reference registers picked on the ECO
                         layout
=======================  ======================================================

The chip's floorplan, pins, supply and clock plan need no change. Its
software gains the register, and a monitor that must see every step reads
and clears it as the interface describes.

Placing the copies
==================

The lower row is placed at R0 and the upper row at MX, mirrored about the x
axis. Within a row the copies abut with no gap: the east edge of each copy
lies on the west edge of the next, and every ``ring_out_*`` pin touches the
matching ``ring_in_*`` pin edge to edge. The north edge of the macro has no
pins, so the two rows face each other with their pinless edges and turn their
pin edges outwards.

The two rows may abut at their north edges with no gap. Nothing of the
macro comes closer than 3.15 um to its north edge (TopMetal1 stripe ends),
and the core's top row, its rail, its cells and the SRAMs' edge cells end
3.47 to 4.08 um from it. MX keeps every x, so each shape faces its own
mirror image across the seam, supply against the same supply, and signal
wires of the two rows stay more than 7 um apart. ``hhe_north`` stacks one
copy of each row so. On the release 1.1 engine the sign-off DRC and LVS
passed on it (``north-2``); on the filled engine the kit's main deck run
flat on a band 20 um each side of the seam finds nothing
(``release-1.2``), and the sign-off command's DRC, LVS and density on the
stack did not end in that run.

Ring pins are 1 x 0.2 um on Metal3, 1.68 um apart, from data bit 0 to bit 39,
then valid, then step. Each ``ring_out_*`` pin has exactly the y offset of
its ``ring_in_*`` pin:

==============================================  =====  ======================  =============================
pins                                            edge   offset at R0 (um)       offset at MX (um)
==============================================  =====  ======================  =============================
``ring_in_data[39:0]``, ``_valid``, ``_step``   west   506.94 to 575.82        1,027.74 to 958.86
``ring_out_data[39:0]``, ``_valid``, ``_step``  east   506.94 to 575.82        1,027.74 to 958.86
clocks, resets, AXI4-Lite and scan (136 pins)   south  x = 1,012.8 to 1,272.0  the same x, on the north edge
==============================================  =====  ======================  =============================

Offsets are pin centres above the die's south edge, or east of its west
edge for the south pins. The south pins sit every 1.92 um and alternate
between Metal2 and Metal4. ``clk_core`` is at x = 1,151.04 um (Metal2),
``clk_fabric`` at 1,149.12 um (Metal4), ``rst_fabric_n`` and ``rst_core_n``
beside them at 1,147.20 and 1,152.96 um. The pin order of the hand-off lists
every pin with its edge, offset, layer and direction.

MX changes only y. The south pins move to the north edge at the same x, the
ring order runs from north to south, and the ring still enters on the west
edge and leaves on the east edge. Both copies of a row have the same
orientation, so their ring pins meet one to one in either row. The supply
stripes keep their x. ``hhe_pair`` checks both orientations (variants
``r0`` and ``mx``): all 42 ring pins meet and the layout checks pass
(``release-1.1``).

Abutted pins touch, so the router draws no wire between them and the seam
nets get no parasitics. ``hhe_pair`` adds a Metal3 wire of 1 um across the
seam, inside both pins, and the chip needs the same. The macro's LEF does
not show the gates behind its input pins, so the router's antenna repair
can't see them either. The pair places an antenna diode next to each engine
input whose driver is more than 100 um away, which in ``release-1`` were the
two pins of each input that both engines share (``rst_core_n``,
``rst_fabric_n``, ``scan_en`` and ``scan_mode``), and the chip must do
likewise.

Supply
======

The macro's supply pins are TopMetal1 stripes, 2.2 um wide, running from
y = 3.56 to 1,531.12 um. VSS stripes are centred at x = 18.4 + 75.6k um
(k = 0 to 30) and VDD stripes at x = 56.2 + 75.6k um (k = 0 to 29). Inside
the macro the signals are routed on Metal2 to Metal5 and the grid uses
Metal1, Metal5 and TopMetal1, so the chip can cross the macro only on
TopMetal2. The chip's TopMetal2 runs east to west and must cross and feed
every stripe through TopVia2.

``hhe_pair`` shows such a grid. Its TopMetal2 stripes are 5 um wide, in VSS
and VDD pairs 2 um apart, with VSS centred at y = 3.5 + 18.685k um and VDD
at 10.5 + 18.685k um (k = 0 to 83) in the pair's own coordinates. Every
stripe is fed at both ends, where it leaves the row, at x = 2.5 and
4,632.38 um: 336 feed points.

Static IR drop is limited to 3% per rail from the chip's supply to the cells,
and the limit is shared between the levels:

=============================  =====  ==========================  ===================  ================
level                          share  worst drop                  power                run
=============================  =====  ==========================  ===================  ================
``hhe``, TopMetal1 pins down   2.5%   0.070% VDD, 0.060% VSS      55.2 mW, workload    ``release-1.1``
                                      (estimate)                  at typical
chip TopMetal2, as in the      0.5%   0.159% VDD, 0.146% VSS      55.3 mW per engine   ``release-1.1``
pair                                  (estimate)                  (estimate)
=============================  =====  ==========================  ===================  ================

The pair's drop scales with the engines' power and reaches its 0.5% at about
170 mW per engine (estimate, from the first pair layout at 120 mW per engine). Its stripes span two engines between feeds. A
row of six fed only at its ends spans three times as far, which no run has
checked, so the chip's TopMetal2 needs a feed at least every two copies or a
lower resistance.

Clocks
======

``clk_core`` (7.272 ns) and ``clk_fabric`` (14.544 ns) enter on the south
edge. ``clk_fabric`` must be ``clk_core`` divided by two at the chip's clock
generator, with every rising edge of ``clk_fabric`` on a rising edge of
``clk_core``. The macro times every path between the two clocks as a
single-cycle path, so any other relation between them is not covered by its
timing.

The Liberty views count latency from the macro's clock pins, so each copy's
insertion delay is already part of its arcs, and the chip's tree balances to
the copies' clock pins like any other sink. Inside the macro:

==============  ======  ====================  =================  ==============
clock           corner  mean arrival (ns),    latest arrival     skew (ns),
                        sign-off              (ns), own check    own check
==============  ======  ====================  =================  ==============
``clk_core``    slow    1.677                 1.790              0.453
``clk_core``    typ     1.074                 not measured       not measured
``clk_core``    fast    0.725                 0.697              0.164
``clk_fabric``  slow    0.571                 0.426              0.027
``clk_fabric``  typ     0.358                 not measured       not measured
``clk_fabric``  fast    0.235                 0.179              0.013
==============  ======  ====================  =================  ==============

All figures are from ``release-1.2``. The mean arrival is that of the
registers' clock pins as sign-off measures it, behind the driving cell that
the constraints put on each clock port. Sign-off's extraction leaves the
fill out, so it is release 1.1's. Our own clock check reads the views'
parasitics, which count the fill, drives the pins with an ideal edge and
includes the SRAM clock pins, which are among the earliest sinks, so its
latest arrival can lie below sign-off's mean. With the fill it lies 89 ps
later at the slow corner than in release 1.1 (1.701 ns). In our own
check the registers behind the ring ports lie within 0.094 ns (slow) and
0.047 ns (fast) of the mean arrival of all sinks. Against release 1.0 the ECO of release 1.1 moved the mean
arrival by 1 ps on ``clk_core`` and by up to 7 ps on ``clk_fabric``, whose
tree the router touched where it rerouted neighbours of the new cells.

The ring is the reason for the balance between neighbours. A seam path is
launched by an output register in one copy and captured by an input register
in the next, so no part of either copy's tree is common to both ends. The
Liberty arcs hold each copy's own latency, and the ring port registers sit
near the mean arrival, so two copies clocked at the same instant at their
clock pins see almost the same latency at the seam. Whatever skew the chip's
tree leaves between the two clock pins adds to the seam path in full. The
seam has almost no wire, so hold at the fast corner has the least margin.
Timed flat through both copies' netlists and parasitics, with the clock
uncertainties of the functional mode, the 42 seam paths of ``hhe_pair``
closed with these margins (own flat check):

=======  ==========  ==================  =================  ===============
variant  corner      setup margin (ns)   hold margin (ns)   run
=======  ==========  ==================  =================  ===============
``r0``   slow        +5.053              +0.972             ``release-1.2``
``r0``   fast        +6.253              +0.357             ``release-1.2``
``mx``   slow        +5.044              +0.983             ``release-1.2``
``mx``   fast        +6.244              +0.368             ``release-1.2``
=======  ==========  ==================  =================  ===============

Of two neighbours, the chip's tree must therefore deliver ``clk_core`` to
the east copy no later than the fast corner's hold margin after the west
copy, and no earlier than the slow corner's setup margin before it.
Balanced to a few tens of picoseconds, as in ``hhe_pair``, the ring then
closes without any tuning.

``hhe_pair`` feeds its two copies from one root buffer (``sg13g2_buf_16``)
per clock on the seam, with one leaf buffer (``sg13g2_buf_8``) under each
copy's clock pin and branches of 1,150 um built alike. Before routing it
measured 412.9 to 413.5 ps on ``clk_core`` and 452.3 to 454.0 ps on
``clk_fabric`` at the slow corner, in the first layout of the pair (``pair-1``).

Ring timing
===========

A packet or strobe passes each copy in three core cycles. The macro's own
constraints give the ring ports 2.55 ns of input and output delay, counted
from the mean clock arrival at its registers. The chip sees the arcs of the
Liberty views, which include the clock latency. At the slow corner, with
10 fF on each output and no input slew, the 42 bits span:

=========================================  ==============  ======================  ===============
arc                                        range (ns)      worst port              run
=========================================  ==============  ======================  ===============
``clk_core`` to ``ring_out_*``, latest     2.11 to 2.24    ``ring_out_data[14]``   ``release-1.1``
``clk_core`` to ``ring_out_*``, earliest   2.10 to 2.23    ``ring_out_data[22]``   ``release-1.1``
``ring_in_*`` setup                        -0.67 to -0.33  ``ring_in_data[6]``     ``release-1.1``
``ring_in_*`` hold                         0.66 to 0.97    ``ring_in_data[9]``     ``release-1.1``
=========================================  ==============  ======================  ===============

The arcs are those of release 1.1's views; release 1.2's views were not
measured so, and our Liberty check holds every one of their 388 arcs within
8 ps of its own timing of the filled layout (``release-1.2``). Each ring
port's one cell sits within 26 um of its pin, so a ring input pin presents
at most 7.1 fF in the slow view of release 1.2, 6.7 fF in release 1.1's
with no fill, and the arcs carry no long wire.

The output arcs are timed into 10 fF, so each ``ring_in_*`` pin may present
at most 10 fF to its neighbour. Our Liberty check holds every view to that.

Where the ring leaves the east end of a row, the chip routes it to the next
copy with its own wires and buffers. That path must fit in what the arcs
leave of one core period, about the setup margin of the table in Clocks at
the slow corner, less the skew of the chip's tree
between the two copies. If it does not fit, the chip needs a register stage
of its own there.

The copies are identical, so every copy starts with instance id 0. The host
must write a different id into each copy's INSTANCE register before it sets
run enable (hhe interface, section Registers).

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are synchronous and active low, on
``clk_core`` and ``clk_fabric``, with 3.6 ns of input delay budgeted for the
chip, counted like every port budget from the mean clock arrival at the
macro's registers. Either reset can be asserted alone and for any length,
and a core reset of one core cycle is enough. At power-up the chip should:

1. Start both clocks, with ``scan_en`` and ``scan_mode`` low, since
   ``scan_mode`` holds every internal clear inactive.
2. Assert both resets, in any order.
3. Release ``rst_core_n`` of all twelve copies in the same core cycle, and
   ``rst_fabric_n`` in any cycle. A copy in core reset forwards nothing on
   the ring and drops what arrives, so no strobe may enter the ring until
   every copy has left reset.
4. Wait for the bus ports. Each opens, and takes a waiting request, at the
   latest 8 ``clk_fabric`` cycles after the edge at which its ``rst_core_n``
   is high again (edge r in the engine specification, section Memory pins).
5. Write each copy's instance id, then set run enable.

A core reset closes the bus port first and ends every accepted transaction
with SLVERR. A fabric reset clears only the bus side, and the engine, its
configuration and a running step go on. The memories keep their contents
through every reset. The outcomes are listed in the hhe interface, section
Resets.

Scan
====

Every register is a scan flop, in eight chains. Each chain runs from its
``scan_in`` pin to the ``scan_out`` pin of the same index, stitched in
placement order, and ends on a cleared ``clk_core`` flop near its
``scan_out`` pin. Chains 0 to 3 have their pins at the west end of the south
pin group, with ``scan_mode`` and ``scan_en``, and chains 4 to 7 at the east
end.

=====  ======  =========================  ===============  ===========
chain  flops   ``clk_fabric`` flops,      lockup latches   run
               at the head
=====  ======  =========================  ===============  ===========
0      1,393   0                          0                ``release-1.1``
1      1,393   0                          0                ``release-1.1``
2      1,393   17                         1                ``release-1.1``
3      1,394   61                         1                ``release-1.1``
4      1,394   18                         1                ``release-1.1``
5      1,394   0                          0                ``release-1.1``
6      1,393   0                          0                ``release-1.1``
7      1,394   0                          0                ``release-1.1``
=====  ======  =========================  ===============  ===========

The lengths and lockup latches are from the scan check of ``release-1.1``.
The counts of ``clk_fabric`` flops come from the stitching log of
``route-3``, which stitched the same netlist with the same script. The ECO
of release 1.1 put its 17 ``clk_core`` registers into the chains where they
pass nearest, between two ``clk_core`` flops: one into chain 2, three each
into chains 3 and 4 and two into each of the others, so that the chains end
within one flop of each other.

A chain that holds ``clk_fabric`` flops shifts them first and passes to the
``clk_core`` flops through one lockup latch (``sg13g2_dllrq_1``), open while
``clk_fabric`` is low. The tester can therefore drive both clock pins from
one shift clock, at 40 ns (25 MHz) in the shift mode. The order of the flops
in each chain is that of the netlist, traced from ``scan_in``.

``scan_en`` selects the scan inputs of every flop and is the test enable of
every clock gate. ``scan_mode`` holds every internal clear inactive. It must
be high through shift and capture, and both must be low in functional use.
How the chip joins the chains of its twelve copies is its own choice.

Bus port
========

Each copy has one AXI4-Lite slave on ``clk_fabric``, with a 16-bit byte
address and 32-bit data and no protection inputs, so the chip's ``AWPROT``
and ``ARPROT`` stay unconnected. It takes one transaction at a time. The
chip has 7.3 ns of input and output delay on every ``s_axi_*`` port, counted
from the mean clock arrival at the macro's registers. The register map and
the memory windows are in the hhe interface, sections Registers and Memory
windows, and the outcome of every meeting of requests in its section Where
requests meet. Each copy decodes all 16 address bits, so the chip's
decoder gives each copy a window of 64 KiB.

Hand-off
========

``make handoff`` builds the hand-off folder (``build/handoff``) from the
routed layout, and on a clean checkout runs the layout flow and the timing
views first:

============================  ========================================================================
file                          contents
============================  ========================================================================
``hhe.gds``                   the layout, with the kit's SRAM macros merged
``hhe.lef``                   abstract: outline, pins, and obstructions on every layer up to TopMetal1
``hhe_slow.lib``              port timing with the clock latency at 1.08 V and 125 C
``hhe_typ.lib``               the same at 1.2 V and 25 C
``hhe_fast.lib``              the same at 1.32 V and -40 C
``hhe_slow.spef`` and others  parasitics, one file for each corner
``hhe.v``                     the routed gate netlist, scan included
``hhe_pg.v``                  the same with supply pins and fill cells, for LVS at the chip
``hhe_func.sdc``              constraints of the functional mode
``hhe_shift.sdc``             constraints of scan shift
``hhe_pins.csv``              every pin shape with its edge, offset, layer and direction
``MANIFEST.txt``              each file with its commit, the run that made it and its sha256
============================  ========================================================================

Each corner's Liberty view and SPEF come from a timing session of its own,
so that no view carries data of another corner. The constraints stand
alone. Their port delays count from the clock's
arrival at one named register, the one nearest the mean arrival of the
clock's registers at all three corners, and a comment gives that register
and the mean at each corner. The extraction rules hold one nominal model,
so the slow and fast parasitics are the nominal ones scaled by 1.11 and
0.89. In the pin order, supply stripes have the edge ``area`` and their
offset is their centre east of the west edge.

``make handoff-check`` runs our own checks on the released files:

* the Liberty check, which holds every ring and AXI4-Lite arc of each view
  within 5% or 50 ps, whichever is larger, of the macro's own timing on the
  released netlist and parasitics, and every ``ring_in_*`` pin to 10 fF, at
  all three corners
* the pin check, which finds the ring pins on Metal3 at equal offsets in bit
  order, finds them meeting in both variants of ``hhe_pair``, and holds the
  pin order to the LEF

Open items
==========

===========================  ===================================================  ===============
item                         state                                                run
===========================  ===================================================  ===============
port buffers of the pair     Sign-off asks for a buffer or pad at each switching  ``release-1.1``
                             port of ``hhe_pair``. The pair's ports meet the
                             engines' pins, whose own buffers sit inside the
                             macro within 26 um of each pin, as they will in the
                             chip. This stays open as a fault of the command.
TopMetal2 density of the     The engine alone fails the kit's global minimum of   ``release-1.2``
engine alone                 25% on TopMetal2, which is the chip's layer; the
                             sign-off command judges it on the block all the
                             same. In the pair, where a TopMetal2 grid stands
                             for the chip's, the kit's density deck passes
                             (53.68%, ``fill-1``). The chip's TopMetal2 grid
                             and fill must keep its global share above 25%.
timing with the fill         Sign-off's extraction leaves the fill out, so its    ``release-1.2``
                             slack is that of the layout without fill. The views
                             count the fill, and so does the timing before and
                             after the fill in Release 1.2 above.
row ends                     The ring's path from the east end of one row to
                             the next copy, and a TopMetal2 feed spanning more
                             than two copies, are the chip's and were not run.
===========================  ===================================================  ===============
