=====================================================
Third routing of hhe, with new scan chain ends
=====================================================

This run rebuilt hhe from synthesis on the RTL of commit ``734b1ef``, where
the class coefficient read in ``u_config`` is bounded to its 28 entries.
Synthesis gave 64,179 cells and 11,131 registers, built for 5.963 ns as
before. Floorplan, settings and hooks are those of the second routing, apart
from the scan stitching and one more final report. It ran on 2026-12-21 with
8 threads: synthesis took 29 s, the flow through the hold ECO and the GDS
240 s, and the three timing views 90 s. In the table of runs it is
``route-3``; the hold ECO of the second routing is ``route-2-eco``.

Scan chain ends
===============

With ``scan_en`` and ``scan_mode`` low, five scan outputs of the second
routing stayed unknown after both resets, and ``make check-xprop`` failed
on every one of its 400 cycles:

.. code-block:: text

    after reset, unknown: scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]

Each of those chains ended on a flop whose clear is tied:
``u_topology.rdata`` registers for chains 0 and 1, and ``u_seq.voltage_pipe``
registers for chains 2, 3 and 4. These flops start unknown and are loaded
only when a step runs, so their output never becomes known in functional
mode.

The stitching now picks the end of every chain first. For each
``scan_out`` pin it takes the nearest ``clk_core`` flop that is no capture
stage and whose clear is driven from the core or fabric clear tree, not from
a tie. Every register that feeds the data of that flop, or the enable of its
clock gate, must have a clear as well. Otherwise a cleared flop could load
an unknown from an uncleared pipeline as soon as reset is released. The
search goes no deeper than that one level, because the reset sequencer and
the bus registers have no clear and still hold known values after reset.

.. code-block:: text

    scan: chain 0 ends on u_seq.cell_pipe\[11\]$_DFF_PP0_, 104 um from its pin, 61 candidates tried
    scan: chain 1 ends on u_seq.step_cycles\[5\]$_DFFE_PP0P_, 106 um from its pin, 62 candidates tried
    scan: chain 4 ends on u_config.class_coef\[401\]$_DFFE_PP0P_, 161 um from its pin, 161 candidates tried
    scan: chain 7 ends on u_config.class_coef\[403\]$_DFFE_PP0P_, 168 um from its pin, 177 candidates tried

All eight ends lie 100 to 170 um from their pins. Every chain still ends on
the core clock, so the lockup latch rule is unchanged: a chain that holds
``clk_fabric`` flops shifts them first and crosses to the core clock once,
through one ``sg13g2_dllrq_1``. Three chains do so, as before.

Scan chain starts
=================

Flat timing of the pair missed setup at the slow corner on the pair's
``scan_in[4]`` and ``scan_in[5]`` ports by 0.45 ns (``r0``) and 0.37 ns
(``mx``). The chains used to start wherever their slice of the die began,
up to several hundred micrometres from the pin. Every chain now starts at
the flop nearest its ``scan_in`` pin, of ``clk_fabric`` where the chain
holds fabric flops, else of ``clk_core``. The input buffer of each scan
port is placed at its pin, as is the output buffer of each ``scan_out``.
The rest of the chain follows the same west-to-east slices and 30 um bands
as before, now without the two ends. The chains stay at 1,391 and 1,392
flops.

The block's own slack on the scan input paths was taken at the slow corner
(setup) and the fast corner (hold) with the functional constraints and the
views' parasitics. "Inside" is the delay from the port to the first flop's
``SCD`` pin:

=========  ========================  ========================  ==============
port       setup slack, before (ns)  setup slack, after (ns)   inside, after
=========  ========================  ========================  ==============
scan_in 0  2.375                     2.444                     0.431
scan_in 1  2.401                     2.439                     0.433
scan_in 2  1.439                     1.514                     0.130
scan_in 3  1.462                     1.513                     0.131
scan_in 4  1.446                     1.477                     0.156
scan_in 5  2.341                     2.451                     0.437
scan_in 6  2.384                     2.455                     0.434
scan_in 7  2.009                     2.457                     0.434
=========  ========================  ========================  ==============

Every port keeps at least 1.47 ns, and hold on these paths is met by 0.16
to 0.48 ns. Of the 0.43 ns inside a core chain, 0.32 ns is the one delay
cell that the block's own hold repair puts before the first flop. The flow
now writes these paths to ``6_final_scan_in.rpt``.

The flat check still misses, by 0.32 ns in ``r0`` and 0.31 ns in ``mx``,
now on ``scan_in[6]`` (core chain) and on ``scan_in[2]`` and ``[4]`` (fabric
chains, -0.19 ns). The block was never the cause: the pair's layout puts four delay cells (2.6 ns at the slow corner)
in front of each core chain's port, and two in front of each fabric one:

.. code-block:: text

    3.636    5.832 v input external delay
    0.100    5.936 v input197/X (sg13g2_buf_1)
    0.645    6.581 v hold411/X (sg13g2_dlygate4sd3_1)
    0.679    7.260 v hold412/X (sg13g2_dlygate4sd3_1)
    0.665    7.925 v hold413/X (sg13g2_dlygate4sd3_1)
    0.643    8.567 v hold414/X (sg13g2_dlygate4sd3_1)
    0.122    8.689 v u_hhe0/scan_in_6_buffer/X (sg13g2_buf_2)
    0.324    9.014 v u_hhe0/hold28061/X (sg13g2_dlygate4sd2_1)
   -0.324   slack (VIOLATED)

The pair's port budgets count from the mean clock arrival at its
registers. In the pair's own layout the engines are macros and count as no
sinks, so the budgets start at the clock edge itself. The view's hold arc
at a core chain's scan pin is 0.46 ns at the fast corner (0.10 ns for a
fabric chain), because the engine's insertion delay of 0.76 ns is longer
than its own path to the first flop. Hold repair at the pair fills that
arc and the split's latency with delay cells. In flat timing the same
budget starts at the mean arrival over both engines' registers (2.20 ns at
slow), so that latency is counted twice against setup.
The fix belongs in the pair's constraints or its flow, for example a
minimum input delay on the scan inputs equal to the engine's insertion
delay at the fast corner, so that the pair's hold repair aims where flat
timing does.

Results
=======

Flow figures are from the flow's own extraction, at the slow corner for
setup and the fast corner for hold. Clock figures come from
``make check-clocks`` and size figures from ``make check-size``.

=====================================  ==========  ==========
figure                                 route 3     route 4
=====================================  ==========  ==========
flow setup WNS (ns)                    +0.785      +0.780
flow hold WNS, fast (ns)               +0.097      +0.097
hold buffers of the ECO                344         90
nets routed again by the ECO           648         180
sign-off setup slack (ns)              +0.286      +0.336
sign-off hold slack (ns)               +0.082      +0.081
``clk_core`` insertion, slow (ns)      1.839       1.872
``clk_core`` skew, slow (ns)           0.509       0.453
``clk_core`` skew, fast (ns)           0.194       0.204
global route, tracks over the          217         359
adjusted capacity
router violations                      0           0
cell area (um2)                        1,311,067   1,323,545
utilization                            59.1%       59.4%
cells without buffers and ties         62,770      62,501
scan outputs unknown after reset       5           0
worst scan input setup slack (ns)      1.439       1.477
=====================================  ==========  ==========

The worst setup path of the flow runs from ``u_config.bus_addr[2]`` to
``u_config.answer_stimulus[17]`` (+0.780 ns), and sign-off finds the same
pair of units (``bus_addr[5]`` to ``answer_stimulus[17]``, +0.336 ns).

The timing group of sign-off (``signoff run signoff/hhe.toml --only
slack,electrical,clocks``) passes:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 231 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 512 s
    figures: period_ns=7.272 setup_slack_ns=0.33554 hold_slack_ns=0.081019

Own checks
==========

The pair was laid out again from the new views with ``make pair-final``
(4 threads, both variants, 172 s) before the flat and pin checks. Its own
final report still misses setup at ``ring_out_data[6]`` by 0.83 ns
(``r0``) and 0.87 ns (``mx``), for the same reason as the scan inputs: the
engine's clock to output of 4.57 ns is set against a budget that counts
from the bare clock edge.

=================  ======  =========================================================
check              result  figure
=================  ======  =========================================================
check-floorplan    pass    67 of 67
check-scan         pass    8 chains of 1,391 to 1,392 flops, 0 flush errors,
                           0 and 0 bits off after capture
check-xprop        pass    RTL and ``6_final.v``: 0 of 400 cycles with an unknown
                           control output, strobe out at cycle 103
check-flat r0      fail    slow setup -0.324 ns (total -1.122 ns), seam +3.302 ns
                           over 42 paths
check-flat mx      fail    slow setup -0.312 ns (total -1.399 ns), seam +3.296 ns
                           over 42 paths
check-liberty      pass    388 arcs at each corner, 0 outside the tolerance
check-clocks       pass    slow: ``clk_core`` 1.872 ns, skew 0.453 ns, ring
                           registers within 0.091 ns; fast: 0.760 ns, skew 0.204 ns
check-pins         pass    0 faults, 42 ring pin pairs, both variants meeting
check-size         pass    59.4%, ratio 1.500, 62,501 of 66,000 cells
=================  ======  =========================================================

Not checked
===========

The whole sign-off did not run on this layout, so DRC and LVS with the
kit's decks, antennas, the power grid and its drop, power and the
equivalence of the routed netlist with the RTL are open. The search for a
chain end that stays known looks one register deep, and the four-state
check on the routed netlist is what shows that the eight ends chosen here
hold. The floorplan numbers still come from the netlist of commit
``98e2068``.
