=====================
hhe integration notes
=====================

The chip uses twelve identical copies of the hard macro ``hhe`` in two rows
of six. Each copy is 2,301.6 x 1,534.68 um. Every copy connects to its ring
neighbours by abutment, takes both clocks and both resets at the centre of
its south edge, and has its own AXI4-Lite slave port. The engine and the
ports are described in the engine specification and in the hhe interface.
The outline and the reasons behind it are in the kaposvar-hhe plan, sections
Floorplan and What the first synthesis changed.

Placing the copies
==================

The lower row is placed at R0 and the upper row at MX, mirrored about the x
axis. The north edge of the macro has no pins, so the two rows sit with their
north edges facing each other and their pin edges facing outwards. Within a
row the copies abut east to west with no gap, so each copy's east edge lies on
the next copy's west edge.

The ring is the only connection across the seam. Its pins are on Metal3 near
the mid-height of band B, and each ``ring_out_*`` pin on the east edge has the
same y offset as the matching ``ring_in_*`` pin on the west edge:

==============================================================  ====  =================================
pins                                                            edge  order at R0, from south to north
==============================================================  ====  =================================
``ring_in_data[39:0]``, ``ring_in_valid``, ``ring_in_step``     west  data bit 0 to bit 39, valid, step
``ring_out_data[39:0]``, ``ring_out_valid``, ``ring_out_step``  east  the same offsets and order
==============================================================  ====  =================================

At R0 the pins run every 1.68 um from 506.94 um (``ring_*_data[0]``) to
575.82 um (``ring_*_step``) above the die's south edge. At MX the order runs
from north to south, and since both copies of a row have the same
orientation their pins still meet one to one. The exact offsets are in
``ring_pins.txt`` of the hand-off.

Abutted pins touch, so the router draws no wire between them and the seam
nets get no parasitics. ``hhe_pair`` adds a Metal3 wire of 1 um across the
seam, inside both pins, and the chip needs the same. The engine's LEF does
not show the gates behind its input pins, so the router's antenna repair
can't see them either. The pair puts an antenna diode next to every engine
input whose driver is more than 100 um away (run record "First layout of
hhe_pair"), and the chip must do likewise.

No tuning of the clock at the top level is needed for the abutted ring.
Inside every copy the clock tree is held to at most 2.7 ns of insertion delay
and 0.6 ns of skew, and the ring's port registers sit near the mean arrival.
A path from one copy's output register to the next copy's input register
therefore closes in one core cycle as long as the chip's tree delivers
``clk_core`` to the copies' clock pins balanced. Across the seam of the pair
this path had +0.40 ns of setup slack at the slow corner and +0.66 ns of
hold slack at the fast corner, timed through the Liberty views (run record
"First layout of hhe_pair"). Where the ring leaves the end of a row, the chip
routes it with its own wires, and that wire must fit in what the Liberty
arcs of the two ports leave of one core period. Note that those arcs hold
the engine's clock latency (see Clocks), and that the ring outputs are still
slow (see Open items).

A packet or strobe passes each copy in three core cycles. The twelve copies
are identical, so every copy starts with instance id 0. The host must write a
different id into each copy's INSTANCE register before it sets run enable,
and the id takes effect at the first accepted strobe.

The engine is built with two gate pipelines, so a step may take up to 1,250
core cycles (9.09 us). The longest measured step is 1,205 cycles (run
record "First whole sign-off of hhe"). A strobe that arrives during a step
is passed on but ignored and sets the overrun bit, so strobes must come at
least a step apart.

Clocks
======

``clk_core`` (137.5 MHz) and ``clk_fabric`` (68.75 MHz) both enter at the
centre of the south edge. ``clk_fabric`` must be ``clk_core`` divided by two
at the chip's clock generator, with every rising edge of ``clk_fabric`` on a
rising edge of ``clk_core``. The macro times every path between the two
clocks as an ordinary single-cycle path, so any other relation, or a phase
offset between them, is not covered by its timing. Which core edges carry a
fabric edge does not matter to the macro.

The insertion delay of both trees is part of the Liberty views, which count
latency from the macro's clock pins, so the chip's clock tree balances to
the macros' clock pins like any other sink. The measured latencies at the
slow corner are:

==============  ================  =====  ==========================================
clock           latency (ns)      skew   run record
==============  ================  =====  ==========================================
``clk_core``    about 1.83        0.26   Second routing of hhe, with the hold ECO
``clk_fabric``  0.64 to 0.67      0.03   First routing of hhe
==============  ================  =====  ==========================================

In scan shift both clocks run at 40 ns (25 MHz).

``hhe_pair`` shows one way to feed two copies. Each clock port drives a root
buffer (``sg13g2_buf_16``) on the seam, which drives one leaf buffer
(``sg13g2_buf_8``) right under each engine's clock pin. The two branches are
about 1,150 um long and built alike. The split is placed before global
placement and kept from the tree builder and the repairs, so that neither
trades skew between the engines for timing. Before routing it measured
412.9 to 413.5 ps on ``clk_core`` and 452.3 to 454.0 ps on ``clk_fabric``
at the slow corner (run record "First layout of hhe_pair").

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are synchronous and active low, on
``clk_core`` and ``clk_fabric`` respectively, with 3.6 ns of input delay
budgeted for the chip. Either can be asserted alone and for any length. A
core reset of a single core cycle is enough and is never lost.

A core reset closes the bus port before it reaches the core. Transactions that
were already accepted end with SLVERR, and reads return zero. The port opens
again only once the core has left reset and has confirmed that no old request
is pending. A fabric reset clears only the bus side, drops its transaction and
reopens the port after the same confirmation, and the engine, its
configuration and a running step go on untouched. The memories keep their
contents through every reset. The outcomes and their timing are listed in the
hhe interface, section Resets.

Power
=====

The macro's supply pins are its TopMetal1 stripes (VDD and VSS), 2.2 um
wide at a pitch of 75.6 um, which run north to south over the whole macro.
The chip's TopMetal2, running east to west, must cross and feed every one of
them. Inside the macro the signals use Metal1 to Metal5 and the grid uses
Metal5 and TopMetal1, so the chip can only route over the macro on
TopMetal2.

Static IR drop is limited to 3% per rail in total. The macro uses 2.5% of it
below its TopMetal1 pins and measured 0.065% at a workload power of 54.6 mW
(run record "First whole sign-off of hhe"). The other 0.5% is left for the
chip's TopMetal2.

``hhe_pair`` carries its own TopMetal2 stripes in its place: 5 um wide, in
VSS and VDD pairs 2 um apart, at a pitch of 18.685 um over the whole height.
The pair assumes that the chip feeds every stripe at both ends, where it
leaves a row of engines, and it is fed at 336 such points, 2.5 um in from
its west and east die edges. With each engine at an estimated 120 mW, its
worst drop is 0.35% on VDD and 0.32% on VSS, and it would reach the 0.5%
share at about 170 mW per engine (run record "First layout of hhe_pair").
Note that the pair spans two engines between its feeds. A chip that feeds a
row of six only at its ends has three times that span, which the pair's
check does not cover, so its stripes need feeds at least every two copies
or a lower resistance.

Scan
====

Every register of the macro is a scan flop, in eight chains:

==============  ===  ===================================================
port            dir  use
==============  ===  ===================================================
``scan_in``     in   eight chain inputs, one per chain
``scan_out``    out  eight chain outputs
``scan_en``     in   shift enable, and test enable of every clock gate
``scan_mode``   in   holds every internal clear inactive
==============  ===  ===================================================

``scan_mode`` must be high through shift and capture alike, and both
``scan_en`` and ``scan_mode`` must be low in functional use. A chain that
passes from ``clk_fabric`` registers to ``clk_core`` registers has a lockup
latch there, so the tester can drive both clock pins from one shift clock.
The 11,131 registers form eight chains of about 1,391 flops. Chains 2, 3
and 4 begin with the 96 ``clk_fabric`` flops and hold the lockup latches.
The exact lengths stand in the report of the scan insertion step. How the
chip joins the chains of twelve copies is its own choice.

Bus port
========

Each copy has one AXI4-Lite slave on ``clk_fabric`` with a 16-bit byte
address and 32-bit data. It has no protection inputs, so the chip's
``AWPROT`` and ``ARPROT`` are left unconnected. Every ``s_axi_*`` output is
driven by a ``clk_fabric`` register. The chip has 7.3 ns of input and output
delay against ``clk_fabric``, half its period, for its interconnect. The slave
takes one transaction at a time, and the register map, the memory windows and
the outcome of every meeting of requests are in the hhe interface.

Hand-off
========

``make views`` writes the hand-off into ``build/hhe/views/`` from the routed
layout:

==============================  ============================================================================
file                            contents
==============================  ============================================================================
``6_final.gds``                 the complete layout, SRAM macros merged in
``6_final.def``                 the routed layout
``hhe.lef``                     abstract LEF, outline, pins, and obstructions on every layer up to TopMetal1
``hhe_slow.lib``                port timing with the clock latency at slow (1.08 V, 125 C)
``hhe_typ.lib``                 the same at typical (1.2 V, 25 C)
``hhe_fast.lib``                the same at fast (1.32 V)
``hhe_slow.spef`` and others    the macro's parasitics, one file per corner
``hhe.v``                       the routed gate-level netlist with scan
``hhe.sdc``                     the macro's functional constraints
``ring_pins.txt``               every ring pin with its edge, offset above the south edge and layer
==============================  ============================================================================

Each corner's Liberty view is written by a timing session of its own that
loads only that corner's libraries and parasitics, so no view can carry data
of another corner. The views' constraints leave out the port driving cell,
whose slow buffer would otherwise go into every arc. The extraction has one
model, the nominal one, so the slow and fast SPEF are the nominal
parasitics scaled by 1.11 and 0.89. The shift constraints stay in the
repository (``constraints/hhe_shift.sdc``).

Checks at chip level
====================

These are checked before the macro is taken into the chip, by sign-off and
by our own checks (``make own-checks``). Figures that decide something are
kept in the run records of the repository.

* The ring and AXI4-Lite arcs of each Liberty view lie within 5% or 50 ps,
  whichever is larger, of the macro's own timing, at slow, typical and fast.
* ``hhe_pair`` timed flat closes the ring across the seam with positive slack
  at slow and fast, in both variants (``r0`` and ``mx``).
* ``hhe_pair`` passes DRC and LVS across the seam in both variants.
* The chip's clock generator produces ``clk_fabric`` from ``clk_core`` as
  described above.
* The chip's TopMetal2 grid stays within its 0.5% share of the IR drop.

Open items
==========

``hhe`` has no passing whole sign-off yet. These items are open and matter
to the chip:

==========================  ====================================================  ===========================
item                        state                                                 run record
==========================  ====================================================  ===========================
ring pins and ring outputs  ``ring_in_*`` pins carry up to 365 fF and             First layout of hhe_pair
                            ``ring_out_*`` arcs take up to 4.81 ns, so 29 of 42
                            seam nets are over their capacitance limit (31 with
                            the views of the second routing). Strips that hold
                            the ring stage registers at the pins are in the flow
                            but not yet measured.
pair ring port budgets      The pair's ring outputs miss by up to 1.15 ns (0.76   First layout of hhe_pair
                            ns with the views of the second routing), because
                            its 2.55 ns budgets count from its own clock port
                            and take in the engines' latency.
Metal1 pins off grid        4,096 (the report's limit) ``metal1_pin_Offgrid``     First layout of hhe_pair
                            markers inside the engine's GDS, to be fixed in the
                            engine.
DRC of ``hhe``              The sixth table of the kit's extra rules did not      First whole sign-off of hhe
                            finish, and metal density was not checked.
LVS of ``hhe_pair``         Not run, since the pair's sign-off waits for a        First layout of hhe_pair
                            passing sign-off of ``hhe``.
step goal                   1,205 cycles against the goal of 1,100, inside the    First whole sign-off of hhe
                            1,250 accepted for two gate pipelines.
control mutants             13 of 20 caught, where the bar is 14.                 First whole sign-off of hhe
==========================  ====================================================  ===========================

Until the design is signed off, every target not yet met is listed with its
best figure in the sign-off configuration, and the repository's README says
so.
