=====================
hhe integration notes
=====================

The chip uses twelve identical copies of the hard macro ``hhe`` in two rows
of six. Every copy connects to its ring neighbours by abutment, takes both
clocks and both resets at the centre of its south edge, and has its own
AXI4-Lite slave port. The engine and the ports are described in the engine
specification and in the hhe interface. The outline and the reasons behind
it are in the kaposvar-hhe plan, section Floorplan.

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

At MX the order runs from north to south, and since both copies of a row have
the same orientation their pins still meet one to one. The exact offsets are
in the pin order file of the hand-off.

No tuning of the clock at the top level is needed for the abutted ring.
Inside every copy the clock tree is held to at most 2.7 ns of insertion delay
and 0.6 ns of skew, the ring's port registers sit near the mean arrival, and
the paths from the ring pins to those registers are short. A path from one
copy's output register to the next copy's input register therefore closes
in one core cycle as long as the chip's tree delivers ``clk_core`` to the
copies' clock pins balanced, with the latency given in the Liberty views.
Where the ring leaves the end of a row, the chip routes it with its own
wires, and that wire must fit in what the Liberty arcs of the two ports leave
of one core period.

A packet or strobe passes each copy in three core cycles. The twelve copies
are identical, so every copy starts with instance id 0. The host must write a
different id into each copy's INSTANCE register before it sets run enable,
and the id takes effect at the first accepted strobe.

Clocks
======

``clk_core`` (137.5 MHz) and ``clk_fabric`` (68.75 MHz) both enter at the
centre of the south edge. ``clk_fabric`` must be ``clk_core`` divided by two
at the chip's clock generator, with every rising edge of ``clk_fabric`` on a
rising edge of ``clk_core``. The macro times every path between the two
clocks as an ordinary single-cycle path, so any other relation, or a phase
offset between them, is not covered by its timing. Which core edges carry a
fabric edge does not matter to the macro.

The insertion delay of both trees is part of the Liberty views, so the chip's
clock tree balances to the macros' clock pins like any other sink. In scan
shift both clocks run at 40 ns (25 MHz).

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

The macro's supply pins are its TopMetal1 stripes (VDD and VSS), which run
north to south over the whole macro. The chip's TopMetal2, running east to
west, must cross and feed every one of them. Inside the macro the signals use
Metal1 to Metal5 and the grid uses Metal5 and TopMetal1, so the chip can only
route over the macro on TopMetal2.

Static IR drop is limited to 3% per rail in total. The macro uses 2.5% of it
below its TopMetal1 pins, and 0.5% is left for the chip's TopMetal2. The
``hhe_pair`` level carries its own TopMetal2 stripes, fed at the points where
the chip would feed them, and is checked against that 0.5%. A chip grid at
least as dense as the pair's, fed the same way, should stay within the share.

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
The chain lengths are written by the scan insertion step and stand in its
report. How the chip joins the chains of twelve copies is its own choice.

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

==================  =============================================================
view                contents
==================  =============================================================
GDS                 the complete layout, SRAM macros merged in
abstract LEF        outline, pins, and obstructions on every layer up to TopMetal1
Liberty             port timing with the clock latency, at slow (1.08 V, 125 C),
                    typical and fast
netlist             the routed gate-level netlist with scan
SPEF                the macro's extracted parasitics
SDC                 the macro's constraints for ``func`` and ``shift``
pin order           every pin with its edge, layer and offset
==================  =============================================================

Each corner's Liberty view is written by a separate timing run that loads
only that corner's libraries and parasitics, so no view can carry data
of another corner. The build of the repository produces all of these views.

Checks at chip level
====================

These are checked before the macro is taken into the chip. Their figures come
from the sign-off runs and are kept in the run records of the repository.

* The ring and AXI4-Lite arcs of each Liberty view lie within 5% or 50 ps,
  whichever is larger, of the macro's own timing, at slow, typical and fast.
* ``hhe_pair`` timed flat closes the ring across the seam with positive slack
  at slow and fast, in both variants (``r0`` and ``mx``).
* ``hhe_pair`` passes DRC and LVS across the seam in both variants.
* The chip's clock generator produces ``clk_fabric`` from ``clk_core`` as
  described above.
* The chip's TopMetal2 grid stays within its 0.5% share of the IR drop.

Until the design is signed off, every target not yet met is listed with its
best figure in the sign-off configuration, and the repository's README says
so.
