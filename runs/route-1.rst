=====================
First routing of hhe
=====================

This run took the RTL of commit ``ef8f688`` from synthesis (64,625 cells,
11,131 registers, built for 5.963 ns) through placement, both clock trees,
repair at the slow and fast corners, global and detailed routing, fill cells
and GDS, on 2026-12-21 with 8 threads. The floorplan is the one of the
second placement (core 2,292.0 x 1,527.1 um). The whole flow took 155 s,
detailed routing 16 s of it. A trial before it (1a, on ``5a42f61``) had the
wrapper strips of the second placement and is quoted where it differs.

Clock tree
==========

The first trees were far off the limits: 37 levels, 2.5 to 3.9 ns of
insertion delay, 1.4 ns of skew and up to 1.34 ns of slew at a register.
The SRAM clocks came up to 1.8 ns after the registers that take their read
data, and hold repair then faced misses of 2.8 ns at the macro inputs.
Leaf buffers of ``sg13g2_buf_1`` drove 0.2 pF, about a millimetre of wire:

.. code-block:: text

     5    0.203    1.268    0.852    9.264 ^ clkbuf_leaf_720_clk_core/X (sg13g2_buf_1)
                   1.341    0.223    9.487 ^ u_state_vm.b_bm_q[6]$_DFF_P_/CLK

The cause was the unit regions. The detailed placer keeps every cell out of
a region that it does not belong to, and tree and repair buffers belong to
none, so all 2,591 clock buffers sat in the gaps between regions. The
regions now guide global placement only, and the hook after global
placement removes them. A second cause was the tree builder's own slew aim
of 84 ps at the slow corner, which gave the deep tree. The tree is now built
for 200 ps (about 120 ps at the typical corner), without a distance limit.

=========================  ==============  ==============
clock tree                 first build     this run
=========================  ==============  ==============
levels                     29 to 37        7 to 9
insertion, ``clk_core``    2.50 to 3.95    1.61 to 1.89
skew, ``clk_core``         1.44            0.28
slew at a register         1.34            0.20
clock wire (mm)            1,331           219
=========================  ==============  ==============

After routing and extraction the ``clk_core`` registers receive the clock
between 1.52 and 1.89 ns (mean 1.81) and ``clk_fabric`` between 0.64 and
0.67 ns. Every SRAM clock pin arrives 0.15 to 0.22 ns before the earliest
register that takes its read data.

Wrapper strips
==============

Each wrapper now has two strips: its read data registers in the 2 or 3 rows
just beyond the halo, and its other cells in 8 to 10 rows behind them. The
read data registers lie at most 28.6 um from their macro's pins, against
62.7 um with one strip. ``make check-floorplan`` passes all 67 checks.

Results
=======

Slack is at the slow corner for setup and the fast corner for hold, from the
flow's own timing (estimates up to global routing, extraction at the end),
with the flow's SDC.

============================  ==========  ==========  ==========  ==========  ==========
figure                        global      detailed    clock       global      final
                              placement   placement   tree        route
============================  ==========  ==========  ==========  ==========  ==========
setup WNS (ns)                -0.805      0.000       0.000       0.000       +0.721
setup TNS (ns)                -17.3       0           0           0           0
hold WNS, fast (ns)           -0.668      -0.691      +0.100      +0.100      +0.075
cell area (um2)               1,296,405   1,305,488   1,309,733   1,313,899   1,314,215
============================  ==========  ==========  ==========  ==========  ==========

Utilization is 59% throughout. Repair after the tree added 1,065 buffers and
2,612 hold buffers, and repair at global routing 329 buffers and 177 hold
buffers. The final worst setup path runs from ``u_hines.u_mul_factor.y[21]``
to ``u_hines.u_mul_update_d.product_q[33]`` (+0.721 ns), and the worst hold
path into ``u_solve_rhs.u_macro`` from ``a_din_q[30]`` (+0.075 ns).

Global routing used the adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above. It ends with 230 tracks over the adjusted capacity on 214 gcell
edges, all of which still have free tracks. The worst spot is at the west
end of row 3 near (778, 720) um, 105% of what detailed routing can fill.
Detailed routing finished clean (0 violations) and antenna checks found no
violation after global or detailed routing.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          245532        118156           48.12%             0 /  3 / 343
    Metal3          428990        157792           36.78%             4 /  0 / 80
    Metal4          711031        269956           37.97%             0 /  1 / 36
    Metal5          869594        229228           26.36%             1 /  0 / 18

Global placement
================

The flow's gate of -0.36 ns at global placement is missed. The figure is
taken before any sizing or buffering, and every path in it closes once
repair has run after global placement.

=====================  =========  ======  ===========================================================  ======
units                  endpoints  worst   path                                                         levels
=====================  =========  ======  ===========================================================  ======
``u_hines``            31         -0.805  ``u_mul_factor.product_q[9]`` to ``u_mul_factor.y[4]``        25
top to ``u_cond``      4          -0.526  ``down_gates[1][11]`` to ``u_m2_mul...product_q[23]``        18
``u_reset`` to         8          -0.387  ``core_clear`` to ``site_target[46]`` (recovery)             1
``u_config``
top to ``u_axi``       8          -0.327  ``s_axi_arvalid`` to ``rdata[16]``                           3
``u_seq`` to           7          -0.261  ``cell_pipe[36]`` to ``b_bm_q[31]``                           2
``u_solve_rhs``
=====================  =========  ======  ===========================================================  ======

The second stage of the solver's factor multiplier (25 levels) and the
product behind the second ``down_gates`` register (18 levels) are logic
depth. ``u_reset.core_clear`` drives the clear of every register in one
net, and ``u_seq.cell_pipe`` feeds the write ports of three memories about
1 mm apart.

Sign-off timing
===============

``signoff run signoff/hhe.toml --only slack,electrical,clocks`` read the
routed DEF:

.. code-block:: text

    OPEN  electrical   18 of 19 items passed, 196 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_in[4], scan_in[7]
    FAIL  slack        36 of 37 items passed, 197 s
            fail pending/*: nothing fails under the pending row hhe:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 440 s
            fail pending/*: nothing fails under the pending row hhe:clocks: remove the row
    figures: period_ns=7.272 setup_slack_ns=0.63897 hold_slack_ns=0.050426

Every timing item passed. Slack and clocks fail only because the pending
list still names them. The clock figures were 1.85 ns of latency, 0.20 ns
of skew, 0.12 ns of port skew and 131 ps of clock slew. The four scan
inputs without a buffer were fixed in the runs that followed (Second
routing of hhe, with the hold ECO, Scan inputs).

Not checked
===========

The power grid's drop, DRC and LVS of the GDS by the kit's decks, the
antenna ratios at the SRAM pins (the kit's LEF gives the macros no antenna
values), and equivalence of the routed netlist with the RTL. The slow and
fast SPEF of the views are the nominal extraction scaled by 1.11 and 0.89.
