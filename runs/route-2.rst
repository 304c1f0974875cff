==========================================
Second routing of hhe, with the hold ECO
==========================================

These two runs rebuilt the layout of the first routing (RTL of commit
``ef8f688``, same floorplan and settings) on 2026-12-21 with 8 threads, to
clear what its sign-off left open. Both were then handed to
``signoff run signoff/hhe.toml --only slack,electrical,clocks``.

Scan inputs
===========

Sign-off's electrical check found four scan inputs wired straight to the
first flop of their chain. The netlist leaves ``scan_in`` unread, so those
ports had no port buffer, and the stitching tied the chain to the port
itself. The stitching now adds a ``sg13g2_buf_2`` beside such a port. In the
first rebuild (route 2) repair removed three of them again
(``scan_in[2]``, ``[3]`` and ``[4]``, the chains that begin with
``clk_fabric`` flops), so every chain's input buffer is now kept from
repair by ``dont_touch``. In route 3 every electrical item passes.

Hold ECO
========

Repair after global routing aims at 0.1 ns of hold, but the extracted wires
of route 2 took most of it back at the SRAM inputs. The flow's final report
gave +0.014 ns (``u_rate_n.ren_q`` into ``u_rate_n.u_macro``) and the fast
view -0.004 ns. The ECO runs after detailed routing on the routed database,
in place of the flow's metal fill step, which this block does not use. It
extracts the wires, repairs hold to 0.05 ns, routes again only the nets
whose pins changed or moved, and places the fill cells again.

.. code-block:: text

    worst slack min -0.003
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 344 hold buffers.
    eco: 648 nets to route again
    [INFO DRT-0198] Complete detail routing.
    worst slack min 0.097
    worst slack max 0.785

Detailed routing after the ECO is clean, and no antenna violation was found.

Results
=======

The flow's figures are on its own extraction, at the slow corner for setup
and the fast corner for hold. Sign-off extracts afresh and reads the
committed SDC in both modes.

===============================  ==========  ==========  ==========
figure                           route 1     route 2     route 3
===============================  ==========  ==========  ==========
flow setup WNS (ns)              +0.721      +0.626      +0.785
flow hold WNS, fast (ns)         +0.075      +0.014      +0.097
sign-off setup slack (ns)        +0.639      +0.565      +0.286
sign-off hold slack (ns)         +0.050      +0.042      +0.082
clock latency (ns)               1.85        1.79        1.83
clock skew (ns)                  0.20        0.26        0.26
port skew (ns)                   0.12        0.14        0.15
clock slew, typical (ps)         131         127         129
global route, tracks over the    230         249         217
adjusted capacity
router violations                0           0           0
cell area (um2)                  1,314,215   1,312,283   1,311,067
utilization                      59%         59%         59%
===============================  ==========  ==========  ==========

The sign-off lines of route 3:

.. code-block:: text

    FAIL  electrical   19 of 20 items passed, 228 s
            fail pending/*: nothing fails under the pending row hhe:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 228 s
            fail pending/*: nothing fails under the pending row hhe:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 504 s
            fail pending/*: nothing fails under the pending row hhe:clocks: remove the row
    figures: period_ns=7.272 setup_slack_ns=0.28642 hold_slack_ns=0.081687

Every item of the three checks passes. They fail only because the pending
list still names them, and those rows must go.

The ECO took 0.28 ns of setup at sign-off. The worst path of route 3 runs
from ``u_rate_n.rdata[8]`` to ``u_gate_m.inf_slope[16]`` (+0.286 ns): the read
register sits at the macro's pins and drives about 1 mm of wire into band A
(1.29 ns clock to output, then 1.07 ns in one buffer). In route 2 the worst
path was the SRAM read itself, ``u_solve_diag.u_macro`` to ``a_rdata[2]``
(+0.565 ns). Recovery from ``u_reset.core_clear`` is the next group, at
+0.65 ns in route 2.

Not checked
===========

DRC and LVS with the kit's decks, antennas at the SRAM pins beyond what the
LEF states, the power grid and its drop, power, and equivalence of the
routed netlist with the RTL. The floorplan numbers still come from the
netlist of commit ``98e2068``, whose cell area is 0.2% smaller than this one's.
