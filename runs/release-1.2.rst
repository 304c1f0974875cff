=================
Release run 1.2
=================

The release run of release 1.2 is one ``make signoff`` on a clean clone of
commit ``e3f19c0`` with an empty ``build/``, started on 2026-12-22 at 15:31
(8 threads for the engine's flow, 4 for the pair's, 3 for each level's
sign-off). It rebuilt the release 1.0 layout and the ECO of release 1.1,
added the fill of release 1.2 (``make fill``), ran the sign-off command on
the filled engine, the pair's arrival check, the density figures, the
timing before and after the fill, the band check across the north seam,
our own checks, the hand-off and the checks of the released files. Its
last steps, the sign-off of both pair variants and of the north stack, had
not ended when the session's time ran out: the run was stopped during the
pair ``r0``'s decks, so the run is incomplete and release 1.2 is not
released. In the table of runs it is ``release-1.2``.

=======================  ================================================================
step                     result
=======================  ================================================================
release 1.0 layout       rebuilt byte for byte (DEF sha256 ``4ffe6755``)
release 1.1 layout       rebuilt byte for byte (DEF sha256 ``0a72eb11``)
release 1.1 LEF          release 1.0's byte for byte (sha256 ``4bd42035``)
release 1.2 LEF          release 1.0's byte for byte (sha256 ``4bd42035``)
``make fill-unchanged``  pass: 1,591,965 DEF lines outside FILLS the same, 710,893 fill
                         shapes added
``hhe_fill``             SIGNOFF OPEN: 28 passed; open: drc (TM2.c), goals
                         (nets_rerouted), both pending tool rows; without ``--release``
pair arrivals            largest difference 0.007 ns (``clk_fabric``, slow), within 0.010
``make fill-density``    exit 0 (figures below)
``make fill-timing``     exit 0 (table below)
``make north-seam``      0 markers inside the band, with both copies and with the lower alone
own checks               all eight pass (exit 0)
hand-off                 made (exit 0); the manifest names commit ``e3f19c0``
hand-off checks          Liberty and pin checks on the released files pass (exit 0)
``hhe_pair`` ``r0``      not ended: stopped at 17:06 in its decks when the session's time
                         ran out; by then 19 checks had passed, and electrical
                         (port_buffers) and lvs (inside/hhe) were open on their tool rows
``hhe_pair`` ``mx``      not run
``hhe_north``            not run
=======================  ================================================================

The filled engine
=================

Sign-off of ``signoff/hhe_fill.toml``, plain (its two tool rows keep it
from the release bars): setup +0.135 ns at the slow corner, hold +0.073 ns
at the fast corner, power 55.194 mW, 61,422 timed endpoints, record 15 of
15 within 2%. The figures are release 1.1's, since the sign-off extraction
leaves the fill out (run record "Metal fill of the engine"). Its DRC passes
but for TopMetal2's global minimum (TM2.c), and LVS passes 11 of 11 items
with the fill in the GDS. The frozen table against release 1.1 reports 0
changes in netlist, placement, base layers, clock tree and pins; its goal
``nets_rerouted`` reads 1, which ``make fill-unchanged`` shows to be the
FILLS section alone. Both tool rows were tried again with the command's
version 1.6d and fail as before.

Timing before and after the fill
================================

``make fill-timing``: the router's extraction, which counts the fill, of
release 1.1 and of release 1.2, timed in sta at the slow and fast corners
(RC scaled 1.11 and 0.89), both modes.

=====  ======  =====  ===========  ==========  ======  =========================================
mode   corner  check  before (ns)  after (ns)  change  worst endpoint after the fill
=====  ======  =====  ===========  ==========  ======  =========================================
func   slow    setup  +0.096       +0.081      -0.015  u_config.step_cycles_max[8]$_DFFE_PP0P_/D
func   fast    setup  +2.536       +2.512      -0.024  u_axi.rresp[0]$_DFFE_PP0P_/SCD
func   slow    hold   +0.218       +0.235      +0.017  u_solve_diag.u_macro/B_DIN[17]
func   fast    hold   +0.089       +0.096      +0.007  u_rate_h.u_macro/A_DIN[5]
shift  slow    setup  +4.613       +3.740      -0.873  u_gate_m.decay[11]$_DFF_P_/SCE
shift  fast    setup  +14.255      +13.936     -0.319  u_axi.req_wdata[6]$_DFFE_PP_/SCE
shift  slow    hold   +0.218       +0.235      +0.017  u_solve_diag.u_macro/B_DIN[17]
shift  fast    hold   +0.089       +0.096      +0.007  u_rate_h.u_macro/A_DIN[5]
=====  ======  =====  ===========  ==========  ======  =========================================

The pair's flat check (own check, views of the filled engine; the flat
timing reads the views' parasitics, which count the fill):

=======  ======  ===========  ==========  ================  ===============
variant  corner  setup (ns)   hold (ns)   seam setup (ns)   seam hold (ns)
=======  ======  ===========  ==========  ================  ===============
``r0``   slow    +0.081       +0.235      +5.053            +0.972
``r0``   fast    +2.440       +0.066      +6.253            +0.357
``mx``   slow    +0.081       +0.235      +5.044            +0.983
``mx``   fast    +2.447       +0.066      +6.244            +0.368
=======  ======  ===========  ==========  ================  ===============

Against release 1.1 (``release-1.1``: r0 slow setup +0.096, hold +0.018
at the fast corner), the flat setup fell by 15 ps with the fill, and the
fast hold reads +0.066 ns.

Density
=======

``make fill-density`` (each layer's share of the die and of 800 um windows;
the kit's density rules judge them in sign-off):

==========  ===========  ==============  ===========  =============  ===============
layer       engine, die  engine, lowest  north, die   north, lowest  across the seam
                         window                       window         lowest window
==========  ===========  ==============  ===========  =============  ===============
Activ       36.45%       33.30%          36.00%       33.02%         33.02%
Metal1      42.96%       41.15%          42.15%       39.89%         39.89%
Metal2      37.01%       32.02%          36.17%       31.38%         37.01%
Metal3      39.47%       31.29%          38.57%       30.64%         36.57%
Metal4      44.61%       31.76%          43.60%       31.46%         40.00%
Metal5      47.44%       36.92%          46.38%       36.17%         46.96%
TopMetal1   45.36%       45.02%          44.75%       43.60%         44.79%
TopMetal2   0.00%        0.00%           53.56%       53.40%         53.44%
==========  ===========  ==============  ===========  =============  ===============

The sign-off command's density check on the engine fails only TM2.c
(TopMetal2, the chip's layer). On the north stack it was not reached in
this run.

Hand-off
========

The manifest names commit ``e3f19c0``. ``hhe.gds`` has sha256
``65654f0d``, the same as the hand-offs made from clean clones of commits
``3b947b1`` and ``001fcbd`` earlier on the same day, whose other files
matched each other byte for byte too; the GDS dates are fixed by
``scripts/gds_dates.py``. The LEF is release 1.0's (``4bd42035``).

The pair and the north stack
============================

With the filled engine's run OPEN, the pair and the stack can't take the
engine as a clean black box: their decks read both engines flat, and the
kit's extra rules run on them, since the pair and the stack hold fewer
than 10,000 cells of their own. One such part alone took over 11 GB and
ran for more than an hour on the pair. A separate run of the pair ``r0``'s
DRC alone (``--only drc``, 3 cores) started at 14:35 was still in the
extra rules' sixth part when it was stopped at 17:06, after 151 minutes.
In the release run, the pair ``r0`` passed size, structure, equiv, rtl,
crossings, antenna, placement, grid, parasitics, corners, slack, routing,
design, clocks, constrained, exceptions, sdc, macros and power before it
was stopped; its DRC, bench, coverage, mutants, gatesim, IR, levels and
record had not reported. Their LVS can't look into the engine for the same
reason (pending tool rows ``hhe_pair:lvs:inside/hhe`` and
``hhe_north:lvs:inside/hhe``); the pair's own 8,110 instances, 400 nets and
336 ports compared clean in a run of its LVS alone.

An earlier release run of commit ``001fcbd``, on a machine since replaced,
ran the three levels side by side; there the extra rules ran out of memory
in each level's DRC, and its logs were lost with the machine. Its pair
``r0`` gave setup +1.262 ns and hold +0.072 ns, the figures that run
``pair-fill-record`` then recorded.

What stays open
===============

* The pair's and the stack's sign-off on the filled engine: not completed
  (decks running flat over the engines, several hours a level).
* ``hhe_fill`` drc TM2.c and goals nets_rerouted: tool rows.
* Sign-off's extraction leaves the fill out; ``make fill-timing`` stands in.
