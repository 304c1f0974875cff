=================
kaposvar-hhe plan
=================

``hhe`` is hardened as one IHP SG13G2 macro of about 1,900 x 1,268 um. It
holds about 33,000 standard cells and eight SRAM macros, and it closes
137.5 MHz at the slow corner (1.08 V, 125 C). The chip places twelve copies in
two rows of six. Copies in a row abut east to west, so the ring leaves one
copy on its east edge and enters the next on its west edge without any wire
of the chip's own, and the upper row is mirrored about the x axis. The engine
itself (arithmetic, memory contents, schedule, resets) is fixed in the engine
specification. This plan fixes how it is built and clocked.

Figures marked (estimate) rest on the cell estimate, on stage counts or on
targets. Measured figures replace them as the runs come in.

Levels
======

==============  =========================================================================
level           contents
==============  =========================================================================
``hhe``         the macro, the main partition and what the chip receives
``hhe_pair``    two ``hhe`` abutted east to west, ``u_hhe0`` west and ``u_hhe1`` east
==============  =========================================================================

The pair checks what one macro can't: the ring's timing across the seam, timed
flat, and DRC and LVS of two abutted copies. It is built in two variants,
``r0`` with both copies at R0 as in the lower row, and ``mx`` with both at MX
as in the upper row. Clocks and resets are shared, and each copy keeps its own
bus port (``s0_axi_*`` and ``s1_axi_*``). The pair adds no logic beyond the
router's buffers. Its TopMetal2 stripes stand in for the chip's grid.

Units
=====

=======================  =======================================================  ================  ====================
unit                     function                                                 cells (estimate)  place
=======================  =======================================================  ================  ====================
``hhe_gate`` x3          table read, interpolation and exponential-Euler step of  3 x 2,800         band A
                         one gate
``hhe_cond``             gate powers, conductances, d and b                       7,500             band B
``hhe_hines``            elimination and back-substitution with forwarding,       9,000             band B
                         ``hhe_recip``, spike events
``hhe_sites``            16 input sites, banks and stimulus                       3,000             band B
``hhe_config``           configuration and status on ``clk_core``                 1,800             band B, south centre
``hhe_ring``             ring stages, packet decode, spike queue                  1,200             band B, full width
``hhe_axi``              AXI4-Lite slave on ``clk_fabric``                        700               spine, south end
``hhe_seq``              phases, addresses, memory grant, clock gate enables      900               spine, south end
wrappers, ``hhe_reset``  ``hhe_sram_1p``, ``hhe_sram_2p``, ``hhe_clock_gate``,    600               beside each macro
                         ``hhe_sync``, reset capture and sequencing
=======================  =======================================================  ================  ====================

That is about 33,000 cells, of which about 4,700 are registers. Hold repair on
the macro inputs adds 650 to 960 delay cells (estimate). Every product goes
through ``hhe_mul``, which is counted inside the units that use it.

The number of gate pipelines is the parameter ``GATE_PIPES`` (3 by default).
If the first synthesis comes out much larger than planned, two pipelines are
accepted and the step limit becomes 1,250 cycles (see Throughput).

Memories
========

Every macro has its signal pins along the whole of one long edge, on Metal2.
At R0 that edge faces south, at MX north. Each macro therefore faces a logic
band with its pin edge, and the units that use it sit in that band.

==================  ==================================  ====  ======  ===========  ===========================================
instance            macro                               row   side    orientation  why it sits there
==================  ==================================  ====  ======  ===========  ===========================================
``u_rate_m``        RM_IHPSG13_1P_256x64_c2_bm_bist     1     west    R0           read only by its gate pipeline in band A
``u_rate_h``        RM_IHPSG13_1P_256x64_c2_bm_bist     1     east    R0           read only by its gate pipeline in band A
``u_rate_n``        RM_IHPSG13_1P_256x64_c2_bm_bist     2     west    MX           read only by its gate pipeline in band A
``u_state_hn``      RM_IHPSG13_2P_256x32_c2_bm_bist     2     east    MX           h and n are read and written only by the
                                                                                   gate pipelines
``u_solve_diag``    RM_IHPSG13_2P_256x32_c2_bm_bist     3     west    R0           written by ``hhe_cond``, used by
                                                                                   ``hhe_hines``, both in band B
``u_solve_rhs``     RM_IHPSG13_2P_256x32_c2_bm_bist     3     east    R0           as ``u_solve_diag``
``u_topology``      RM_IHPSG13_1P_256x64_c2_bm_bist     4     west    MX           couplings and parents for ``hhe_cond`` and
                                                                                   ``hhe_hines``
``u_state_vm``      RM_IHPSG13_2P_256x32_c2_bm_bist     4     east    MX           V is written by back-substitution and read
                                                                                   by the conductance unit and the spike check
==================  ==================================  ====  ======  ===========  ===========================================

Rows are numbered from north to south. Rows 2 and 3 sit back to back, with
their pinless edges together. The only traffic between the bands is V and
the old m going up to the gate pipelines and the three new gate values going
down to ``hhe_cond``, with their addresses and enables, about 100 signals in
all (estimate). They pass through the spine in pipeline registers.

Each wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs low, and
it places its read data register right at the macro's output pins. The
macros' VDDARRAY! pins join VDD.

Floorplan
=========

The floorplan is derived here from the cell estimate and the macro sizes. The
first synthesis gives the real cell area, and the outline is then set by the
same arithmetic.

Core area
---------

Cell area (estimate):

* 4,700 scan flops at about 64 um2 (``sg13g2_sdfrbpq_1`` is 63.5 um2) give
  0.30 mm2.
* The other 28,300 cells at an average of about 9.7 um2 give 0.27 mm2.
* Up to 960 hold delay cells at 16.3 um2 (``sg13g2_dlygate4sd3_1``) give
  0.02 mm2.

That is about 0.59 mm2 of cells, about 17.4 um2 per cell on average.

Macro area, from the LEF sizes:

* four single-port macros, 784.48 x 118.78 um = 93,181 um2 each, 0.373 mm2
* four two-port macros, 702.83 x 136.97 um = 96,267 um2 each, 0.385 mm2

That is 0.758 mm2. At the starting utilization of 56% (macros counted as
placed) the core needs (0.59 + 0.758) / 0.56 = 2.41 mm2. The utilization is
kept this high because the die area is paid twelve times. Note that the
standard cells alone then fill only 0.59 / (2.41 - 0.758) = 36% of the area
outside the macros, which is room the macro pins and the spine need.

Outline
-------

The width must be 1.4 to 1.6 times the height. We take 1.5, so the height is
sqrt(2.41 / 1.5) = 1.267 mm and the width 1.900 mm. The core is therefore
about 1,900 x 1,268 um (estimate). The width matters most, because the widest
macro row (two single-port macros, 1,569 um) has to leave a spine between its
macros.

Rows and bands
--------------

From north to south the core holds macro row 1, band A, rows 2 and 3, band B
and row 4. Each macro keeps a halo of 20 um on its pin edge, so the read data
registers sit just beyond the pin escape, and 40 um on the edge that faces
the spine, which keeps the corners clear where the pins, the spine's wires
and the band meet. The edges against the core boundary and the back-to-back
edges of rows 2 and 3 have no halo.

==================================  ===========  =========================================
item, north to south                height (um)  note
==================================  ===========  =========================================
row 1                               118.78       single-port height
halo                                20
band A                              215          57 placement rows of 3.78 um (estimate)
halo                                20
row 2                               136.97       two-port height, ``u_rate_n`` is 18.19 um
                                                 shorter and aligned on its pin edge
row 3                               136.97
halo                                20
band B                              443          117 placement rows (estimate)
halo                                20
row 4                               136.97       ``u_topology`` aligned on its pin edge
total                               1,268
==================================  ===========  =========================================

The macro rows take 118.78 + 3 x 136.97 = 529.7 um and the four halos 80 um,
which leaves 658.3 um for the two bands.

Band A is sized first. It holds the three gate pipelines with the wrappers
and delay cells of its four macros, about 9,100 cells or 0.16 mm2 (estimate).
The pins of two macro rows face it from both sides, so we plan it at about 40%
density, which needs 0.40 mm2 and, over the 1,900 um width, 210 um. Rounded
up to whole placement rows that is 215 um. Band B gets the rest,
658.3 - 215 = 443 um. Its 23,200 cells or so (0.40 mm2, estimate) then sit at
0.40 / (0.443 x 1.9) = 48%.

Spine
-----

Every row has its west macro against the west edge and its east macro against
the east edge, so the space between them forms a spine up the middle:

=====  ==========================  ==========  =====================
row    macros, west and east       spine (um)  after halos (um)
=====  ==========================  ==========  =====================
1      1P and 1P                   331         251
2      1P and 2P                   413         333
3      2P and 2P                   494         414
4      1P and 2P                   413         333
=====  ==========================  ==========  =====================

For example row 1 leaves 1,900 - 2 x 784.48 = 331 um, and the two 40 um
halos reduce that to 251 um. At rows 2 and 3 the spine carries the pipelined
signals between the bands. At row 4 its south end, 333 x 137 um or 45,600 um2,
holds only ``hhe_axi`` and ``hhe_seq``, about 1,600 cells or 28,000 um2
(estimate), and that is already about 60% density. ``hhe_config`` sits in
band B at the south centre, next to ``hhe_cond`` and ``hhe_sites``, which
read it.

Pins
----

The north edge has no pins, so the two rows of the chip can sit back to back.

The south edge carries the clocks, resets, bus and scan ports:

==================================  ======
group                               pins
==================================  ======
AXI4-Lite                           114
``clk_core``, ``clk_fabric``        2
``rst_core_n``, ``rst_fabric_n``    2
scan                                18
total                               136
==================================  ======

Row 4's macros reach down to the south edge and block Metal1 to Metal4 there,
so the pins can only sit at the spine's south end, 333 um wide after the
halos. Spread over that width on one layer, 136 pins would come every
2.45 um, about five Metal2 tracks, with the wiring of the spine's own cells
squeezed between them. The pins therefore alternate between the two vertical
layers, Metal2 and Metal4, which doubles the spacing on each layer and leaves
room for the cells' wiring and for the chip's wires to reach the pins
straight. Both clocks
sit at the centre of the south edge, so the tree reaches the ring registers at
the west and east edges over equal distances.

The ring's 42 input pins (``ring_in_data[39:0]``, ``ring_in_valid``,
``ring_in_step``) sit on the west edge and its 42 output pins on the east
edge, on Metal3, which is horizontal. Each output pin has exactly the y
offset of the matching input pin, and the order from south to north is data
bit 0 to bit 39, then valid, then step. The pins are centred at the
mid-height of band B, which runs from 157 to 600 um above the south core
edge, so they are centred near 379 um (estimate). Band B spans the full width
with no macro in it, so the ring never crosses a macro.

Ring timing
-----------

A packet passes in exactly three cycles, one register stage each at the west
edge, the centre and the east edge:

=====  =========================================================  ===============================
cycle  path                                                       length
=====  =========================================================  ===============================
1      west neighbour's output register to our input register     a short wire in each copy
2      input stage to middle stage                                about 950 um
3      middle stage (decode, insertion) to output register        about 950 um
=====  =========================================================  ===============================

The two inner hops are half the width each. A buffered wire of 950 um takes
well under half the 7.272 ns period at the slow corner (estimate), which
leaves the middle stage's decode and insertion room in the third cycle.

The ring ports have a budget of 2.55 ns input and output delay, 35% of the
period. Like every port budget, they count from the mean clock arrival at
the registers, which is the same in every copy. Within its budget a pin-to-register path could take
7.272 - 2.55 - 0.22 = 4.5 ns less setup, but two such paths in series would
not fit in the one cycle that the seam gives them. We therefore hold each
pin-to-register path under 1 ns (target), so that the flat path from one
copy's output register to the next copy's input register closes with a large
margin and the chip never has to tune it.

Clocks
======

==============  =====  ===========  ======================  =====================
clock           mode   period (ns)  setup uncertainty (ns)  hold uncertainty (ns)
==============  =====  ===========  ======================  =====================
``clk_core``    func   7.272        0.22                    0.05
``clk_fabric``  func   14.544       0.44                    0.05
``clk_core``    shift  40           0.22                    0.05
``clk_fabric``  shift  40           0.44                    0.05
==============  =====  ===========  ======================  =====================

``clk_fabric`` is ``clk_core`` divided by two at the chip's clock generator,
with its edges aligned to ``clk_core`` edges. The two clocks are synchronous,
so paths between them are ordinary single-cycle paths and need no exception.
The bus budget is 7.3 ns of input and output delay against ``clk_fabric``,
half its period, and the reset ports have 3.6 ns of input delay.

Trees
-----

Both trees are built to at most 2.7 ns insertion delay and 0.6 ns skew. The
reason is the ring. A path across the seam is launched in one copy and
captured in the next, so the whole insertion delay of both copies is outside
the common clock path, and 5% on-chip variation on each side costs up to
2 x 0.05 x 2.7 = 0.27 ns of that path's slack at setup and again at hold.
Bounding the insertion delay bounds that cost, and with the skew bounded and
the ring's port registers placed near the mean arrival, launch and capture
in neighbouring copies see nearly the same latency. The chip then only has to
balance its tree to the macros' clock pins, and neighbours close the ring
without any tuning at the top level.

Clock gates (``sg13g2_slgcp_1`` behind ``hhe_clock_gate``, test enable on
``scan_en``) stop each unit outside its phases and each macro in every cycle
without a request. They are one level deep: each unit's enable already
includes the engine's, so no gate feeds another. Two gates in series would add
a gate and a buffer level to every gated branch, which by stage count puts
the insertion delay at 2.8 to 3 ns (estimate), above the limit.

SRAM timing
-----------

The macros' read data leaves 5.2 to 5.4 ns after their clock at the slow
corner (Liberty). It goes straight into a register beside the pins, with no
logic in between:

=================================================  ==========
item                                               ns
=================================================  ==========
period                                             7.272
clock to output, slow corner                       5.30
5% derate on it                                    0.27
setup uncertainty                                  0.22
register setup at the slow corner (estimate)       0.35
left for the wire and the macro's clock lateness   about 1.1
=================================================  ==========

The macro's clock must therefore not arrive later than that register's, and
the register is placed within a short wire of the pins.

The macros' address and data inputs need about 1.0 ns of hold at the slow
corner and 0.4 ns at the fast corner (Liberty, low slews). Delay cells sized
for the fast corner alone leave the slow corner about 0.15 ns short, so hold
is repaired with both corners loaded at once. The cell budget above holds one
delay cell per driven macro input. If that proves too many, the macros can be
clocked a little earlier within the 0.6 ns skew limit instead.

Power grid
==========

The grid uses Metal1, Metal5 and TopMetal1, and the chip feeds it from its
TopMetal2:

* Metal1 rails along the placement rows.
* Metal5 stripes across both bands and over every macro. Over a macro they
  cross its Metal4 supply pins and join them. The macros block Metal1 to
  Metal4 only, so Metal5 is free above them.
* TopMetal1 stripes, vertical, over the whole core. They join the Metal1
  rails and the Metal5 stripes by via stacks where they cross, and they are
  the macro's supply pins.
* The chip's TopMetal2, horizontal, which feeds the TopMetal1 pins. In
  ``hhe_pair`` its own TopMetal2 stripes take that part and are fed at the
  points where the chip would feed them.

Static IR drop is limited to 3% per rail from the chip's supply to the cells.
The drops of the levels add, so the limit is shared out: 2.5% in ``hhe``,
from its TopMetal1 pins down, and 0.5% in ``hhe_pair``'s TopMetal2, which is
what the chip's own grid may use.

Scan and modes
==============

Every register is a scan flop. The 4,700 flops or so (estimate) form eight
chains of about 590, on ``scan_in[7:0]`` and ``scan_out[7:0]``, stitched in
placement order after global placement. Where a chain passes from
``clk_fabric`` registers to ``clk_core`` registers it gets a lockup latch.
``scan_en`` drives the scan multiplexers and the clock gates' test enables.
``scan_mode`` holds every internal clear inactive in shift and in capture,
so a pattern can't clear the core.

=========  ===============================================  ===============================================
mode       clocks                                           ports
=========  ===============================================  ===============================================
``func``   ``clk_core`` 7.272 ns, ``clk_fabric`` 14.544 ns  budgets as above, scan ports at half the period
``shift``  both 40 ns (25 MHz)                              every port at half the period
=========  ===============================================  ===============================================

Throughput
==========

A step must finish within 1,100 cycles, counted from the strobe at
``ring_in_step`` to the last V write. Elimination rounds last 10 cycles when
every slot's parent is the previous compartment (or the slot is a root), and
16 cycles when any slot updates its parent through the solve memories.
Back-substitution runs rounds of 8 cycles. The pipeline fills below are
estimates.

=========================  =====================  =====================  =====================  =====================
phase                      3 pipelines, chains    3 pipelines, stars     2 pipelines, chains    2 pipelines, stars
=========================  =====================  =====================  =====================  =====================
start                      4                      4                      4                      4
cell update                256 + 24               256 + 24               384 + 24               384 + 24
elimination                32 x 10 + 10           30 x 16 + 2 x 10 + 10  32 x 10 + 10           30 x 16 + 2 x 10 + 10
back-substitution          32 x 8 + 12            32 x 8 + 12            32 x 8 + 12            32 x 8 + 12
total                      882                    1,062                  1,010                  1,190
limit                      1,100                  1,100                  1,250                  1,250
=========================  =====================  =====================  =====================  =====================

In a star every compartment from local index 31 down to 2 updates the root
through memory, so those 30 rounds run 16 cycles. Index 1 always has the
previous compartment as its parent, and index 0 is the root, so their rounds
run 10 cycles in any tree. The star is therefore the longest step of any
topology, and it leaves 38 cycles of the 1,100. Note that the difference
between the two cases, 180 cycles, is fixed by the round counts and does not
depend on the pipeline fills. The testbench's sustained workload run
reports the longest step it sees, and that figure replaces these.

Risks
=====

* The elimination loop (reciprocal, multiply, subtract and back to the
  parent's d) must close in 10 cycles at 7.272 ns. A longer loop lengthens
  every chain round and eats the star's 38 spare cycles.
* The SRAM read path leaves about 1.1 ns for the wire and the macro's clock
  lateness (estimate). A macro clock that arrives late costs this margin
  directly.
* Hold into the macros must be met at both corners, and the 650 to 960 delay
  cells (estimate) sit in bands that are already crowded at the pin edges.
* Band A is short and faces two pin rows. The gate pipelines must not crowd
  the pins of rows 1 and 2.
* The spine's south end runs at about 60% density (estimate) and takes all
  136 south pins, which fit only on two layers.
* The insertion delay target of 2.7 ns holds only with the clock gates one
  level deep.
* The outline rests on the cell estimate. If the first synthesis is much
  larger, either the outline grows, which the chip pays twelve times, or the
  design falls back to two gate pipelines.
