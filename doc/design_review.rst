=====================
hhe design review
=====================

The plan was read against the requirements independently of its writing.
Concrete cases were worked through it step by step (area and pins against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards), only faults that could be shown with a failing
case were kept, and the plan was then fixed. SR-1 to SR-6 are later cases,
found against the specification, that changed the design. SR-7 to SR-15
were found by the synthesis, layout, simulation and sign-off runs after the
plan. SR-16 to SR-19 were found when the release 1.1 change
(``STEP_CYCLES_MAX``) was read against the requirements and the interface
document before its patch was final, by simulating each case on the patched
RTL. SR-20 was found against the interface after release 1.2, with the
next strobe at the least spacing. They are all kept in the same form.

Names in the last column are runs of the top-level testbench unless they are
said to be a flow step or sign-off, or are our own checks (``check-*``).

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - In back-substitution of a chain, compartment 1 issues 8 cycles after
       compartment 0, but V(0) is written 12 cycles after its issue. Compartment
       1 reads the last step's V(0), or reads and writes one address of a
       two-port macro in the same cycle.
     - Each neuron forwards its new V in a register, and the loop is at most 8
       cycles. Any other parent's V was written at least two rounds earlier.
     - ``chains`` (V against the model every step), wrapper assertion on a
       read and a write of one address in one cycle
   * - DR-2
     - serious
     - With every neuron a star, each leaf slot needs four accesses to
       ``u_solve_diag``. In a round that mixes chains and stars, a forward at a
       fixed distance misses its parent and the update is lost.
     - Rounds are planned from parent indices read a round ahead, and a round
       with a memory update runs a fixed 16-cycle template. A forwarded d and b
       waits in its neuron's register until the parent's slot.
     - ``stars`` and ``mixed`` against the model, wrapper assertion of one
       request per port and cycle, the step length of ``stars`` at most 1,250
       with two gate pipelines (see SR-7)
   * - DR-3
     - moderate
     - After reset and before the first strobe the host writes ``u_rate_m``
       while the engine's clock is gated off. The write is lost or the bus
       hangs.
     - Each macro's clock gate opens for a phase that uses it and for a
       granted bus access.
     - ``memory`` (every memory written and read back before the first strobe
       and between steps), on RTL and netlist
   * - DR-4
     - moderate
     - A one-cycle core pulse on a core edge that is also a fabric edge is gone
       before the next fabric edge, and a request held for one fabric cycle is
       seen twice by the core.
     - Requests and responses cross as levels with a one-bit tag, and the core
       takes a request once when its tag changes. Status lives on
       ``clk_core``, so no pulse crosses between the clocks.
     - ``phase`` (``clk_fabric`` rising on even and on odd core edges)
   * - DR-5
     - serious
     - A class coefficient or site target written during a step reaches some
       compartments and not others. A topology word written as two halves with
       a strobe between them gives a negative diagonal and a false spike. The
       host has no safe window.
     - Configuration has written and working copies, and an accepted strobe
       loads the working ones. Run enable lets strobes pass unused. 64-bit
       words are staged and written whole, and memory accesses wait for the
       engine to be idle.
     - ``config`` (writes at random step cycles, applied at the next strobe by
       the model), ``memory``
   * - DR-6
     - serious
     - A read waits in the core when ``rst_core_n`` pulses. The request is
       cleared and ``s_axi_rvalid`` never rises. After a fabric reset the stale
       request is answered later as the next read's data.
     - Transaction state is kept on the fabric side, and requests are levels
       with a tag that the core echoes. A core reset ends every accepted
       transaction with SLVERR, and a fabric reset withdraws the request (see
       SR-3).
     - ``resets`` (each domain reset alone in mid-traffic, an access in the
       first cycle after each reset ends, responses within a time-out, data
       compared)
   * - DR-7
     - serious
     - A fabric reset alone clears the instance id and the class coefficients
       that the running core uses. Synaptic packets pass unconsumed, C/dt and g
       become zero, the matrix is singular and every neuron fires.
     - Configuration lives on ``clk_core`` under ``rst_core_n``. A fabric
       reset clears only the bus protocol state.
     - ``resets`` (``rst_fabric_n`` pulsed during a step, later steps equal to
       the model and packets still consumed)
   * - DR-8
     - moderate
     - A strobe two cycles wide, or one during a step, swaps the banks twice
       and starts a second step. Step counts then jump by two along the row.
     - A strobe during a step is forwarded and ignored and sets the sticky
       overrun bit. The model does the same.
     - ``strobes`` (strobes one cycle apart, a two-cycle strobe, a strobe at
       step cycle 500, overrun checked)
   * - DR-9
     - moderate
     - The decay s - (s >> 8) never moves s between 1 and 255. A +1,000 event
       sticks at 255 while a -1,000 event decays to 0.
     - The stimulus keeps 8 fraction bits below the weight step, the decay
       term is rounded to nearest, and the stimulus saturates at 256 times the
       largest weight.
     - ``decay`` (+1,000 and -1,000 on two sites over 3,000 steps)
   * - DR-10
     - serious
     - A ``clk_core`` register driving ``s_axi_awready`` launches at 7.272 ns
       and must settle by 14.544 - 7.3 - 0.44 = 6.804 ns, so it fails by about
       1 ns. A fabric copy of the core reset let a handshake complete a core
       cycle after the core had entered reset.
     - Every ``s_axi_*`` output is a ``clk_fabric`` register. The port closes
       before the core enters reset and opens only after the core has left it
       (see SR-4).
     - Sign-off timing of the bus ports at slow and fast, ``resets`` (a core
       reset during a write, no handshake after the reset is captured)
   * - DR-11
     - moderate
     - SRAM input hold needs 0.97 to 1.04 ns at the slow corner and 0.38 to
       0.40 ns at fast. Delay cells sized at fast leave slow about 0.15 ns
       short, and 650 to 960 delay cells were missing from the cell budget.
     - Hold is repaired with both corners loaded, and one delay cell is
       budgeted per driven macro input. The macros may instead be clocked
       earlier within the 0.6 ns skew limit.
     - Hold at slow and fast into every SRAM input after clock tree synthesis,
       in the flow and at sign-off
   * - DR-12
     - moderate
     - The row 4 gap (413 x 137 um, 333 um wide after halos) can't hold the
       AXI slave, the registers and the sequencer, 59,000 um2 of cells, and the
       plan's spine widths were wrong.
     - Only ``hhe_axi`` and ``hhe_seq`` stay at the spine's south end, and
       ``hhe_config`` moves to the south centre of band B. The widths are
       corrected to 331, 413 and 494 um.
     - Flow step: global placement with unit regions, cell area per region
       against the placement density, ``make check-floorplan``
   * - SR-1
     - serious
     - When a 10-cycle round follows a 16-cycle round, neuron j's slots lie
       16 - j cycles apart. For neuron 7 that is 9, one less than the
       elimination loop, so its forwarded update arrives a cycle late.
     - Neuron 7's slot is placed at cycle 8 of the 10-cycle round, and the
       solver asserts that a neuron's slots are at least 10 cycles apart.
     - ``mixed``, assertion in the solver
   * - SR-2
     - serious
     - During a core reset the asynchronous clears change SRAM inputs near a
       clock edge, which can corrupt memories that must keep their contents.
     - Every macro clock is stopped a core cycle before the clears assert,
       through a timed, synchronous path, and restarted a cycle after they
       release.
     - ``resets`` (memories compared after a core reset during the cell
       update), assertions in the reset unit
   * - SR-3
     - serious
     - After a fabric reset the one-bit tag starts again at zero, so a new
       read can match an old read's tag and receive its data.
     - The port stays closed until the core has confirmed that the old request
       is abandoned and both tags are zero.
     - ``resets``
   * - SR-4
     - serious
     - A one-cycle core reset on a core edge that is not a fabric edge is
       missed, or it resets the core while the port is still open.
     - ``rst_core_n`` is captured on ``clk_core`` and held until a
       ``clk_fabric`` register has sampled it. That register closes the port,
       and the core is reset after it.
     - ``resets``
   * - SR-5
     - moderate
     - Run enable had a working copy, so clearing it was loaded by the very
       strobe that it should have blocked, and that strobe started a step.
     - Run enable has no working copy. Each strobe tests its current value, a
       write acts before its response, and a running step completes.
     - ``config``, ``strobes``
   * - SR-6
     - moderate
     - Only ``scan_en`` held the resets inactive, so a scan capture cycle
       could clear the core.
     - ``scan_mode`` holds every internal clear inactive in shift and in
       capture.
     - ``resets`` (``scan_mode`` high stops a core reset), ``check-scan``
       (a capture with ``scan_mode`` high on the layout's netlist unloads the
       same bits as a run with every clear held off)
   * - SR-7
     - moderate
     - The first synthesis gave 68,007 cells and 10,910 registers with three
       gate pipelines, about twice the plan, and the planned outline could
       not hold them. With two gate pipelines the star step takes 1,205
       cycles, over the specification's limit of 1,100.
     - The outline is derived again from the synthesized area, and
       ``GATE_PIPES`` is 2. The step is inside the 1,250 cycles that the
       requirement accepts for two pipelines, which is now also the
       specification's goal.
     - ``stars`` (longest step), sign-off goal ``bench_max_step_cycles``
   * - SR-8
     - serious
     - The first placement missed the clock by 4.03 ns. A class coefficient
       register fed the whole gK x n^4 product and its rounding in one cycle
       (30 logic levels), and the new gate values crossed from band A to
       ``hhe_cond`` in one cycle over 0.6 to 1.2 mm of wire.
     - ``hhe_cond`` registers the selected class coefficients, every
       product of 16 x 12 bits or wider is split by a register, and every
       signal between the bands passes two plain registers.
     - Flow step: timing after placement, sign-off slack at slow and fast
   * - SR-9
     - serious
     - The unit regions stayed in place through detailed placement, which
       keeps every cell that belongs to no region out of all of them. The
       clock and repair buffers were pushed into the gaps between regions,
       up to 1 mm from their registers, and the tree came out 37 levels deep
       with 3.95 ns of insertion delay and 1.44 ns of skew.
     - The regions guide global placement only and are removed after it,
       and the tree is built for 200 ps of slew at the slow corner.
     - ``check-clocks`` (insertion and skew at slow and fast), sign-off
       clocks check
   * - SR-10
     - moderate
     - The mutants check simulates the RTL as its own front end reads it,
       and that reading got two constructs wrong: the indexed part-select that wrote the staging
       register, and the spike compartment capture, whose part-selects
       indexed by neuron lost the spike compartment of every neuron but 0.
       The testbench then failed with no mutant on, so no mutant could be
       judged.
     - Both are written with constant selects, the staging register by
       fixed halves and the capture by a compare per neuron. The logic is
       unchanged.
     - Sign-off mutants check, whose run with no mutant on passes
   * - SR-11
     - serious
     - The first layout of the pair found the ``ring_in_*`` pins loaded with
       up to 365 fF and the ``ring_out_*`` arcs slow (4.81 ns from the clock
       pin to ``ring_out_data[12]``). At the slow corner 29 of the 42 seam
       nets were over their capacitance limit, and ten output ports of the
       pair missed setup. The placer had pulled the ring's input and output
       stage registers inward.
     - Strips at the west and east ring pins hold the input and output
       stage registers during global placement. The port buffers in front
       of them still strayed (see SR-12).
     - Sign-off electrical and slack checks of ``hhe_pair``, ``check-flat``
   * - SR-12
     - serious
     - The flow buffers every port before global placement, and the
       timing-driven placer pulled the buffers towards their loads, up to
       1,075 um from their pins. A ``ring_in_*`` pin then carried up to
       366 fF of the engine's own wire, and the pair's seam nets reached
       552 fF and 3.4 ns of slew.
     - Each signal port's one cell is moved to its pin after global
       placement, and it and its net to the pin are kept from repair.
     - ``check-floorplan`` (one cell within 50 um of each port's pin),
       ``check-liberty`` (every ``ring_in_*`` pin at most 10 fF in all three
       views), sign-off electrical check of ``hhe_pair``
   * - SR-13
     - serious
     - ``hhe_pair`` has no registers, so its budgets counted from the bare
       clock edge. Its hold repair put about 2.6 ns of delay cells before
       each engine scan chain, and flat timing then missed setup on
       ``scan_in[4]`` and ``scan_in[5]`` by 0.32 ns.
     - The pair's constraints count each engine budget from the engines'
       register clock arrival, taken from the engine's sign-off run, and
       the pair's port nets get no buffer or delay cell.
     - ``check-flat`` (both variants, setup and hold at slow and fast),
       sign-off sdc and slack checks of ``hhe_pair``
   * - SR-14
     - moderate
     - The memory wrappers' and the solver's assertions were armed by
       registers that a random start could set, so every gate-level run of
       the pair failed at the first clock edges, before the resets had
       acted.
     - The checks start disarmed from an initial value, and a wrapper arms
       only once its macro clocks have been held at two edges in a row,
       which needs a core clear.
     - Sign-off gatesim of ``hhe`` and ``hhe_pair`` (three random starts
       and all ones, on both netlists)
   * - SR-15
     - moderate
     - The shift mode held ``scan_en`` at 1 and the functional mode at 0, so
       its tree was timed in neither, though capture follows its fall.
     - The shift mode leaves ``scan_en`` free and times it with the shift
       budget.
     - Sign-off slack in the shift mode (``scan_en`` to the farthest scan
       enable pin)
   * - SR-16
     - moderate
     - The interface said that, since a step completing with the clearing
       write counts after it, no step escapes both the value read before the
       write and the one read after it. A read answers from the register one
       cycle after its take and the clear acts at the write's take, at least
       ten core cycles later, so a step that completes in between is in
       neither value (10 of 51 trials with a read, a clear and a read around
       a step's end).
     - The sentence is withdrawn. The interface now states the window and
       how a monitor that must see every step avoids it (clear soon after
       ``STATUS`` shows no step running, or compare ``STEP_COUNT``).
     - ``max_clear`` (clears from three edges before to two after a step's
       end; a step that ends before the take is gone after the clear)
   * - SR-17
     - serious
     - The first patch changed only the RTL. The model and the cases
       ``memory`` and ``pair_memory`` still expected DECERR at 0x0018, so
       the release 1.0 testbench failed on the patched RTL.
     - The model, the case generator, the cases and the testbench are
       patched with the RTL (``eco/``). 0x001C replaces 0x0018 among the
       unmapped addresses, and the model test covers the new register.
     - ``memory``, ``pair_memory`` and the model tests on the patched copy;
       every case of the 1.0 testbench on the patched RTL
   * - SR-18
     - moderate
     - The same-cycle rule for a clear and a step's completion could not be
       placed from the ports, because the interface gave neither the edge at
       which a step completes nor the edge at which the core takes a write.
       A testbench could only sweep and watch the outcome flip.
     - The interface gives both: a step completes ``STEP_CYCLES`` edges after
       the strobe's sampling edge, and the core takes a write at the second
       ``clk_core`` edge after its handshake.
     - ``max_clear`` (fails unless clears land at each offset from two edges
       before to two after a step's end)
   * - SR-19
     - minor
     - The register row gave the access "ro, wc", and "wc" was defined
       nowhere, while the bus section says a write to a read-only field is
       ignored. A write of 0xFFFFFFFF after a step shows the conflict.
     - The access is wc, defined in the text: reads return the value, and a
       write of any data with any strobes clears it.
     - ``max_clear`` (clears with data 0, 0xFFFFFFFF and others, strobes 0,
       and the byte address 0x001B)
   * - SR-20
     - serious
     - A memory write to ``u_state_vm`` made 300 cycles into a step of a
       chain topology (L = 1,025), with the next strobe L-2 cycles after the
       step's own, was answered only after the next step, which used the old
       word. The grant needed the sequencer idle and no strobe in the ring's
       input or middle stage, and at L-2 or L-1 the engine is idle only while
       the next strobe sits there, so in a run at the least spacing a waiting
       access was never served.
     - Release 1.3 also grants in the done cycle and drops the input-stage
       term, as an ECO (plan, section Release 1.3 memory grant). The
       interface gives the cut-off in port terms (F <= n-2).
     - ``memory`` sections 9 to 15 (fail on release 1.1's RTL: the L-2, L-1,
       L-3 then L-2, cut-off and five-step sections)

Two concerns could not be shown as faults and stay in the plan's risks: the
clock tree's insertion delay, which would reach 2.8 to 3 ns with two clock
gates in series and is the reason the gates are one level deep, and the star
step, which leaves 45 of the 1,250 cycles with two gate pipelines.

Release 1.1 cases
=================

Each case of the release 1.1 change was worked on the patched RTL by
simulation at both phases of ``clk_fabric``. Those that passed are listed
here with the test that now covers them.

===============================================  ================================================
case                                             covered by
===============================================  ================================================
clearing write and step completion in one cycle  ``max_clear`` (offsets -2 to +2 all hit, with
                                                 and without a larger value held)
core reset alone in mid-traffic                  ``max_resets`` (reset in a step with a register
                                                 read and a memory read in flight, and between
                                                 steps)
fabric reset alone in mid-traffic                ``max_resets`` (steps inside and across a fabric
                                                 reset are counted, a longer value is kept)
access in the first cycle after a core reset     ``max_first`` (read and clear, value 0)
access in the first cycle after a fabric reset   ``max_first`` (read and clear, value kept)
read path at the fabric clock                    ``max_reads`` and ``max_reads_odd`` (both phases,
                                                 back to back with 16 neighbouring addresses and
                                                 random reads, ready delays 0 and 2)
every case of release 1.0                        all 11 earlier runs, which read 0x0018 after each
                                                 step and compare it with the steps measured
each engine of the pair, cleared by a write to   ``pair_steps`` section 6 (each bus port reads
0x0018                                           zero after a write to 0x0018 with no step
                                                 running)
===============================================  ================================================

One mutant of the new logic can't be killed: a compare of ``>=`` in place
of ``>`` writes an equal value again, which no port can see.

The pair's bench first left the clear unchecked: its model has no step
lengths, so it read 0x0018 without comparing, and a mutant that cleared the
register on every write but its own survived the pair's draw in the
release run 1.1. The pair's ``pair_steps`` run now reads zero after each
clearing write with no step running, and the mutant fails it (run record
"Release run 1.1"). A write to another register that cleared it as well
would still pass the pair's bench, since a cleared register reads zero
there too; the engine's bench, which knows every step's length, fails it
(tried on a copy of the patched RTL with that change: its runs ``phase`` and
``max`` fail, and the pair's ``pair_steps`` fails on the mutant above).

Release 1.3 cases
=================

Each way in which the new grant could still let an access wait through a
step, or let it meet an engine access, has a check below. The three mutants
of the grant rule that the other runs pass were each tried on a copy of the
repaired RTL, and the ``memory`` run fails for every one.

===============================================  ================================================
case                                             covered by
===============================================  ================================================
write and read during a step, next strobe at     ``memory`` sections 11 and 12 (answered by
L-2 and at L-1                                   the next done cycle, the next step's state and
                                                 the read's word against the model)
an overrun strobe in the done cycle, the next    ``memory`` section 13
one a cycle later
the cut-off, handshakes at n-3 to n              ``memory`` section 14
five steps at L-2 with an access waiting in      ``memory`` section 15 (each answered by the
each                                             next done cycle, reads of that step's values,
                                                 the final state against the model)
no step stretches                                ``memory`` holds every STEP_CYCLES to L from
                                                 section 10 on
a grant that meets an engine access              the memory wrappers' assertion that one source
                                                 requests a port at a time, in every run (a
                                                 mutant that ignores the middle-stage strobe
                                                 fires it)
mutants: done-cycle term dropped, input-stage    ``memory`` (sections 11, 13 and 15; 14; 13)
strobe blocking while idle, overrun strobe
blocking in the done cycle
===============================================  ================================================

One mutant of the grant logic survives the engine's draw: the gap counter
held at zero. The bus port takes one transaction at a time, so grants are
at least 12 core cycles apart and the gap never holds one, as for the pair's
mutant 91 in the run record "Memory pin checks, gate-level starts and the
mutant checks".

Release 1.2 cases
=================

Release 1.2 adds fill to release 1.1's routed layout. Each way in which
fill can break a block that is right without it has a check below, and
each of our own checks was seen to fail once. The checks of the pair and
of the north stack by the sign-off command did not end in the release run
of release 1.2 (run record "Release run 1.2"), so the cases that name
``hhe_north`` or the pair's density are not yet covered by a finished run;
the band check across the north seam and the engine's own checks did run.
A later run of the levels one at a time (run record "The pair and the
north stack on the filled engine") passed every check of both pair
variants but DRC and their open rows, and ended DRC in neither. A run
of ``r0``'s DRC alone with every time-out tripled (run record "The pair
r0's DRC on the filled engine") then ended open on one tool row alone,
markers inside the kit's SRAM cell, with the density rules clean over the
pair, and a run of ``mx``'s DRC alone (run record "The pair mx's DRC on
the filled engine") ended the same way. The cases that name
``hhe_north`` stay uncovered.

===============================================  ================================================
case                                             covered by
===============================================  ================================================
fill too close to the outline, breaking spacing  the fill stage's own check of every shape
across a seam with an abutted copy               against the outline band (it stopped the first
                                                 run, which left fill 0.32 um from the outline);
                                                 DRC and density across the north seam
                                                 (``hhe_north``) and the flat band check
fill inside an SRAM's obstruction (a short)      the stage's query of each SRAM's obstructed
                                                 layers and its check of what stays; sign-off
                                                 DRC and LVS of the engine
fill touching a wire, pin or grid stripe         sign-off DRC (the kit's fill-to-metal rules)
                                                 and LVS of the engine
fill that moves a cell or a wire                 ``make fill-unchanged`` (the filled DEF against
                                                 the ECO's under it, line for line outside
                                                 FILLS); sign-off's frozen table against release
                                                 1.1 (pins, clock tree; goals of the ECO's own 3
                                                 added, 1 removed, 0 moved or resized and 10
                                                 rerouted)
fill's coupling on the tightest paths            ``make fill-timing`` before and after the fill,
                                                 both modes, slow and fast (the first fill took
                                                 the compare of ``STEP_CYCLES_MAX`` to -0.096 ns,
                                                 so the ECO's nets keep clear of fill); its table
                                                 script fails on a log that lacks a result
a sign-off extraction that leaves fill out       the SPEFs of the sign-off extraction with and
                                                 without fill compared (the same byte for byte);
                                                 the views and ``make fill-timing`` use the
                                                 router's extraction, which counts it
Activ fill against a cell's devices              sign-off DRC (the kit's Activ fill rules in its
                                                 main deck)
density on the engine alone, in the pair and     the kit's density rules in sign-off, with
across the north seam                            ``density = true`` in all three configurations
two hand-offs of one commit that differ          ``scripts/gds_dates.py --check`` (fails on a
                                                 file with the run's dates, and on a cut file);
                                                 two hand-offs from clean clones compared file by
                                                 file
===============================================  ================================================
