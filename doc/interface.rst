=====================
hhe interface
=====================

This is what the chip and its host see of ``hhe``: the ports, the registers
and memory windows on the AXI4-Lite port, and the outcome wherever the bus,
the ring and the engine meet on one address or resource. Arithmetic and the
step schedule are in the engine specification, "kaposvar-hhe engine
specification".

Ports
=====

=====================  ===  =====  ============  ==========================================
port                   dir  width  clock         use
=====================  ===  =====  ============  ==========================================
``clk_core``           in   1                    engine clock, 137.5 MHz
``clk_fabric``         in   1                    bus clock, ``clk_core`` / 2, edge-aligned
``rst_core_n``         in   1      clk_core      synchronous reset of the engine, active low
``rst_fabric_n``       in   1      clk_fabric    synchronous reset of the bus side, active low
``ring_in_data``       in   40     clk_core      ring packet from the west neighbour
``ring_in_valid``      in   1      clk_core      packet valid
``ring_in_step``       in   1      clk_core      step strobe
``ring_out_data``      out  40     clk_core      ring packet to the east neighbour
``ring_out_valid``     out  1      clk_core      packet valid
``ring_out_step``      out  1      clk_core      step strobe, three cycles after ``ring_in_step``
``s_axi_awaddr``       in   16     clk_fabric    write address (byte address)
``s_axi_awvalid``      in   1      clk_fabric
``s_axi_awready``      out  1      clk_fabric
``s_axi_wdata``        in   32     clk_fabric
``s_axi_wstrb``        in   4      clk_fabric
``s_axi_wvalid``       in   1      clk_fabric
``s_axi_wready``       out  1      clk_fabric
``s_axi_bresp``        out  2      clk_fabric
``s_axi_bvalid``       out  1      clk_fabric
``s_axi_bready``       in   1      clk_fabric
``s_axi_araddr``       in   16     clk_fabric    read address (byte address)
``s_axi_arvalid``      in   1      clk_fabric
``s_axi_arready``      out  1      clk_fabric
``s_axi_rdata``        out  32     clk_fabric
``s_axi_rresp``        out  2      clk_fabric
``s_axi_rvalid``       out  1      clk_fabric
``s_axi_rready``       in   1      clk_fabric
``scan_en``            in   1      both          scan shift enable, clock gate test enable
``scan_mode``          in   1      both          holds the internal resets inactive
``scan_in``            in   8      both          chain inputs
``scan_out``           out  8      both          chain outputs (driven after scan insertion)
=====================  ===  =====  ============  ==========================================

Every ``s_axi_*`` output is driven by a ``clk_fabric`` register and every
``ring_out_*`` output by a ``clk_core`` register. In functional use
``scan_en`` and ``scan_mode`` are held low.

The bus
=======

The slave takes one transaction at a time. A write needs both its address and
its data: ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle
when both valids are high and the port is free. A free port takes a request
at the second ``clk_fabric`` edge at which its valids (both, for a write)
are high. When a read and a write are
waiting at once, the write is taken first. The response stays valid until the
master takes it. Bits 1:0 of an address are ignored.

``bresp`` and ``rresp`` are OKAY (00) for every mapped address, DECERR (11)
for an unmapped one (reads return zero, writes change nothing), and SLVERR
(10) for a transaction that a core reset ended (reads return zero). A write to
a read-only field is ignored with OKAY. ``s_axi_wstrb`` selects the bytes
written in registers and memories alike.

Registers
=========

A register access is answered within 3 ``clk_fabric`` cycles of its
handshake, also while a step runs. Fields marked
"next step" have a written copy (which reads return) and a working copy that
is loaded when a step starts.

=======================  ========  ======  ==========  ===========================================================
address                  field     access  reset       use
=======================  ========  ======  ==========  ===========================================================
0x0000 CTRL              0         rw      0           run enable; each strobe tests the current value
0x0004 STATUS            0         ro      0           busy: a step runs
\                        1         w1c     0           overrun: a strobe arrived while a step ran
\                        2         w1c     0           queue drop: a spike was lost to a full spike queue
0x0008 STEP_COUNT        15:0      ro      0           steps completed since the core's reset
0x000C STEP_CYCLES       15:0      ro      0           length of the last completed step, strobe pin to last V
0x0010 INSTANCE          3:0       rw      0           instance id (next step)
0x0014 THRESHOLD         15:0      rw      0xF600      spike threshold in units of V (next step)
0x0018 STEP_CYCLES_MAX   15:0      wc      0           added in release 1.1: the largest STEP_CYCLES of the steps
                                                       completed since the core's reset or the last write to this
                                                       address; a write of any value clears it (OKAY)
0x0100 + 32k + 4j        15:0      rw      0           class k (0..3) coefficient j (next step): j = 0 gNa,
                                                       1 gK, 2 gL, 3 ENa, 4 EK, 5 EL, 6 C/dt (j = 7 unmapped)
0x0200 + 4k              7:0       rw      0           target compartment of site k (0..15) (next step)
0x0280 + 4k              23:0      ro      0           stimulus s of site k, sign-extended to 32 bits
=======================  ========  ======  ==========  ===========================================================

Unused bits read as zero. An event that sets a sticky status bit in the same
cycle as a write of one to that bit leaves it set.

``STEP_CYCLES_MAX`` (added in release 1.1) lets a monitor show that no step
of a run exceeded the step bound, however seldom it polls. Its access, wc,
means that reads return the value and that a write of any data with any
strobes clears it and is answered OKAY. When a step completes, its length
(the value that ``STEP_CYCLES`` takes at the same clock edge) replaces the
register if it is larger. The core's reset clears the register. A fabric
reset alone leaves it: it resets only the bus side, while the engine and its
steps run on, so the register still covers every step since the host last
cleared it, including those that ran while the bus side was in reset.

A step completes at the ``clk_core`` edge that is ``STEP_CYCLES`` cycles
after the edge at which the strobe is at the ``ring_in_step`` pin (edge n). The core takes a
register write at the second ``clk_core`` edge after the ``clk_fabric`` edge
of its handshake (``awvalid`` and ``wvalid`` with both readies), when no other
request is waiting in the core. A step that completes at the edge where the
core takes the clearing write counts as after the write, so the register then
holds that step's length. A read is answered from the register one
``clk_core`` cycle after the core takes it. A step that completes after a
read of the register and before the clearing write that follows it is in
neither value. A monitor that must see every step therefore reads and clears
the register soon after ``STATUS`` shows that no step is running (a step takes
over 1,000 cycles), or reads ``STEP_COUNT`` before the read and after the
write to find a step that fell between.

Before release 1.1 the address was unmapped (DECERR).

Memory windows
==============

========  ================  ==========  ===============================================
base      memory            word size   address of word w
========  ================  ==========  ===============================================
0x2000    ``u_rate_m``      64          low half 0x2000 + 8w, high half 0x2000 + 8w + 4
0x2800    ``u_rate_h``      64          the same from 0x2800
0x3000    ``u_rate_n``      64          the same from 0x3000
0x3800    ``u_topology``    64          the same from 0x3800
0x4000    ``u_state_vm``    32          0x4000 + 4w
0x4400    ``u_state_hn``    32          0x4400 + 4w
0x4800    ``u_solve_diag``  32          0x4800 + 4w
0x4C00    ``u_solve_rhs``   32          0x4C00 + 4w
========  ================  ==========  ===============================================

A 64-bit word is written whole. A write to a low half only fills the low half
of a staging register. A write to a high half fills the staging register's
high half (the bytes that ``wstrb`` selects) and then writes all 64 bits of it
to that word, even with no strobe bit set, so the host writes the low half
first. The four 64-bit memories share the one staging register. Reading either half reads the memory. The staging
register is cleared by a core reset, and a fabric reset leaves it as it is.

Memory accesses wait while a step runs and are served once the step is done,
so a step never stretches. An access that waits through a step is served in
the cycle after the step's done cycle, before the first memory access of
any later step, whatever the spacing of the strobes, so no access waits
longer than one step. A low-half write of a 64-bit window touches only
the staging register and is answered at once, also during a step. Bytes of a
high-half write that ``wstrb`` leaves out come from the staging register, not
from the memory word. With the handshake of a memory access at
``clk_fabric`` edge F and a strobe that starts a step at the ``ring_in_step``
pin at edge n, an access with F <= n-2 completes before the step and a later
one waits for it, when no other access is waiting in the core. A read made
during a step therefore returns the value after that step, and a write made
during a step is seen by the next one, also when its strobe follows at the
least spacing (L-2 cycles after the step's own, with L the step's length).

Where requests meet
===================

===============================================  =================================================================
case                                             outcome
===============================================  =================================================================
memory access during a step                      waits; served in the cycle after the last V write of the step,
                                                 before the next step's first memory access
read of a STIMULUS register in the first 20      the old or the new s
cycles of a step
configuration write and accepted strobe          a write that the core takes in the strobe's load cycle or later
                                                 takes effect at the next accepted strobe
run enable write and strobe                      the core's run enable changes before the write's response;
                                                 a strobe in the middle stage in a later cycle sees the new value
run enable cleared during a step                 the step completes
strobe while a step runs                         forwarded, ignored, overrun set
strobe with run enable clear                     forwarded, ignored, nothing set
synaptic packet and accepted strobe, one cycle   the weight goes to the bank that is written during the new step
spike found while the queue is full              dropped, queue drop set
read of STEP_COUNT as a step ends                either count may be returned
write to STEP_CYCLES_MAX and step completion,    the register holds the completing step's length (the step
one ``clk_core`` cycle                           counts as after the write)
read of STEP_CYCLES_MAX as a step ends           either value may be returned; a later read includes the step
write and read waiting together                  the write is taken first
===============================================  =================================================================

Resets
======

===============================  =============================================================================
event                            outcome
===============================  =============================================================================
``rst_core_n`` low, any length   the bus port closes first (no ready, ``awready``/``arready`` low); a
(a single cycle)                 transaction whose answer the core gave before edge f keeps it, and every
                                 other accepted transaction ends with SLVERR and reads return zero (also one
                                 whose handshake falls on the fabric edge that closes the port); then the macro
                                 clocks stop and the core clears: configuration, status, step count,
                                 STEP_CYCLES_MAX, sites, spike queue, engine; the ring drops what is at its
                                 input pins at edges f to r+1, so ``ring_out`` carries no valid packet and
                                 no strobe in cycles f+3 to r+4 (f and r as in the engine specification,
                                 section Memory pins)
core reset ends                  the core runs idle; the port opens, and a waiting request is taken, at the
                                 latest 8 ``clk_fabric`` cycles after edge r
``rst_fabric_n`` low             the bus side clears its transaction state and drops any transaction;
                                 the core abandons a request it has not answered; configuration, the
                                 engine, the ring, a running step and STEP_CYCLES_MAX are untouched
fabric reset ends                the port opens, and a waiting request is taken, at the latest 8
                                 ``clk_fabric`` cycles after the first ``clk_fabric`` edge at which
                                 ``rst_fabric_n`` is high again; no old response can answer a new request
``scan_mode`` high               no internal clear acts
===============================  =============================================================================

Memory contents survive every reset. A write that a reset ends (SLVERR) or
abandons may or may not have been carried out, so the host writes it again.
