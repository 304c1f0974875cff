=====================================
kaposvar-hhe engine specification
=====================================

The engine ``hhe`` advances 256 compartments of the Hodgkin-Huxley cable
equation by one time step each time a step strobe arrives on the event ring.
The compartments form eight neurons of 32 compartments each. Neuron n owns
compartments 32n to 32n+31, local index 0 is its root, and every parent has a
lower local index than its children (Hines order). The time step is 25 us of
neuron time (dt = 0.025 ms). With three gate pipelines a step must finish
within 1,100 cycles of ``clk_core`` at 137.5 MHz (8 us), three times faster
than real time. Two pipelines are accepted when the design synthesizes large,
and the step limit is then 1,250 cycles.

The chip places twelve copies in two rows of six. Ports and the register map
are in the interface document, "hhe interface". Floorplan, clock and power
plans are in the plan, "kaposvar-hhe plan". This document fixes the arithmetic,
the memory contents, the step schedule and the unit boundaries, because the
RTL must be bit-exact against the Python reference model of the engine.

Arithmetic
==========

Every quantity is a two's complement or unsigned integer. The real value is
the integer times the unit given in the table.

======================  =======  ========  ==========================================
quantity                bits     signed    unit of one LSB
======================  =======  ========  ==========================================
V (membrane voltage)    16       yes       1/256 mV (range -128 to +127.996 mV)
m, h, n (gates)         12       no        1/4096
table entry             16       no        1/65536
conductance (g, C/dt)   16       no        g_lsb = 40/4096 mS/cm2 (C/dt = 4096 at 1 uF/cm2)
reversal potential      16       yes       1/256 mV, the same as V
coupling a, sum of a    24       yes       g_lsb
d (diagonal)            24       yes       g_lsb
b (right-hand side)     24       yes       g_lsb x 1 mV
r (reciprocal of d)     24       yes       2^-30 / g_lsb, so r = 2^30 / d
f (elimination factor)  24       yes       2^-16 (a / d)
site stimulus s         24       yes       1/256 of a weight step
synaptic current        20       yes       g_lsb x 1 mV (one weight step)
======================  =======  ========  ==========================================

Two helper operations are used everywhere.

``rnd(x, k)`` divides x by 2^k and rounds to nearest, ties away from zero.
For x >= 0 it is ``(x + 2^(k-1)) >> k``, for x < 0 it is ``-((-x + 2^(k-1)) >> k)``,
and for k = 0 it is x.

``sat(x, w)`` clamps x to the signed w-bit range [-2^(w-1), 2^(w-1) - 1].
``usat(x, w)`` clamps x to [0, 2^w - 1].

A product ``P(a, b, k, w)`` is ``sat(rnd(a * b, k), w)``, and ``uP`` uses
``usat`` instead. Every product of the design is computed by the product
module ``hhe_mul`` with these semantics, or by ``hhe_mul_shift``, the same
product with a choice of two rounding shifts, which lets the back-substitution
share the elimination's multipliers. A sum written ``a (+) b`` is
``sat(a + b, 24)``, evaluated left to right exactly as written, because
saturation makes sums order-dependent.

Gate update
-----------

The gates use the voltage at the start of the step, V. The table address is
V's upper byte in offset binary and the fraction is the lower byte::

    addr = (V >> 8) + 128          # 0 .. 255, address 0 is -128 mV
    frac = V & 0xFF

Each rate table word holds four 16-bit entries: bits 15:0 steady state at the
address's voltage, bits 31:16 decay factor there, bits 47:32 steady state one
millivolt higher, bits 63:48 decay factor there. The host computes them as
``inf = alpha / (alpha + beta)`` and ``decay = exp(-dt (alpha + beta))`` from
the rate functions of the reference thesis, "Real-Time Brain Simulation on
Resource-Constrained FPGAs Using Neural Network-Based LUT Compression",
section 2.1.1, each scaled by 65536, rounded and clamped to 65535. For gate x
(m, h or n)::

    inf   = usat(inf0 + rnd((inf1 - inf0) * frac, 8), 16)
    decay = usat(dec0 + rnd((dec1 - dec0) * frac, 8), 16)
    y     = inf + rnd(((x << 4) - inf) * decay, 16)
    x'    = usat(rnd(y, 4), 12)

Conductance and matrix terms
----------------------------

The gate values here are the new ones (m', h', n'). The compartment's class
(0 to 3) selects seven coefficients: gNa, gK, gL (16 bits, unsigned), ENa, EK,
EL (16 bits, signed, units of V) and C/dt (16 bits, unsigned)::

    m2  = uP(m', m', 12, 12)        n2 = uP(n', n', 12, 12)
    m3  = uP(m2, m', 12, 12)        n4 = uP(n2, n2, 12, 12)
    m3h = uP(m3, h', 12, 12)
    gna = uP(gNa, m3h, 12, 16)      gk = uP(gK, n4, 12, 16)

    d = C/dt (+) gna (+) gk (+) gL (+) asum
    b = P(C/dt, V, 8, 24) (+) P(gna, ENa, 8, 24) (+) P(gk, EK, 8, 24)
          (+) P(gL, EL, 8, 24) (+) isyn

where asum is the compartment's sum of couplings from the topology memory
and isyn is its synaptic current (see Input sites). V is the voltage at the
start of the step.

Reciprocal
----------

``recip(d)`` gives r = 2^30 / d from a 256-entry seed table and one Newton
step. Its relative error is below 2^-14 for d below 2^16, and it is within one
unit of r above that, where r itself has fewer bits::

    if d < 128:  r = 2^23 - 1                       # also for d <= 0
    else:
        e    = position of the leading one of d     # 7 .. 22
        mn   = (d << (22 - e)) >> 7                 # 16 bits, bit 15 set, truncated
        idx  = (mn >> 7) & 0xFF
        seed = SEED[idx]
        p    = mn * seed                            # 32 bits
        t    = 2^32 - p
        y    = rnd(seed * t, 31)                    # 17 bits, at most 65536
        r    = sat(y << (14 - e), 24)   if e <= 14
        r    = rnd(y, e - 14)           if e > 14

    SEED[i] = (2^26 + (2i + 513)) // (2 (2i + 513))   # round(2^25 / (2i + 513)), 32800 .. 65408

Solve
-----

The matrix row of compartment i is ``d_i V_i - a_i V_p(i) - sum over children c of a_c V_c = b_i``.
Elimination runs within each neuron from local index 31 down to 0, and its
result is defined by this sequential order, whatever the hardware overlaps::

    for i = 31 .. 0:
        r_i = recip(d_i)
        if not root_i:
            f   = P(a_i, r_i, 14, 24)
            d_p = d_p (+) (-P(a_i, f, 16, 24))      # p = parent of i
            b_p = b_p (+) P(b_i, f, 16, 24)

A parent therefore takes its children's updates in descending child index.
Back-substitution runs from local index 0 up to 31::

    for i = 0 .. 31:
        s   = b_i                                   if root_i
        s   = b_i (+) P(a_i, V'_p, 8, 24)           otherwise
        V'_i = P(s, r_i, 22, 16)

d_i and b_i here are the values after every child's update. A non-root
compartment must have a parent index below its own local index. A tree that
breaks this rule gives unspecified voltages, but the engine still completes
the step within the step limit.

Spike rule
----------

A neuron's spike compartment is the compartment of that neuron with the spike
flag set in the topology memory. If several are flagged, only the one with the
highest local index is checked, and if none is flagged the neuron never
spikes. A spike is emitted when ``V < threshold <= V'`` (old and new voltage of
that compartment, threshold from the configuration, -10 mV = -2560 after
reset). The spike packet carries the instance id, the neuron number and the
step count of the step.

Input sites
-----------

Each of the 16 sites has two accumulation banks (16-bit signed, saturating),
a stimulus s (24 bits) and a target compartment (8 bits, from the
configuration). A synaptic packet for this instance adds its signed 16-bit
weight to the write bank of its site with ``sat(acc + w, 16)``, in ring order.
When a step starts, the banks swap, so the write bank of the previous
interval becomes the read bank, and each site's stimulus becomes::

    s' = clamp(s - rnd(s, 8) + 256 * acc_read, -32767 * 256, 32767 * 256)

after which the read bank is cleared. The shift decay is the one of the
reference thesis, section 6.2.2, with 8 fraction bits below the weight step
and the decay term rounded, so that a lone event of +1,000 or -1,000 decays to
below one weight step (magnitude of s below 256) and then stays at or below 127 in magnitude.
During the step, compartment c receives::

    isyn(c) = sum over sites k with target_k = c of rnd(s'_k, 8)

as an exact 20-bit sum (no intermediate saturation is possible), which enters
b as the last term above.

A strobe that is ignored (see below) neither swaps the banks nor decays s.

Memories
========

All eight memories keep their contents through every reset. Word layouts:

=================  =====================================  ===============================================
memory             macro                                  word
=================  =====================================  ===============================================
``u_rate_m/h/n``   RM_IHPSG13_1P_256x64_c2_bm_bist        inf0 15:0, dec0 31:16, inf1 47:32, dec1 63:48
``u_state_vm``     RM_IHPSG13_2P_256x32_c2_bm_bist        V 15:0, m 27:16, 31:28 zero
``u_state_hn``     RM_IHPSG13_2P_256x32_c2_bm_bist        h 11:0, n 23:12, 31:24 zero
``u_solve_diag``   RM_IHPSG13_2P_256x32_c2_bm_bist        d, then r, in 23:0; 31:24 sign extension
``u_solve_rhs``    RM_IHPSG13_2P_256x32_c2_bm_bist        b (updated by the children) in 23:0; 31:24 sign
``u_topology``     RM_IHPSG13_1P_256x64_c2_bm_bist        a 23:0, asum 47:24, parent 52:48, root 53,
                                                          class 55:54, spike flag 56, 63:57 zero
=================  =====================================  ===============================================

Every memory is addressed by the compartment index (rate tables by voltage).
The engine writes only the fields it owns: m, h, n and V are written with the
macro's bit mask, so the zero fields stay as the host wrote them. After a step
the solve memories hold r and the final b of every compartment, which the host
may read for debugging.

Every macro sits behind a wrapper (``hhe_sram_1p``, ``hhe_sram_2p``). Each
macro port has three request sources (0 cell update, 1 solve, 2 bus), and the
wrapper selects the one whose ``en`` is set, registers the request, drives the
macro, and registers the read data right at the macro's pins. A read requested
in cycle t returns its data on the wrapper's ``rdata`` in cycle t+3; a write
requested in cycle t is written at the end of cycle t+1. Wrapper assertions
fail when two sources request one port in the same cycle, and when both ports
of a two-port macro access one address in the same cycle with either of them
writing, because the macro has no collision handling.
Each macro's clock runs only in a cycle that carries a request, through
``hhe_clock_gate`` (see Memory pins).

Memory pins
-----------

Every macro pin is driven by a wrapper's request registers, which load at
every edge of the free ``clk_core``, or by a constant. At the pins of each
macro port, in every core cycle (cycle n ends with rising edge n, as in the
step schedule):

* MEN, WEN and REN are 000 (no request), 110 (a write) or 101 (a read), so
  WEN and REN are never high together and neither is high without MEN. In a
  cycle without a request, ADDR, DIN and BM are zero. Port B of a two-port
  macro only writes: B_REN stays low.
* The port's clock rises at edge n if and only if cycle n carries a request
  and the macro clocks are not held in cycle n, or ``scan_en`` is high in
  cycle n (the gates' test enable). The macro never sees an edge without a
  request, nor one while the clocks are held; a request in a held cycle is
  dropped.
* The hold spans the core clears and one cycle on either side. When
  ``rst_core_n`` is low at edge k and the ``clk_fabric`` register that closes
  the bus port (item 2 of Clocks and resets) is clear, let f be the first
  ``clk_fabric`` edge after k: that register sets at edge f, the clocks are
  held from cycle f+2 and the clears act from cycle f+3. With r the first
  edge from f+3 on at which the pin is high, the clears last through cycle
  r+1 and the hold through cycle r+2, so a one-cycle pulse holds cycles f+2
  to f+5. The register clears at the first ``clk_fabric`` edge after the
  hold. A core reset that finds it still set holds the clocks from cycle
  k+2, so one that starts before the hold has ended continues it without a
  gap; in every case the hold ends one cycle after the last cycle of the
  clears. With ``scan_mode`` high the hold comes the same way, although the
  clears then do not act.
* At every clock edge DLY is high and the BIST port is off (BIST_CLK,
  BIST_EN, BIST_MEN, BIST_WEN, BIST_REN low).
* The two ports of a two-port macro never access one address at one edge
  with either of them writing.

The testbench checks these rules at the pins of all eight macros in every
cycle, in the RTL and in the netlists. The checks sit in the simulation
models of the two kit macros, and they take the hold from a model of the
reset sequence that the testbench drives from the pins, not from the design.

Step schedule
=============

``hhe_seq`` runs these phases. The number of gate pipelines is the parameter
``GATE_PIPES`` of ``hhe``. The first synthesis gave about 68,000 cells with
three pipelines against the planned 33,000, and two pipelines come nearer the
plan, so the build uses two. Both give identical results. With two pipelines
the cell update takes 384 cycles plus its pipeline, because each pipeline
computes three gates for every two compartments.

===================  ====================================================================  ==============
phase                work                                                                  cycles
===================  ====================================================================  ==============
idle                 bus accesses to the memories are served                               --
start                strobe through the ring's input and middle stages, bank swap,          4
                     shadow load, first reads
cell update          256 compartments in order: gates, conductance, d and b                256 or 384 + pipeline
elimination          rounds of one slot per neuron, local index 31 down to 0               see below
back-substitution    rounds of one slot per neuron, local index 0 up to 31, spikes          256 + pipeline
===================  ====================================================================  ==============

Cycle n is the clock period that ends with rising edge n of ``clk_core``. A
strobe is at the ``ring_in_step`` pin in cycle n when the pin is high at edge
n, so the input stage holds it in cycle n+1 and the middle stage in cycle n+2.
The step is done in the cycle in which the last V write is requested (the
wrapper takes it at the end of that cycle). The step's length counts the
cycles from the strobe at the pin to that cycle, both included, and is at most
1,100 cycles for any topology with three gate pipelines, and at most 1,250
with two. With a length of L, a strobe at the pin L-3 cycles after the step's
own strobe reaches the middle stage in the done cycle and sets overrun, and one
a cycle later starts the next step. The sites take their new stimulus one a
cycle in the cell update, site k at edge n+4+k for a strobe at the pin at
edge n.

Elimination and back-substitution work in rounds. Each round gives each
neuron one slot, in neuron order, and a neuron's slot handles its next
compartment. Neuron j's slot is in cycle j + 1 of every round, so neuron 7's
slot is in cycle 8. A round whose compartments all have the previous
compartment as parent, or are roots, runs in 10 cycles, which is the length
of the elimination loop (subtraction 1, reciprocal 5, factor 2, update 2).
The child's d and b updates are then forwarded in a register of its neuron to
its parent's slot in the next round. Any other parent is read, updated and
written back in the solve memories, and a round that holds such an update
runs 16 cycles, because each slot then needs two reads and two writes on each
solve memory. Since both templates place the slots alike, a neuron's
successive slots are always 10 or 16 cycles apart, and an assertion checks
that the spacing never falls below the loop length. With three pipelines an
all-chain step takes about 890 cycles and an all-star step (every compartment
a child of the root) about 1,070. Two pipelines add 128 cycles to each.

Back-substitution forwards each new V in a register of its neuron, so a child
whose parent is the previous compartment never reads V through the memory.
Any other parent's V was written at least two rounds earlier.

Strobes
-------

A strobe is a cycle in which ``ring_in_step`` is high. When it reaches the
ring's middle stage the sequencer takes one of three actions:

* The engine is idle and run enable is set: the step starts. The banks swap,
  the working copies of the configuration are loaded from the written ones,
  and the sites update their stimulus.
* A step is running (from the cycle its strobe is in the middle stage through
  its done cycle): the strobe is ignored and the sticky overrun bit is set.
* Run enable is clear and no step is running: the strobe is ignored, nothing
  else happens.

Every strobe is forwarded on the ring whatever the action, with the ring's
latency of three cycles. A strobe two cycles wide is two strobes, so the
second sets overrun. Run enable has no shadow copy: each strobe tests its
current value, and a step already running completes when it is cleared.

Ring
====

The ring has three register stages: input (west pins), middle, output (east
pins). Every packet and strobe passes in exactly three cycles. Packets are 40
bits:

=========  ===============  ================================================================
bits       spike (01)       synaptic (10)
=========  ===============  ================================================================
39:38      01               10
37:34      source instance  destination instance
33:31      neuron           site 33:30
30:15      step count       29:16 zero
14:0       zero             weight 15:0, signed
=========  ===============  ================================================================

Kinds 00 and 11 are forwarded untouched. At the middle stage a valid
synaptic packet whose destination equals this instance's id is consumed: its
weight goes to its site and its slot leaves the stage idle. A slot that leaves
the middle stage idle takes the oldest spike of the 16-entry spike queue. A
spike found while the queue holds 16 entries at the start of that cycle is
dropped, even if an entry leaves in the same cycle, and sets the sticky
queue-drop bit. The spike packet's step count is the number of steps completed since the
core's reset before this one (the first step has count 0). A step's spikes
enter the queue in the order in which back-substitution finds them, by the
spike compartment's local index, then by neuron. A synaptic packet
consumed in the cycle of an accepted strobe goes to the bank that becomes the
write bank with that strobe, and is compared with the instance id that the
strobe loads. During a core reset the ring outputs no valid
packet and no strobe, and drops what arrives.

Configuration
=============

``hhe_config`` lives on ``clk_core`` under the core reset. Each configuration
register has a written copy, which the bus writes, and a working copy, which
the engine uses and which is loaded from the written copy when a step starts
(an accepted strobe only). A bus write that reaches the core in the cycle of
the load, or later, takes effect at the next accepted strobe. Run enable,
status and the step counter have no working copy. Reset values: all class
coefficients 0, every site target 0, threshold -2560, instance id 0, run
enable 0.

Clocks and resets
=================

``clk_fabric`` is ``clk_core`` divided by two at the chip's clock generator,
edge-aligned, so every rising edge of ``clk_fabric`` is a rising edge of
``clk_core``. Which core edges those are is not known to the block. Paths
between the clocks are timed as ordinary single-cycle paths.

The bus side talks to the core through a request level with a one-bit tag,
which the core echoes with the response, so that neither side needs to see a
pulse of the other. The core takes a request once when its tag differs from
the last one taken.

Both reset ports are synchronous and active low. Their sequencing (``hhe_reset``):

1. ``rst_fabric_n`` is captured by a ``clk_fabric`` register that clears the
   fabric logic. It clears only the bus protocol state.
2. ``rst_core_n`` is captured by a ``clk_core`` register, which holds its
   request until a ``clk_fabric`` register has sampled it, so a pulse of one
   core cycle is never lost. That ``clk_fabric`` register closes the bus port
   and ends every accepted transaction (SLVERR, reads return zero).
3. The core then closes every macro clock gate (a timed, synchronous
   path), and one core cycle later asserts the clears of the core logic.
   At release, the clears go first and the macro clock gates open one core
   cycle later. The memories therefore never see a clock edge while a clear
   changes their inputs.
4. The bus port opens again only after the core has left reset and has
   confirmed that no old request is pending, with the tags of both sides back
   at zero. The same confirmation is needed after a fabric reset, so a new
   request can't receive the answer of one made before the reset.

``scan_mode`` holds every internal clear inactive, in shift and capture alike,
so a scan pattern can't clear the core. ``scan_en`` drives the scan
multiplexers and the clock gates' test enables.

Unit boundaries
===============

Every unit is clocked by its own gate, and its request bundles are idle (all
zero) outside its phases. The wrappers select among the cell update, the
solve and the bus by their ``en`` bits, and ``hhe_seq`` guarantees that the
phases never overlap.

A memory request bundle is ``en``, ``we``, ``addr[7:0]``, ``wdata``, ``bm``
(a 1 writes that bit), with ``rdata`` three cycles later.

===================  =================================================================================
unit                 function and connections
===================  =================================================================================
``hhe_mul``          signed or unsigned product, ``rnd`` and ``sat`` per the parameters, pipelined
``hhe_mul_shift``    signed 24-bit product with two selectable rounding shifts
``hhe_gate``         one gate pipeline: V and x in, reads its rate table, x' out at a fixed latency
``hhe_cond``         gate powers, conductances, d and b; class coefficients from ``hhe_config``
``hhe_sites``        banks, stimulus update at the step start, isyn(c) at a fixed latency
``hhe_seq``          phase machine, strobe decision, cell update addresses and write-back alignment,
                     bus memory grant, clock gate enables, spike-compartment voltages for the solve
``hhe_hines``        elimination and back-substitution with forwarding, ``hhe_recip``, spike events
``hhe_ring``         ring stages, packet decode, spike queue, insertion at the middle stage
``hhe_config``       core side of the bus: takes requests, registers, working copies, status,
                     longest step since the last clear (STEP_CYCLES_MAX, release 1.1)
``hhe_axi``          AXI4-Lite slave on ``clk_fabric``, request level and tag, port closing
``hhe_reset``        reset capture and sequencing, scan bypass
===================  =================================================================================
