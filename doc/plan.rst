=================
kaposvar-hhe plan
=================

``hhe`` is hardened as one IHP SG13G2 macro of 2,301.6 x 1,534.68 um. It
holds 62,493 logic cells, 11,131 of them registers, and eight SRAM macros,
and it closes 137.5 MHz at the slow corner (1.08 V, 125 C) with +0.324 ns
of setup slack and +0.073 ns of hold slack at the fast corner (run record
"Release run 1.0"). The chip
places twelve copies in two rows of six. Copies in a row abut east to west,
so the ring leaves one copy on its east edge and enters the next on its west
edge without any wire of the chip's own, and the upper row is mirrored about
the x axis. The engine itself (arithmetic, memory contents, schedule,
resets) is fixed in the engine specification. This plan fixes how it is
built and clocked.

The plan was first derived from a cell estimate of 33,000 cells. The first
synthesis came out about twice as large, and the outline, the number of gate
pipelines and several timing measures changed with it. Both the derivation
and the changes are kept below. Figures marked (estimate) rest on the cell
estimate, on stage counts or on targets. Measured figures name the run
record that they come from.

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
clock split, the buffers on the scan nets between the engines and antenna
diodes. Its ports meet the engines' pins with no buffer, as in the array.
Its TopMetal2 stripes stand in for the chip's grid.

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

The number of gate pipelines is the parameter ``GATE_PIPES``. The plan
started with three. If the first synthesis came out much larger than
planned, two pipelines were to be accepted with a step limit of 1,250 cycles
(see Throughput). That is what happened, and the build uses two (see What
the first synthesis changed).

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
down to ``hhe_cond``, with their addresses and enables. In the RTL that is
85 signals (21 of control, 28 of state up and 36 of gate values down).

Each wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs low, and
it places its read data register right at the macro's output pins. The
macros' VDDARRAY! pins join VDD. With two gate pipelines ``u_rate_n`` is
still read by a pipeline in band A, because the two pipelines share the
three tables.

Floorplan
=========

The floorplan was first derived from the cell estimate and the macro sizes.
The first synthesis then gave the real cell area, and the outline was set
again by the same arithmetic (see What the first synthesis changed). The
derivation from the estimate is kept here, since the reasoning behind it
still holds.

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
and row 4. The plan gave each macro a halo of 20 um on its pin edge and 40 um
on the edge that faces the spine, and no halo on the edges against the core
boundary or between the back-to-back rows 2 and 3:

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
which leaves 658.3 um for the two bands. Band A was sized first. It held the
three gate pipelines with the wrappers and delay cells of its four macros,
about 9,100 cells or 0.16 mm2 (estimate). The pins of two macro rows face it
from both sides, so it was planned at about 40% density, which needs
0.40 mm2 and, over the 1,900 um width, 210 um, or 215 um in whole placement
rows. Band B got the rest, 443 um, at 48% (estimate).

What the first synthesis changed
================================

The first synthesis came out at about twice the planned size (run record
"First synthesis of hhe"). The build that went through the first whole
sign-off has 62,762 logic cells and 11,131 registers (run record "First whole sign-off of hhe"), against
33,000 and 4,700. The split by unit below comes from the first synthesis,
with three gate pipelines and the units' borders kept:

==============  ================  ===========  ==========
unit            cells (estimate)  cells        registers
==============  ================  ===========  ==========
``u_hines``     9,000             23,546       2,958
``u_cond``      7,500             12,794       1,136
``u_sites``     3,000             7,304        1,157
``u_config``    1,800             6,355        1,393
``u_gate_*``    3 x 2,800         3 x 3,840    3 x 540
``u_ring``      1,200             1,910        508
``u_seq``       900               1,144        499
``u_axi``       700               343          94
wrappers        600               2,818        1,540
==============  ================  ===========  ==========

The solver is 2.6 times its estimate, and the configuration 3.5 times,
mostly for the registers of the written and working copies. Registers make
up about half of the cell area, so the register count drove the area as
much as the multipliers did.

Gate pipelines
--------------

Two gate pipelines save only about 3,000 cells, but the requirements accept
them with a step of 1,250 cycles, and the build uses them (``GATE_PIPES`` is
2 by default in ``hhe``). The two pipelines share the three rate tables over
three cycles for every two compartments, so the cell update takes 384 cycles
instead of 256. ``u_gate_n`` exists only with ``GATE_PIPES`` set to 3.

Outline as built
----------------

The outline is derived from the synthesized netlist by the same arithmetic,
with every flop counted as its scan twin:

* cells, 1,203,815 um2, and macros, 757,789 um2, at 56% give 3.50 mm2
* width sqrt(3.50 x 1.5) = 2,292.0 um on the site grid
* height 3.50 / 2.292 = 1,527.12 um, 404 placement rows

The core is 2,292.0 x 1,527.1 um (ratio 1.50), and with 4.8 um margins east
and west and 3.78 um north and south the die is 2,301.6 x 1,534.68 um. The
core starts at 56.0% and ends at 59.1% after routing (run record "First
whole sign-off of hhe"). The outline was sized on the netlist of the second
placement (run record "Second placement of hhe"), whose cell area is 0.2%
smaller than the routed one.

The halos were narrowed to 15 um on the pin edges and 10 um towards the
spine, with a 4 um channel between rows 2 and 3. The bands share the height
left by the macro rows in proportion to their cell area at the placement
density of 0.60:

==================================  ===========  =========================================
item, north to south                height (um)  note
==================================  ===========  =========================================
row 1                               118.78
halo                                15
band A                              162.54       ``u_gate_m`` and ``u_gate_h``, 43% full
halo                                15
row 2                               136.97
channel                             4
row 3                               136.97
halo                                15
band B                              770.89       about 53% full
halo                                15
row 4                               136.97
total                               1,527.12
==================================  ===========  =========================================

Band A is lower than planned because it now holds two pipelines. Every
unit keeps the band that the plan gave it, and the unit regions guide global
placement only (hhe design review, SR-9).

Spine
-----

Every row has its west macro against the west edge and its east macro against
the east edge, so the space between them forms a spine up the middle:

=====  ==========================  ==============  ==============  =====================
row    macros, west and east       plan (um)       built (um)      built, after halos
=====  ==========================  ==============  ==============  =====================
1      1P and 1P                   331             723             703
2      1P and 2P                   413             805             785
3      2P and 2P                   494             886             866
4      1P and 2P                   413             805             785
=====  ==========================  ==============  ==============  =====================

For example row 1 leaves 2,292.0 - 2 x 784.48 = 723 um. At row 4 the
spine's south end holds ``hhe_axi`` and ``hhe_seq`` (48% full), and
``hhe_config`` sits above it at the south centre of band B (51% full), next
to ``hhe_cond`` and ``hhe_sites``, which read it.

Strips
------

The read data register of each wrapper must sit at its macro's pins (see
SRAM timing), which the placer did not do on its own. Each wrapper is held
in two strips along its macro's pin edge, just beyond the halo: the read
data registers in the first 2 or 3 rows, and the rest of the wrapper in 8
to 10 rows behind them. The strips are sized for 50% fill and cut out of
the band regions. With them the read data registers lie at most 28.6 um from
the macro's pins, against 62.7 um with a single strip (run record "First
routing of hhe").

The ring's input stage registers (``u_ring.input_*``) are held the same way
in a strip 40 um deep along the west ring pins, and its output stage
registers (``u_ring.out_*``) along the east ring pins. Each strip reaches
12 um beyond the first and last pin. These strips came after the first
layout of the pair (hhe design review, SR-11), and no recorded run has
measured them yet.

Band crossings
--------------

Every signal between band A and the south of the die passes two plain
registers (``up_control``, ``up_state`` and ``down_gates`` in ``hhe``),
because one cycle was too short for 0.6 to 1.2 mm of wire and the logic at
both ends (run record "First placement of hhe"). These registers belong to
no unit, so no region holds them, and the placer spreads them along the
spine.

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
so the pins can only sit at the spine's south end. Spread over one layer,
136 pins would leave too little room between them for the spine's own
wiring, so the pins alternate between the two vertical layers, Metal2 and
Metal4. As built they sit every 1.92 um (four Metal2 tracks), from
x = 1,012.8 to 1,272.0 um, with the write side to the west, the read side to
the east and scan at both ends. ``clk_core`` sits at the centre of the south
edge on Metal2 and ``clk_fabric`` 1.92 um west of it on Metal4, so the tree
reaches the ring registers at the west and east edges over equal distances.

The ring's 42 input pins (``ring_in_data[39:0]``, ``ring_in_valid``,
``ring_in_step``) sit on the west edge and its 42 output pins on the east
edge, on Metal3, which is horizontal. Each output pin has exactly the y
offset of the matching input pin, and the order from south to north is data
bit 0 to bit 39, then valid, then step. The pins are spaced 1.68 um (four
Metal3 tracks) and centred on the mid-height of band B, from 506.94 um to
575.82 um above the die's south edge. Band B spans the full width with no
macro in it, so the ring never crosses a macro.

Ring timing
-----------

A packet passes in exactly three cycles, one register stage each at the west
edge, the centre and the east edge:

=====  =========================================================  ===============================
cycle  path                                                       length
=====  =========================================================  ===============================
1      west neighbour's output register to our input register     a short wire in each copy
2      input stage to middle stage                                about half the width
3      middle stage (decode, insertion) to output register        about half the width
=====  =========================================================  ===============================

The plan took 950 um per inner hop (estimate). In the built outline each
hop is about 1,150 um, half the width, which still leaves room for the middle stage's
decode and insertion in the third cycle.

The ring ports have a budget of 2.55 ns input and output delay, 35% of the
period. Like every port budget, they count from the mean clock arrival at
the registers, which is the same in every copy. Within its budget a
pin-to-register path could take 7.272 - 2.55 - 0.22 = 4.5 ns less setup,
but two such paths in series would not fit in the one cycle that the seam
gives them. We therefore hold each pin-to-register path under 1 ns (target),
so that the flat path from one copy's output register to the next copy's
input register closes with a large margin and the chip never has to tune
it. The ring edge strips exist to keep it so.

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

Synthesis aims at a ``clk_core`` period of 5.963 ns, 18% shorter than
sign-off's, because at the real period it spends its spare time on area. The
shorter aim cost about 1,800 cells (run record "Second placement of hhe").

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

The tree is built for a slew of 200 ps at the slow corner (about 120 ps at
the typical one), a skew aim of 0.35 ns and clusters of at most eight sinks
within 60 um. The libraries' own slew aim of 84 ps gave a tree up to 37
levels deep (run record "First routing of hhe"). As built:

======================================  ================  =========================================
figure                                  value             run record
======================================  ================  =========================================
levels                                  7 to 9            First routing of hhe
``clk_core`` insertion at the flops     about 1.83 ns     Second routing of hhe, with the hold ECO
``clk_core`` skew at the flops          0.26 ns           Second routing of hhe, with the hold ECO
``clk_core`` spread with SRAM clocks    0.51 ns           Second routing of hhe, with the hold ECO
``clk_fabric`` insertion                0.64 to 0.67 ns   First routing of hhe
clock slew, typical corner              129 ps            Second routing of hhe, with the hold ECO
======================================  ================  =========================================

The spread with the SRAM clock pins comes from the flow's final clock report
on that layout. The SRAM clock pins are among the earliest sinks, and each
arrives 0.12 to 0.31 ns before the earliest register that takes its read
data, which is what the SRAM read path needs (see below).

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
the register is placed within a short wire of the pins. The timing of the
synthesized netlist put the clock to output at 5.515 ns and left 1.33 ns
with ideal clocks (run record "First synthesis of hhe"). After routing, with
the wrapper strips and the early SRAM clocks, the read itself had +0.565 ns
at sign-off in route 2 of the run record "Second routing of hhe, with the
hold ECO". After the ECO of that record the worst path of the block starts
at the read register of ``u_rate_n`` and runs about 1 mm into band A, at
+0.286 ns.

The macros' address and data inputs need about 1.0 ns of hold at the slow
corner and 0.4 ns at the fast corner (Liberty, low slews). Delay cells sized
for the fast corner alone leave the slow corner about 0.15 ns short, so hold
is repaired with both corners loaded at once, with a margin of 0.1 ns for
the wires still to come. The routed wires still took most of that margin, so
a hold ECO on the routed database repairs hold again to 0.05 ns on extracted
wires and routes only the changed nets. Hold repair added far more cells
than the 650 to 960 of the estimate: 2,612 buffers after the tree and 177 at
global routing (run record "First routing of hhe"), and 344 in the ECO (run
record "Second routing of hhe, with the hold ECO").

Pair constraints
----------------

``hhe_pair`` has no registers of its own, so a budget counted from the mean
clock arrival at its registers would count from the bare clock edge at its
clock port, which no neighbour sees. In the array the pair's west and east
ports face further engines, and its south ports face the chip's fabric,
reset and scan logic, all clocked by the tree that clocks the engines'
registers. Every port of the pair therefore keeps the budget of the engine
it belongs to, counted from the clock's arrival at that engine's registers.
That arrival is the arrival at the leaf buffer of the pair's clock split
that drives the engine's clock pin, plus the engine's own mean insertion
delay at the corner being timed.

========================================  ==========  ==========  ===========  =================
ports                                     engine      clock       budget (ns)  shift budget (ns)
========================================  ==========  ==========  ===========  =================
``ring_in_*``                             ``u_hhe0``  core        2.55         20
``ring_out_*``                            ``u_hhe1``  core        2.55         20
``s0_axi_*``                              ``u_hhe0``  fabric      7.3          20
``s1_axi_*``                              ``u_hhe1``  fabric      7.3          20
``rst_core_n``, ``rst_fabric_n``          ``u_hhe0``  their own   3.6          20
``scan_in``, ``scan_en``, ``scan_mode``   ``u_hhe0``  core        3.636        20
``scan_out``                              ``u_hhe1``  core        3.636        20
========================================  ==========  ==========  ===========  =================

Every minimum budget is 0. Both engines take their clocks from the split at
nearly the same time, so the inputs that feed both count from ``u_hhe0``.
An input's delay is its budget plus the insertion delay, and an output's is
its budget less the insertion delay, because the neighbour captures at its
own registers' arrival. The insertion delays come from the sign-off timing
of the engine's fourth routing (run record "Fourth routing of hhe, with
port cells at their pins"):

==============  =====  =====  =====
clock (ns)      slow   typ    fast
==============  =====  =====  =====
``clk_core``    1.676  1.074  0.725
``clk_fabric``  0.564  0.354  0.233
==============  =====  =====  =====

For example ``ring_in_*`` gets 2.55 + 1.676 = 4.226 ns of input delay after
the leaf's clock at the slow corner, and ``ring_out_*`` gets 2.55 - 1.676 =
0.874 ns of output delay for setup there and 0 - 0.725 = -0.725 ns for hold
at the fast corner. The pair's sign-off configuration holds the same
windows at the pair's pins, written by the same step.

Sign-off and the flat check time one corner in each session and take that
corner's figures. The router has the slow and fast corners loaded together,
and there the maximum delays take the slow figures and the minimum delays
the fast ones. Setup is then exact at the slow corner and hold at the fast
one, while hold at the slow corner and setup at the fast corner are off by
the difference between the corners (0.95 ns on ``clk_core``). The router
can't act on that, because the port nets are kept from repair and carry no
buffer or delay cell. In the array the engines abut pin to pin, and the chip
drives their south pins directly. Only the four inputs that both engines
share (the resets, ``scan_en`` and ``scan_mode``) run along the south margin,
and each gets an antenna diode beside both engine pins.

The figures hold for one engine layout, and they must be written again after
each whole sign-off run of the engine whose views the pair reads.
``make pair-arrival`` writes them from that run's report, under the run's
name. The flat check prints the gap between the split's arrival plus these figures and
the engines' own mean register arrival. Some gap remains with fresh figures,
towards a reference slightly later than the registers, for two reasons. The
sign-off figure holds the delay of the engine's port driver, which in the
pair is the leaf's and already counts in the split, and sign-off's own
extraction gives a slower tree than the views' parasitics. Each figure is
also a mean, so the engine's insertion delay carries no on-chip variation in
the pair's port paths (5% of 1.676 ns is 0.08 ns at the slow corner).

In the shift mode ``scan_en`` is left free, in the engine and in the pair.
Capture follows its fall, so its tree to the scan multiplexers and the clock
gates' test enables is timed with the shift budget like the chains.

Power grid
==========

The plan asked for a grid on Metal1, Metal5 and TopMetal1: Metal1 rails
along the placement rows, Metal5 stripes across both bands and over every
macro, and vertical TopMetal1 stripes over the whole core joined to both by
via stacks. Metal5 runs in the same direction as the Metal1 rails, and with
Metal5 stripes in the core grid the grid builder left the rails near each
stripe unjoined. The grid as built therefore uses Metal5 over the SRAMs
only:

===============  ===========  ===========  =============================================
layer            width (um)   pitch (um)   joins
===============  ===========  ===========  =============================================
Metal1           0.44         row          rails, joined straight to TopMetal1
Metal5           1.64         16.8         over each SRAM only, to its Metal4 supply pins
TopMetal1        2.2          75.6         vertical, over the whole core, the block's pins
===============  ===========  ===========  =============================================

The TopMetal1 stripes start 13.6 um in from the core edge. The chip's
TopMetal2, horizontal, feeds the TopMetal1 pins. In ``hhe_pair`` its own
TopMetal2 stripes take that part and are fed at the points where the chip
would feed them (the hhe integration notes give the details).

Static IR drop is limited to 3% per rail from the chip's supply to the cells.
The drops of the levels add, so the limit is shared out: 2.5% in ``hhe``,
from its TopMetal1 pins down, and 0.5% in ``hhe_pair``'s TopMetal2, which is
what the chip's own grid may use. ``hhe`` measured 0.065% (0.78 mV) at a
workload power of 54.6 mW (run record "First whole sign-off of hhe").

Scan and modes
==============

Every register is a scan flop. The plan had about 4,700 flops (estimate) in
eight chains of about 590. As built, the 11,131 registers form eight chains
of about 1,391, on ``scan_in[7:0]`` and ``scan_out[7:0]``. Every flop is
swapped for its scan twin after the floorplan, and the chains are stitched
in placement order after global placement. Where a chain passes from
``clk_fabric`` registers to ``clk_core`` registers it gets a lockup latch
(``sg13g2_dllrq_1``), open while the fabric clock is low. The 96 fabric
registers (run record "First placement of hhe") sit at the heads of chains
2, 3 and 4 (run record "Second routing of hhe, with the hold ECO"). Every chain's input
has a ``sg13g2_buf_2`` next to its port, kept from repair, because the
netlist leaves ``scan_in`` unread and repair had removed such buffers.

``scan_en`` drives the scan multiplexers and the clock gates' test enables.
``scan_mode`` holds every internal clear inactive in shift and in capture,
so a pattern can't clear the core.

=========  ===============================================  ===============================================
mode       clocks                                           ports
=========  ===============================================  ===============================================
``func``   ``clk_core`` 7.272 ns, ``clk_fabric`` 14.544 ns  budgets as above, scan ports at half the period
``shift``  both 40 ns (25 MHz)                              every port at half the period
=========  ===============================================  ===============================================

With ``scan_en`` timed in the shift mode, that mode closes with +4.62 ns of
setup slack at the slow corner, on ``scan_en`` to the farthest scan enable
pin (sign-off timing of the fourth routing).

Throughput
==========

A step must finish within 1,100 cycles with three gate pipelines and within
1,250 cycles with two, counted from the strobe at ``ring_in_step`` to the
last V write. Elimination rounds last 10 cycles when every slot's parent is
the previous compartment (or the slot is a root), and 16 cycles when any
slot updates its parent through the solve memories. Back-substitution runs
rounds of 8 cycles. The pipeline fills below are estimates.

=========================  =====================  =====================  =====================  =====================
phase                      3 pipelines, chains    3 pipelines, stars     2 pipelines, chains    2 pipelines, stars
=========================  =====================  =====================  =====================  =====================
start                      4                      4                      4                      4
cell update                256 + 24               256 + 24               384 + 24               384 + 24
elimination                32 x 10 + 10           30 x 16 + 2 x 10 + 10  32 x 10 + 10           30 x 16 + 2 x 10 + 10
back-substitution          32 x 8 + 12            32 x 8 + 12            32 x 8 + 12            32 x 8 + 12
total (estimate)           882                    1,062                  1,010                  1,190
limit                      1,100                  1,100                  1,250                  1,250
=========================  =====================  =====================  =====================  =====================

In a star every compartment from local index 31 down to 2 updates the root
through memory, so those 30 rounds run 16 cycles. Index 1 always has the
previous compartment as its parent, and index 0 is the root, so their rounds
run 10 cycles in any tree. The star is therefore the longest step of any
topology. Note that the difference between chains and stars, 180 cycles, is
fixed by the round counts and does not depend on the pipeline fills.

The build with two pipelines measures 15 cycles more than the estimate:

=======================  =====================
testbench run            step (cycles)
=======================  =====================
``chains``               1,025
``stars``, ``mixed``     1,205
limit, two pipelines     1,250
=======================  =====================

The longest step, 1,205 cycles, is the figure of the first whole sign-off
(run record "First whole sign-off of hhe"), and the chain figure comes from
the testbench on the same RTL. The star step leaves 45 cycles of the 1,250.
The sign-off goal still holds the 1,100 of three pipelines, so it stays open
(hhe design review, SR-7).

Release 1.1 ECO
===============

Release 1.1 adds ``STEP_CYCLES_MAX`` (hhe interface, Registers) as a
functional ECO on the routed layout of release 1.0. The 1.0 sources and
flow stay as they are, and the change is a script on the 1.0 database.

The patched RTL adds 17 registers in ``hhe_config``: the 16-bit maximum and
a one-bit flag that a read of 0x0018 was taken. Their input cones come from
a synthesis of the patched RTL, 116 gates for the 16-bit compare, the
clear and the load. The new address must also stop answering DECERR and
must drive the read data, which takes 34 gates written by hand: the take
and the address decode (11), a mask on ``answer_decerr``'s input (1), and
an AND-OR on each of the 16 low ``rsp_data`` inputs with its select (22).
That is 167 cells. Two buffers take the new loads of the two register
outputs that would otherwise exceed the fanout limit of 8, and three clock
leaf buffers drive the new registers, so the ECO adds 172 cells. We allow
200.

The nets that the ECO edits are the 167 new cells' outputs and the
existing nets that gain or lose a pin: the 57 register outputs that the
cones read, the 17 register inputs that change, and for each new register
a reset branch, a scan enable branch and a scan link, and the clock leaf
buffers' inputs, 267 in all once shared nets are counted once. The router
also moves the wires of neighbours that it must pass, about a third as many
again in the first run (350 nets rerouted), so the bound is 400. No 1.0 cell
moves: the 1.0 cells are locked, and only fillers in a window around the
new cells give way.

Each new register takes the nearest reset branch and scan enable branch of
the same tree that still has a spare load under the fanout limit of 8. A
spare clock load lies 40 to 100 um away, which broke the clock slew limit
of 150 ps (208 ps at the typical corner), so the new registers get three
leaf buffers of their own, each beside an existing leaf buffer whose input
net has room. The gates in front of the ``rsp_data`` and ``answer_decerr``
inputs stand at those registers, so that the late read path keeps its 1.0
wire and only gains one gate (the first run placed them between their
loads and missed setup by 0.01 ns). After routing, timing is repaired on extracted wires with every 1.0 cell
kept from repair, so that only new cells could be sized or buffered. It
found no setup or hold miss, so no second round of routing followed. The
scan chains, 1,391 or 1,392 registers long, take the
17 new registers where they pass nearest, so that four end with 1,394
registers and four with 1,393.

Release 1.2 fill
================

Release 1.2 adds metal fill to the routed layout of release 1.1 and changes
nothing else. Without fill the kit's density rules fail on the engine alone
(run record "First stack of two engines at their north edges": Metal1 to
Metal5 at 11.9% to 28.3% against a global minimum of 35%, TopMetal1 at
5.8% against 25%, Activ at 34.48% against 35%). A fill that the chip laid
over the merged GDS would put metal inside the macro that its Liberty and
SPEF never saw, and the platform's stock fill rules put fill at the outline
itself, where two abutted copies would break spacing at the seam. So the
engine is delivered filled, density-clean and timed with its fill.

The stage (``make fill``, the flow's variant ``fill``) starts from the
routed database of the last functional ECO, release 1.3's (below), runs the fill command with the project's own rules
file, removes by query every fill shape that breaks a keep-out below,
checks what stays against every keep-out again, and writes the database.
Fill shapes are the database's fill objects, so the DEF carries them (its
FILLS section), the GDS carries them on each layer's filler datatype, and
the router's extraction counts them. No cell, signal wire or special wire
changes, and the abstract LEF stays release 1.0's byte for byte.

Rules
-----

The kit's fill rules on Metal1 to Metal5 are: width at least 1 um and at
most 5 um, 0.42 um between fill shapes, 0.42 um from fill to other metal
of the layer; on TopMetal1 width 5 to 10 um, 3 um between fill shapes and
3 um to other TopMetal1. The density rules ask for a global 35% to 60% on
Metal1 to Metal5 and 25% to 70% on TopMetal1, and for 25% to 75% in every
800 x 800 um window on Metal1 to Metal5.

==========  ==================  ===========  ================  ============
layer       square sizes (um)   fill space   space to other    from the
                                (um)         shapes (um)       outline (um)
==========  ==================  ===========  ================  ============
Metal1-4    5, 4, 3, 2, 1.5, 1  0.6          0.42              1.0
Metal5      5, 4, 3, 2, 1.5, 1  1.0          0.42              1.0
TopMetal1   10, 8, 5            3.0          3.0               3.0
==========  ==================  ===========  ================  ============

* Sizes run from the kit's largest to its smallest width, largest first,
  so that each smaller size fills only the gaps that the larger ones leave.
* The space to other shapes is the kit's minimum. A first trial with 1.0 um
  there and 1.5 um between fill shapes brought Metal2 to 22.8% over the die,
  under the global minimum.
* A field of 5 um squares covers 80% of an empty area at 0.6 um spacing and
  69% at 1.0 um. Metal5 is nearly empty over the SRAMs, which obstruct only
  Metal1 to Metal4, so its spacing keeps such a field under the window
  maximum of 75%. Metal1 to Metal4 take no fill over an SRAM and carry
  rails and wiring everywhere else, so no window of theirs comes near it.

Keep-outs
---------

**The outline.** In the chip each copy abuts another copy's outline:
east to west (R0 next to R0, MX next to MX) and north to north (R0 against
MX). A fill shape d from its outline faces the neighbour's pins and wires,
which reach the outline, at d, and the neighbour's fill at no less than 2d.
Fill-to-metal spacing (0.42 um) therefore sets d, and 2d must reach the
fill spacing (0.42 um). On Metal1 to Metal5 d is 1.0 um, the figure that
the study of the north seam gave, which clears both with room for the
chip's own wires at the outline. On TopMetal1 d is 3.0 um, the kit's space
from TopMetal1 fill to TopMetal1, so that the chip may run TopMetal1 up to
the outline. The fill command does not keep the rules file's distance from
the outline (its first run left fill 0.32 um from it), so the stage makes a
band of that width along each edge a keep-out.

**The SRAMs.** Sign-off counts fill inside a kit SRAM's obstruction as a
short. The stage reads from each SRAM's LEF the layers that it obstructs,
Metal1 to Metal4, and keeps fill off the SRAM and 1.0 um around it on those
layers. Metal5 and TopMetal1, which the SRAMs leave free, take fill over
them outside the SRAM grid's own stripes.

**Pins.** Each of the 220 signal pin shapes (ring, south edge) keeps
2.0 um clear of fill on its own layer and on the layers above and below,
so that neither the port's net nor the abutted neighbour's pin sees fill
close by. The supply pins are the TopMetal1 stripes of the grid, which keep
the rules' 3.0 um.

**The grid.** The grid keeps the space to other shapes of the rules file,
as every other shape does. It sits at a fixed potential, so its coupling to
fill costs no timing.

**The tightest paths.** The tightest nets were to get more clearance only
if a run showed that the fill's coupling costs them more than their margin.
The first fill with the keep-outs above did so: timed on the router's
extraction, which counts the fill, the worst setup path at the slow corner,
the compare of ``STEP_CYCLES_MAX`` added in release 1.1, went from +0.096 to
-0.096 ns. Every path under +0.1 ns ran on nets that the ECO made (36 of
them, all named ``eco_``) and on three register outputs that the compare
reads. The ECO's 155 nets now keep the pins' 2.0 um along every wire, on
their layer and the layers next to it, and the same path loses 0.015 ns
(run record "Metal fill of the engine"). The pair's ``ring_out_*`` and ``scan_out`` hold margins gain from
more capacitance on their own data paths, and the flat check after the fill
shows whether the engine's clock lost more; their nets keep no extra
clearance.

Activ
-----

Activ is not a layer of the router's database, and the engine's Activ lies
0.52 points under its global minimum. Its fill is therefore added to the
GDS alone, as Activ:filler in the engine's top cell (``fill/activ.py``),
and only where no cell stands: in the core, 1.2 um or more from every
cell's outline, which clears each cell's Activ (0.42 um), GatPoly and
contacts (1.1 um) and NWell (1.0 um) by the kit's fill rules. That space is
the ring of channels around the SRAMs. Squares of 5, 3, 2 and 1 um stand
0.6 um apart. The pair and the north stack add margins with little Activ,
which dilute the engine's figure by about half a point, so the engine
takes all that room and not just the missing half point.

Extraction and timing
---------------------

The sign-off command extracts its parasitics from the DEF with the kit's
extraction rules, and that extraction leaves fill out: the SPEF of the
filled layout was the same byte for byte as that of release 1.1 (run record
"Metal fill of the engine"). The slack,
power and drop that sign-off reports are therefore without the fill. The
router's extraction counts fill shapes as the neighbours of the wires that
they face, and raises the engine's total wire capacitance by 7.6%. It makes
the hand-off views (Liberty and SPEF at three corners) from the filled
layout, and ``make fill-timing`` times the engine with it before and after
the fill, in both modes at the slow and fast corners, in the table that the
README and the release run record give.

Release 1.3 memory grant
========================

In release 1.1 the sequencer grants a waiting memory access only while it
is idle and no strobe is in the ring's input or middle stage. With the next
strobe L-2 or L-1 cycles after a step's own (L the step's length), the
engine is idle only while that strobe is in one of those stages, so an
access made during a step waited through the next step as well, and in a
run at the least spacing through every step of the run. Release 1.3 also
decides the grant in the done cycle, when the last V write is requested,
and drops the input-stage term. The access then falls in the cycle after
the done cycle, which carries no engine request, and the next step's first
request (the state read one cycle after the step starts) comes a cycle
later at the earliest. While idle the middle-stage strobe still blocks the
grant, so an access decided in the cycle before the step starts is served
in the step's first cycle.

As in release 1.1 the change is a functional ECO (``make grant``, the
flow's variant ``grant``), here on release 1.1's routed database, with the
RTL, bench and cases as patches on the patched copy of release 1.1. The
fill of release 1.2 is laid again over the result. In the netlist the grant
is a NOR3 in front of ``u_seq.bus_mem_grant`` whose inputs are a NAND2 of
the request with the gap and middle-strobe terms, the "not idle" term and
the buffered input-stage strobe. The AND3 that feeds ``u_seq.step_done``
already forms SOLVE and ``solve_done``. The NOR3 goes, and three gates take
its place and its output net:

==================  ===================  =========================================
cell                kind                 function
==================  ===================  =========================================
``grant_gap_zero``  ``sg13g2_nor2_1``    both gap bits zero
``grant_done``      ``sg13g2_nand3_1``   not (done cycle, request and gap zero)
``grant_next``      ``sg13g2_o21ai_1``   grant = idle term or done-cycle term
==================  ===================  =========================================

The ECO thus adds 3 cells and removes 1, and moves or resizes none. The
nets that change are the two new nets, the grant net, and the nets
that gain or lose a pin: both gap bits, the request, the done-cycle term,
the NAND2 and "not idle" terms, and the input-stage strobe's buffer, 10 in
all. The router also moves the wires of neighbours that it must pass,
which came to a third again in release 1.1's ECO and to 5 here (run record
"Release 1.3 memory grant"), so the bounds are 3 added, 1 removed and 20
nets rerouted. The new cells stand within 10 um of the
old gate, the request gains its eighth load, within the fanout limit of 8,
and every grant path has about 3 ns of setup margin, so no repair follows.
The sign-off equivalence check proves the result equal to the patched RTL.

Risks
=====

* The elimination loop (reciprocal, multiply, subtract and back to the
  parent's d) must close in 10 cycles at 7.272 ns. A longer loop lengthens
  every round and eats the star's 45 spare cycles.
* The SRAM read registers drive about 1 mm of wire into the bands, and the
  worst path of the block is now such a wire at +0.286 ns (run record
  "Second routing of hhe, with the hold ECO").
* Hold repair took over 2,700 buffers in the first routing alone, well over
  the estimate. A later netlist may need more, and the hold ECO costs setup
  slack (0.28 ns at sign-off in the run record "Second routing of hhe, with
  the hold ECO").
* The spine's south end takes all 136 south pins, which fit only on two
  layers.
* The insertion delay target of 2.7 ns holds only with the clock gates one
  level deep.
* The ring's pin-to-register paths rest on the ring edge strips and on the
  port cells placed at their pins. The release run measured them: ring
  pins load at most 6.7 fF, and the seam closes with +0.344 ns of hold at
  the fast corner, the least margin across it.
