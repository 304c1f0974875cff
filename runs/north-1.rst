===================================================
First stack of two engines at their north edges
===================================================

In the chip the lower row of engines stands at R0 and the upper row at MX,
so the two rows meet along the engines' north edges. This run laid out
``hhe_north``, one engine of each row with nothing between them, and ran
the sign-off decks over it. The engine is that of release 1.0 (views in
``build/hhe/views``, GDS sha256 ``a9f7e9a3``). The layout was built with
``make north`` on the stock flow with the hooks in ``flow/hhe_north``, with
4 threads, on 2026-12-21 on top of commit ``540b7e3``.

Layout
======

``u_lower`` is placed at R0 and ``u_upper`` at MX directly above it. The
outlines share the line y = 1,549.8 um over the full width of 2,301.6 um,
with no gap, and the macro hook stops the flow if they do not. The margins
are those of the pair, so the side rows, the TopMetal1 straps and the
TopMetal2 pitch follow the same rules.

=====================  =========================================
item                   value (um)
=====================  =========================================
die                    2,333.28 x 3,099.6
core                   (4.80, 3.78) to (2,328.48, 3,095.82)
margin, west and east  15.84
margin, south, north   15.12
``u_lower``, R0        (15.84, 15.12)
``u_upper``, MX        (15.84, 1,549.8)
seam                   y = 1,549.8
TopMetal2              166 VSS and VDD pairs, VSS at 3.5 + 18.7k
TopMetal1 straps       pitch 39.935, side margins only
=====================  =========================================

Each copy has its own 220 ports, named after the engine's with the prefix
``lower_`` or ``upper_``, on the edge that its pins face: south for the
lower copy, north for the upper one, and the ring on the west and east
edges at the pins' heights. The rings of the two rows never meet in the
chip, and a top wire from the lower copy's east edge to the upper copy's
west edge would run 2.3 mm round the engines on Metal2 to Metal5, so the
ring stays on ports. Every port net is a 15 um wire with no cell on it.
The router left no violation and no antenna fault, and the flow took 69 s,
of which 15 s were the GDS merge.

Sign-off
========

``make north-signoff`` runs the command on the configuration
``signoff/hhe_north.toml``, which includes the pair's limits unchanged:

.. code-block:: text

    signoff run signoff/hhe_north.toml -j 8 -D views=... -D engine_report=... --only drc,lvs --out build/signoff-north

    PASS  lvs          10 of 10 items passed, 627 s
            note: black boxes, not checked inside: hhe (passed in build/signoff/hhe/report.json)
    PASS  drc          3 of 3 items passed, 661 s
            note: black boxes, not checked inside: hhe (passed in build/signoff/hhe/report.json)
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 2: the extra rules were run
            note: density was not checked
    SIGNOFF PARTIAL hhe_north (not signed off): 2 passed; not run: ...

==========================  =====================================================
figure                      value
==========================  =====================================================
DRC                         862 KLayout rules (main and extra), 0 markers
LVS                         8,922 instances, 442 nets, 442 ports, 0 opens,
                            0 shorts, 0 port faults, 0 faults at the macro edge
run time                    11 min 25 s with every core, 10 min 23 s with 4,
                            each with the flow's GDS merge (15 s) first
==========================  =====================================================

The first run was started without ``-j`` and took every core of the
machine. ``make north-signoff`` now passes 8, and a second run through it
with 4 gave the same verdict. The flow merges the GDS again on every call,
so each run read a new GDS file, while the DEF stayed the same byte for
byte (sha256 ``743fffd6``) in every rebuild.

The engine passed DRC and LVS on this GDS in its own run, so the decks read
it as a black box. They keep only those engine shapes on metal and well
layers that lie within 3 um of another engine or touch the top's own shapes
on that layer. Of the engines this leaves the 61 TopMetal1 stripes of each
copy, whole, since the top's TopVia2 stacks land on them. The stripe ends
face each other at least 6.30 um apart across the seam, VSS against VSS and
VDD against VDD, because MX keeps every x. The other layers lie too far
from the edge to be kept at all.

What the edge holds
===================

Nothing of the engine comes closer than 3.15 um to its north edge. The core
ends one row height (3.78 um) below the edge, and the top row's rail, the
fill cells and the SRAM edge cells end within half a micron of the core's
edge:

=========  ===============================================  =========  ============  ===========
layer      nearest shape                                    from edge  across seam   spacing
=========  ===============================================  =========  ============  ===========
TopMetal1  stripe ends on the SRAM grid's via stacks        3.15       6.30          1.64
Metal5     via stack pads at the stripe ends                3.47       6.94          0.21
Metal1     top row rail                                     3.56       7.12          0.18
Activ      fill cells of the top row                        3.63       7.26          0.21
Metal2, 4  SRAM edge cells                                  3.635      7.27          0.21
Metal3     via stack pads                                   3.68       7.36          0.21
NWell      SRAM edge taps                                   3.78       7.56          0.62, 1.8
GatPoly    cells of the top row                             4.08       8.16          0.18
=========  ===============================================  =========  ============  ===========

The other TopMetal1 stripes end at 3.56 um, and the top row's rail is VSS,
from x = 791.52 to 1,510.08 um, where no SRAM stands at the edge.
Distances are in um, and the spacing is the kit's rule for that layer (for
NWell, at equal and at different potential). There is no supply ring.
Every shape faces its own mirror image, so a supply shape faces the same
supply, and signal wires of the two copies stay more than 7 um apart.

Since the decks see so little of the engines here, the kit's main deck was
also run flat on a band 20 um each side of the seam over the full width
(``make north-seam``), and on the same band with the upper copy left out.
Both runs found markers only where the band is cut, twice as many with
both copies (12,938 against 6,469 in 11 rules, each on a cut line), and
none inside the band:

.. code-block:: text

    stack_seam_full.lyrdb: 0 markers inside the band, 12938 on its cut lines
    lower_seam_full.lyrdb: 0 markers inside the band, 6469 on its cut lines

The band check counts a marker as inside when all of it lies more than 0.5 um
from both cut lines. Given a band of 21 um for the cut of 20 um,
so that every cut marker falls inside, it fails as it must:

.. code-block:: text

    stack_seam_full.lyrdb: 12938 markers inside the band, 0 on its cut lines

Density
=======

The sign-off configuration leaves density out, as the engine's and the
pair's do. The kit's density deck was run on its own (``make
north-density``) over the stack and over one engine, side by side, in 39
and 19 minutes. Both fail the same rules, because the engine has no fill:
the global minimum of every metal from Metal1 to Metal5 (35%), of Activ
(35%) and of TopMetal1 (25%), and the minimum of 25% in 800 x 800 um
windows on Metal1 to Metal5. The stack adds no rule of its own, and its
TopMetal2 grid covers 53.6% of the die, so only the engine alone misses
TopMetal2.

=========  ===============  ===============  ========================  ===================
layer      global, engine   global, stack    worst window, engine      worst window across
                                                                       the seam
=========  ===============  ===============  ========================  ===================
Activ      34.48%           34.07%           passes                    passes
Metal1     28.31%           27.84%           21.99%                    21.63%
Metal2     15.16%           14.83%           8.37%                     7.97%
Metal3     17.13%           16.76%           8.47%                     8.03%
Metal4     19.02%           18.60%           13.65%                    12.10%
Metal5     11.88%           11.64%           7.68%                     7.04%
TopMetal1  5.80%            6.10%            no window rule            no window rule
=========  ===============  ===============  ========================  ===================

The worst window of each metal in the stack lies across the seam, 0.4 to
1.6 points below the worst of a lone engine. Such a window holds the top
350 to 750 um of the lower copy and the mirrored top of the upper one. On
Metal1, Metal2, Metal3 and Metal5 a lone engine is sparsest in the same
place, at its north edge between x = 800 and 1,600 um, and the seam puts
two such edges into one window. Of the failing windows, 137 are in the
stack and 60 in the engine, and 36 of the stack's lie across the seam. The
cure is the engine's own fill, on Activ, Metal1 to Metal5 and TopMetal1,
enough to bring each layer to its global minimum and the windows across
the seam, the sparsest, to 25%.

The seam sets one condition on that fill. A shape of the engine at a
distance d from its north edge faces its own mirror image 2d away, so the
fill must keep at least half of its fill-to-fill spacing from the edge. A
keep-out of 1.5 um on TopMetal1 (fill spacing 3 um) and 1 um on the other
layers covers every spacing of the kit's fill rules, and the fill then
also clears the other copy's wiring, which starts 3.15 um beyond the seam.

Not checked
===========

Timing, power, IR drop and every other check were left out, as was the
ring between the rows, which the chip does not have. The decks did not
look inside the engines, which their own run covers. The band check runs
the main deck alone, without the extra rules.
