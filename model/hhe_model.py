"""Bit-exact reference model of the hhe engine, at transaction level."""

# Bus responses

OKAY = 0
SLVERR = 2
DECERR = 3

# Arithmetic helpers


def rnd(x, k):
    """x / 2^k rounded to nearest, ties away from zero; rnd(x, 0) = x."""
    if k == 0:
        return x
    h = 1 << (k - 1)
    if x >= 0:
        return (x + h) >> k
    return -((-x + h) >> k)


def sat(x, w):
    """Clamp x to the signed w-bit range."""
    hi = (1 << (w - 1)) - 1
    lo = -(1 << (w - 1))
    return hi if x > hi else lo if x < lo else x


def usat(x, w):
    """Clamp x to the unsigned w-bit range."""
    hi = (1 << w) - 1
    return hi if x > hi else 0 if x < 0 else x


def P(a, b, k, w):
    """Signed product: sat(rnd(a * b, k), w)."""
    return sat(rnd(a * b, k), w)


def uP(a, b, k, w):
    """Unsigned-result product: usat(rnd(a * b, k), w)."""
    return usat(rnd(a * b, k), w)


def add24(a, b):
    """The spec's ``a (+) b``: sat(a + b, 24)."""
    return sat(a + b, 24)


def sext(x, w):
    """Interpret the low w bits of x as a two's complement number."""
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


# Reciprocal

SEED = [((1 << 26) + (2 * i + 513)) // (2 * (2 * i + 513)) for i in range(256)]

RECIP_MAX = (1 << 23) - 1


def recip(d):
    """r = 2^30 / d from the seed table and one Newton step (24-bit signed)."""
    if d < 128:
        return RECIP_MAX
    e = d.bit_length() - 1                  # 7 .. 22 for a 24-bit signed d
    mn = (d << (22 - e)) >> 7               # 16 bits, bit 15 set
    idx = (mn >> 7) & 0xFF
    seed = SEED[idx]
    p = mn * seed
    t = (1 << 32) - p
    y = rnd(seed * t, 31)
    if e <= 14:
        return sat(y << (14 - e), 24)
    return rnd(y, e - 14)


# Gate update, conductance and matrix terms


def rate_addr(v):
    """Rate table address and fraction for a signed 16-bit V."""
    return (v >> 8) + 128, v & 0xFF


def gate_update(v, x, word):
    """New 12-bit gate x' from V (signed 16), x (12 bits) and the 64-bit
    rate table word at V's address."""
    frac = v & 0xFF
    inf0 = word & 0xFFFF
    dec0 = (word >> 16) & 0xFFFF
    inf1 = (word >> 32) & 0xFFFF
    dec1 = (word >> 48) & 0xFFFF
    inf = usat(inf0 + rnd((inf1 - inf0) * frac, 8), 16)
    decay = usat(dec0 + rnd((dec1 - dec0) * frac, 8), 16)
    y = inf + rnd(((x << 4) - inf) * decay, 16)
    return usat(rnd(y, 4), 12)


def cond_terms(m, h, n, v, coef, asum, isyn):
    """d and b of one compartment.

    m, h, n: new gates (12 bits); v: V at the start of the step;
    coef: [gNa, gK, gL, ENa, EK, EL, C/dt] with E values signed;
    asum: signed 24-bit sum of couplings; isyn: synaptic current.
    Returns (d, b), both signed 24-bit.
    """
    gNa, gK, gL, ENa, EK, EL, Cdt = coef
    m2 = uP(m, m, 12, 12)
    n2 = uP(n, n, 12, 12)
    m3 = uP(m2, m, 12, 12)
    n4 = uP(n2, n2, 12, 12)
    m3h = uP(m3, h, 12, 12)
    gna = uP(gNa, m3h, 12, 16)
    gk = uP(gK, n4, 12, 16)
    d = add24(add24(add24(add24(Cdt, gna), gk), gL), asum)
    b = P(Cdt, v, 8, 24)
    b = add24(b, P(gna, ENa, 8, 24))
    b = add24(b, P(gk, EK, 8, 24))
    b = add24(b, P(gL, EL, 8, 24))
    b = add24(b, isyn)
    return d, b


def cell_update(v, m, h, n, wm, wh, wn, coef, asum, isyn):
    """One compartment's cell update from the spec's definitions:
    returns (m', h', n', d, b). wm, wh, wn are the rate table words at V's
    address."""
    m1 = gate_update(v, m, wm)
    h1 = gate_update(v, h, wh)
    n1 = gate_update(v, n, wn)
    d, b = cond_terms(m1, h1, n1, v, coef, asum, isyn)
    return m1, h1, n1, d, b


def _rnd_s(x, k, h):
    return (x + h) >> k if x >= 0 else -((-x + h) >> k)


_S24H = (1 << 23) - 1
_S24L = -(1 << 23)


def _cell_fast(v, m, h, n, wm, wh, wn, coef, asum, isyn):
    """The same as cell_update, inlined for speed (tests check equality)."""
    frac = v & 0xFF
    out = []
    for x, w in ((m, wm), (h, wh), (n, wn)):
        inf0 = w & 0xFFFF
        dec0 = (w >> 16) & 0xFFFF
        t = ((w >> 32) & 0xFFFF) - inf0
        t = t * frac
        inf = inf0 + ((t + 128) >> 8 if t >= 0 else -((-t + 128) >> 8))
        inf = 65535 if inf > 65535 else 0 if inf < 0 else inf
        t = (((w >> 48) & 0xFFFF) - dec0) * frac
        dec = dec0 + ((t + 128) >> 8 if t >= 0 else -((-t + 128) >> 8))
        dec = 65535 if dec > 65535 else 0 if dec < 0 else dec
        t = ((x << 4) - inf) * dec
        y = inf + ((t + 32768) >> 16 if t >= 0 else -((-t + 32768) >> 16))
        y = (y + 8) >> 4 if y >= 0 else -((-y + 8) >> 4)
        out.append(4095 if y > 4095 else 0 if y < 0 else y)
    m1, h1, n1 = out
    gNa, gK, gL, ENa, EK, EL, Cdt = coef
    m2 = min((m1 * m1 + 2048) >> 12, 4095)
    n2 = min((n1 * n1 + 2048) >> 12, 4095)
    m3 = min((m2 * m1 + 2048) >> 12, 4095)
    n4 = min((n2 * n2 + 2048) >> 12, 4095)
    m3h = min((m3 * h1 + 2048) >> 12, 4095)
    gna = min((gNa * m3h + 2048) >> 12, 65535)
    gk = min((gK * n4 + 2048) >> 12, 65535)
    d = Cdt + gna
    for t in (gk, gL, asum):
        d += t
        d = _S24H if d > _S24H else _S24L if d < _S24L else d
    b = 0
    first = True
    for g, e in ((Cdt, v), (gna, ENa), (gk, EK), (gL, EL)):
        t = g * e
        t = (t + 128) >> 8 if t >= 0 else -((-t + 128) >> 8)
        t = _S24H if t > _S24H else _S24L if t < _S24L else t
        if first:
            b = t
            first = False
        else:
            b += t
            b = _S24H if b > _S24H else _S24L if b < _S24L else b
    b += isyn
    b = _S24H if b > _S24H else _S24L if b < _S24L else b
    return m1, h1, n1, d, b


STIM_MAX = 32767 * 256


def stim_update(s, acc):
    """Site stimulus at the step start: s' = clamp(s - rnd(s, 8) + 256 acc)."""
    x = s - rnd(s, 8) + 256 * acc
    return STIM_MAX if x > STIM_MAX else -STIM_MAX if x < -STIM_MAX else x


# Memory word fields


def topo_fields(word):
    """(a, asum, parent, root, cls, spike) of a topology word."""
    return (sext(word, 24), sext(word >> 24, 24), (word >> 48) & 0x1F,
            (word >> 53) & 1, (word >> 54) & 3, (word >> 56) & 1)


def topo_word(a, asum, parent, root, cls, spike):
    return ((a & 0xFFFFFF) | ((asum & 0xFFFFFF) << 24) | ((parent & 0x1F) << 48)
            | ((root & 1) << 53) | ((cls & 3) << 54) | ((spike & 1) << 56))


def vm_word(v, m):
    return (v & 0xFFFF) | ((m & 0xFFF) << 16)


def hn_word(h, n):
    return (h & 0xFFF) | ((n & 0xFFF) << 12)


def word32(x):
    """A signed 24-bit value as the sign-extended 32-bit memory word."""
    return x & 0xFFFFFFFF


# Ring packets

KIND_SPIKE = 1
KIND_SYNAPTIC = 2


def packet_spike(instance, neuron, step):
    return ((KIND_SPIKE << 38) | ((instance & 0xF) << 34) | ((neuron & 7) << 31)
            | ((step & 0xFFFF) << 15))


def packet_synaptic(dest, site, weight):
    return ((KIND_SYNAPTIC << 38) | ((dest & 0xF) << 34) | ((site & 0xF) << 30)
            | (weight & 0xFFFF))


def decode_packet(p):
    """Fields of a 40-bit packet as a dict (kind 0..3 plus its fields)."""
    kind = (p >> 38) & 3
    if kind == KIND_SPIKE:
        return {"kind": kind, "instance": (p >> 34) & 0xF, "neuron": (p >> 31) & 7,
                "step": (p >> 15) & 0xFFFF}
    if kind == KIND_SYNAPTIC:
        return {"kind": kind, "dest": (p >> 34) & 0xF, "site": (p >> 30) & 0xF,
                "weight": sext(p, 16)}
    return {"kind": kind, "raw": p & ((1 << 40) - 1)}


# Register map

REG_CTRL = 0x0000
REG_STATUS = 0x0004
REG_STEP_COUNT = 0x0008
REG_STEP_CYCLES = 0x000C
REG_INSTANCE = 0x0010
REG_THRESHOLD = 0x0014
REG_CLASS = 0x0100          # + 32k + 4j, k 0..3, j 0..6
REG_TARGET = 0x0200         # + 4k, k 0..15
REG_STIM = 0x0280           # + 4k, k 0..15

STATUS_BUSY = 1
STATUS_OVERRUN = 2
STATUS_QDROP = 4

THRESHOLD_RESET = -2560     # 0xF600

# (base, memory attribute name, 64-bit word?)
MEM_WINDOWS = [
    (0x2000, "rate_m", True),
    (0x2800, "rate_h", True),
    (0x3000, "rate_n", True),
    (0x3800, "topology", True),
    (0x4000, "state_vm", False),
    (0x4400, "state_hn", False),
    (0x4800, "solve_diag", False),
    (0x4C00, "solve_rhs", False),
]

# Reads whose value the model does not know (the bench must not compare them).
UNMODELLED_READ_ADDRS = frozenset([REG_STEP_CYCLES])


def strb_mask(wstrb):
    """32-bit bit mask from a 4-bit byte strobe."""
    m = 0
    for i in range(4):
        if (wstrb >> i) & 1:
            m |= 0xFF << (8 * i)
    return m


def _merge(old, new, mask):
    return (old & ~mask) | (new & mask)


def decode_addr(addr):
    """Classify a byte address: returns (kind, info) where kind is one of
    'reg', 'class', 'target', 'stim', 'mem64', 'mem32', None (unmapped)."""
    a = addr & 0xFFFC
    if a in (REG_CTRL, REG_STATUS, REG_STEP_COUNT, REG_STEP_CYCLES,
             REG_INSTANCE, REG_THRESHOLD):
        return "reg", a
    if REG_CLASS <= a < REG_CLASS + 128:
        k, j = (a - REG_CLASS) // 32, ((a - REG_CLASS) % 32) // 4
        # j = 7 (0x011C, 0x013C, 0x015C, 0x017C) is not in the map
        return ("class", (k, j)) if j < 7 else (None, None)
    if REG_TARGET <= a < REG_TARGET + 64:
        return "target", (a - REG_TARGET) // 4
    if REG_STIM <= a < REG_STIM + 64:
        return "stim", (a - REG_STIM) // 4
    for base, name, wide in MEM_WINDOWS:
        size = 0x800 if wide else 0x400
        if base <= a < base + size:
            off = a - base
            if wide:
                return "mem64", (name, off >> 3, (off >> 2) & 1)
            return "mem32", (name, off >> 2)
    return None, None


# The engine

N_COMP = 256
N_NEURON = 8
N_LOCAL = 32
N_SITE = 16
N_CLASS = 4
N_COEF = 7
COEF_SIGNED = (False, False, False, True, True, True, False)


class Engine:
    """Transaction-level model of one hhe instance.

    Memories (lists of unsigned ints, indexed by compartment, rate tables by
    voltage address): ``rate_m``, ``rate_h``, ``rate_n``, ``topology`` (64-bit
    words), ``state_vm``, ``state_hn``, ``solve_diag``, ``solve_rhs`` (32-bit
    words). They survive ``core_reset()`` and ``fabric_reset()``.

    Configuration: written copies (``*_w``, what the bus reads) and working
    copies (loaded at an accepted strobe, used by the step and by the ring):
    ``instance``, ``threshold``, ``coef[k][j]`` (stored as the 16-bit register
    value; E values are sign-extended on use), ``target[k]``. ``run`` is the
    run enable, ``overrun`` and ``qdrop`` the sticky status bits,
    ``step_count`` the 16-bit step counter.

    Sites: ``bank[0/1][k]`` accumulators, ``wbank`` the index of the write
    bank, ``stim[k]`` the stimulus s.

    Debug results of the last step: ``last_d`` (d after the cell update),
    ``last_b`` (b after the cell update), ``last_dfinal`` / ``last_bfinal``
    (after the children's updates), ``last_r``, ``last_isyn``, ``last_v_old``,
    ``last_v_new``, ``last_unspecified`` (list of 8 bools: the neuron's tree
    breaks the Hines rule, so its voltages and spike are unspecified by the
    spec; the model then computes the sequential loops literally, with a
    parent's V that is not yet computed taken from the state memory).

    Engine(reference_path=True) computes the cell update by composing
    gate_update and cond_terms; the default uses _cell_fast, an inlined
    equivalent (tests/test_model.py checks that both agree bit for bit).
    One step takes a few milliseconds.
    """

    def __init__(self, reference_path=False):
        # reference_path: compute the cell update by composing the spec's
        # functions (slow) instead of the inlined equivalent
        self.reference_path = reference_path
        self.rate_m = [0] * 256
        self.rate_h = [0] * 256
        self.rate_n = [0] * 256
        self.topology = [0] * N_COMP
        self.state_vm = [0] * N_COMP
        self.state_hn = [0] * N_COMP
        self.solve_diag = [0] * N_COMP
        self.solve_rhs = [0] * N_COMP
        self.core_reset()

    # -- resets -------------------------------------------------------------

    def core_reset(self):
        """Core reset: configuration, status, step count, sites, staging
        register and spike queue cleared; memories kept."""
        self.run = 0
        self.instance_w = 0
        self.threshold_w = THRESHOLD_RESET & 0xFFFF
        self.coef_w = [[0] * N_COEF for _ in range(N_CLASS)]
        self.target_w = [0] * N_SITE
        self.instance = 0
        self.threshold = THRESHOLD_RESET & 0xFFFF
        self.coef = [[0] * N_COEF for _ in range(N_CLASS)]
        self.target = [0] * N_SITE
        self.overrun = 0
        self.qdrop = 0
        self.step_count = 0
        self.bank = [[0] * N_SITE, [0] * N_SITE]
        self.wbank = 0
        self.stim = [0] * N_SITE
        self.staging = 0
        self.last_d = self.last_b = self.last_r = None
        self.last_dfinal = self.last_bfinal = None
        self.last_isyn = self.last_v_old = self.last_v_new = None
        self.last_unspecified = [False] * N_NEURON

    def fabric_reset(self):
        """Fabric reset: only the bus protocol state, none of which is
        modelled, so nothing changes."""

    # -- bus ------------------------------------------------------------------

    def status(self):
        return (STATUS_OVERRUN if self.overrun else 0) | (STATUS_QDROP if self.qdrop else 0)

    def read(self, addr):
        """Bus read: returns (data, resp)."""
        kind, info = decode_addr(addr)
        if kind is None:
            return 0, DECERR
        if kind == "reg":
            if info == REG_CTRL:
                return self.run, OKAY
            if info == REG_STATUS:
                return self.status(), OKAY
            if info == REG_STEP_COUNT:
                return self.step_count, OKAY
            if info == REG_STEP_CYCLES:
                return 0, OKAY          # not modelled
            if info == REG_INSTANCE:
                return self.instance_w, OKAY
            if info == REG_THRESHOLD:
                return self.threshold_w, OKAY
        if kind == "class":
            k, j = info
            return self.coef_w[k][j], OKAY
        if kind == "target":
            return self.target_w[info], OKAY
        if kind == "stim":
            return self.stim[info] & 0xFFFFFFFF, OKAY
        if kind == "mem64":
            name, w, half = info
            return (getattr(self, name)[w] >> (32 * half)) & 0xFFFFFFFF, OKAY
        name, w = info
        return getattr(self, name)[w], OKAY

    def write(self, addr, data, wstrb=0xF):
        """Bus write: returns resp. wstrb selects the bytes written."""
        data &= 0xFFFFFFFF
        mask = strb_mask(wstrb & 0xF)
        kind, info = decode_addr(addr)
        if kind is None:
            return DECERR
        if kind == "reg":
            if info == REG_CTRL:
                self.run = _merge(self.run, data, mask & 1)
            elif info == REG_STATUS:
                clr = data & mask
                if clr & STATUS_OVERRUN:
                    self.overrun = 0
                if clr & STATUS_QDROP:
                    self.qdrop = 0
            elif info == REG_INSTANCE:
                self.instance_w = _merge(self.instance_w, data, mask & 0xF)
            elif info == REG_THRESHOLD:
                self.threshold_w = _merge(self.threshold_w, data, mask & 0xFFFF)
            # STEP_COUNT, STEP_CYCLES: read-only, ignored with OKAY
            return OKAY
        if kind == "class":
            k, j = info
            self.coef_w[k][j] = _merge(self.coef_w[k][j], data, mask & 0xFFFF)
            return OKAY
        if kind == "target":
            self.target_w[info] = _merge(self.target_w[info], data, mask & 0xFF)
            return OKAY
        if kind == "stim":
            return OKAY                 # read-only
        if kind == "mem64":
            name, w, half = info
            if half == 0:
                self.staging = _merge(self.staging, data, mask)
            else:
                self.staging = _merge(self.staging, data << 32, mask << 32)
                getattr(self, name)[w] = self.staging
            return OKAY
        name, w = info
        mem = getattr(self, name)
        mem[w] = _merge(mem[w], data, mask)
        return OKAY

    def write64(self, addr, value):
        """Convenience: low half then high half of a 64-bit memory word."""
        r0 = self.write(addr & ~7, value & 0xFFFFFFFF)
        r1 = self.write((addr & ~7) + 4, (value >> 32) & 0xFFFFFFFF)
        return r0 if r0 != OKAY else r1

    # -- ring -----------------------------------------------------------------

    def synaptic(self, dest, site, weight):
        """A synaptic packet at the middle stage. Consumed (weight added to
        the write bank of its site, saturating 16 bits) when dest equals the
        working instance id; returns True if consumed. A packet in the cycle
        of an accepted strobe belongs after that strobe: call strobe() first."""
        if (dest & 0xF) != self.instance:
            return False
        k = site & 0xF
        bank = self.bank[self.wbank]
        bank[k] = sat(bank[k] + sext(weight, 16), 16)
        return True

    def ring_packet(self, p):
        """A valid packet at the middle stage: True if consumed."""
        f = decode_packet(p)
        if f["kind"] == KIND_SYNAPTIC:
            return self.synaptic(f["dest"], f["site"], f["weight"])
        return False

    def queue_overflow(self):
        """The bench knows that a spike met a full 16-entry spike queue (ring
        timing is not modelled): set the sticky queue-drop bit."""
        self.qdrop = 1

    def strobe(self, busy=False):
        """A strobe at the middle stage.

        busy=True (the bench knows a step is running): ignored, overrun set,
        returns None (this takes precedence over run enable). Run enable
        clear: ignored, returns None. Otherwise the whole step runs and the
        list of spike packets (40-bit ints) is returned in emission order.

        Emission order: back-substitution processes local index 0..31 in
        rounds, each round neurons 0..7, and a neuron's spike is found when
        its spike compartment's V' is computed; so spikes are ordered by the
        local index of the spike compartment first, then by neuron number.
        Packets carry the step count before this step; the count increments
        (mod 2^16) at the end of the step.
        """
        if busy:
            self.overrun = 1
            return None
        if not self.run:
            return None
        return self._step()

    # -- the step -------------------------------------------------------------

    def _load_working(self):
        self.instance = self.instance_w
        self.threshold = self.threshold_w
        self.coef = [row[:] for row in self.coef_w]
        self.target = self.target_w[:]

    def _step(self):
        # bank swap, working copies, site update
        rb = self.wbank
        self.wbank ^= 1
        self._load_working()
        read_bank = self.bank[rb]
        for k in range(N_SITE):
            self.stim[k] = stim_update(self.stim[k], read_bank[k])
            read_bank[k] = 0
        isyn = [0] * N_COMP
        for k in range(N_SITE):
            isyn[self.target[k]] += rnd(self.stim[k], 8)

        coefs = [[sext(c, 16) if COEF_SIGNED[j] else c for j, c in enumerate(row)]
                 for row in self.coef]

        # cell update
        D = [0] * N_COMP
        B = [0] * N_COMP
        v_old = [0] * N_COMP
        topo = [topo_fields(w) for w in self.topology]
        rate_m, rate_h, rate_n = self.rate_m, self.rate_h, self.rate_n
        cell = cell_update if self.reference_path else _cell_fast
        for c in range(N_COMP):
            vm = self.state_vm[c]
            hn = self.state_hn[c]
            v = sext(vm, 16)
            m = (vm >> 16) & 0xFFF
            h = hn & 0xFFF
            n = (hn >> 12) & 0xFFF
            addr = (v >> 8) + 128
            t = topo[c]
            m1, h1, n1, D[c], B[c] = cell(v, m, h, n, rate_m[addr], rate_h[addr],
                                          rate_n[addr], coefs[t[4]], t[1], isyn[c])
            self.state_vm[c] = (vm & ~0x0FFF0000) | (m1 << 16)
            self.state_hn[c] = (hn & ~0x00FFFFFF) | h1 | (n1 << 12)
            v_old[c] = v
        self.last_d = D[:]
        self.last_b = B[:]

        # solve, per neuron (the sequential definition)
        R = [0] * N_COMP
        v_new = v_old[:]
        spikes = []
        for nrn in range(N_NEURON):
            base = nrn * N_LOCAL
            bad = False
            for i in range(N_LOCAL - 1, -1, -1):
                c = base + i
                a, _, par, root, _, _ = topo[c]
                if not root and par >= i:
                    bad = True
                r = recip(D[c])
                R[c] = r
                if not root:
                    p = base + par
                    f = P(a, r, 14, 24)
                    D[p] = add24(D[p], -P(a, f, 16, 24))
                    B[p] = add24(B[p], P(B[c], f, 16, 24))
            self.last_unspecified[nrn] = bad
            for i in range(N_LOCAL):
                c = base + i
                a, _, par, root, _, _ = topo[c]
                if root:
                    s = B[c]
                else:
                    s = add24(B[c], P(a, v_new[base + par], 8, 24))
                v_new[c] = P(s, R[c], 22, 16)
            # spike compartment: highest flagged local index
            sc = -1
            for i in range(N_LOCAL):
                if topo[base + i][5]:
                    sc = i
            if sc >= 0:
                thr = sext(self.threshold, 16)
                c = base + sc
                if v_old[c] < thr <= v_new[c]:
                    spikes.append((sc, nrn))

        for c in range(N_COMP):
            self.state_vm[c] = (self.state_vm[c] & ~0xFFFF) | (v_new[c] & 0xFFFF)
            self.solve_diag[c] = word32(R[c])
            self.solve_rhs[c] = word32(B[c])

        self.last_dfinal = D
        self.last_bfinal = B
        self.last_r = R
        self.last_isyn = isyn
        self.last_v_old = v_old
        self.last_v_new = v_new

        spikes.sort()
        packets = [packet_spike(self.instance, nrn, self.step_count) for _, nrn in spikes]
        self.step_count = (self.step_count + 1) & 0xFFFF
        return packets

    # -- convenience for tests and generators --------------------------------

    def voltages(self):
        """Signed V of every compartment, units 1/256 mV."""
        return [sext(w, 16) for w in self.state_vm]

    def gates(self, c):
        """(m, h, n) of compartment c."""
        vm, hn = self.state_vm[c], self.state_hn[c]
        return (vm >> 16) & 0xFFF, hn & 0xFFF, (hn >> 12) & 0xFFF
