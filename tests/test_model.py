"""Reference model and content builders"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.hhe_model import (  # noqa: E402
    Engine, rnd, sat, usat, P, uP, SEED, recip, gate_update,
    cell_update, _cell_fast, stim_update, packet_spike, packet_synaptic,
    decode_packet, sext, OKAY, DECERR, REG_CTRL, REG_STATUS, REG_STEP_COUNT,
    REG_INSTANCE, REG_THRESHOLD, REG_CLASS, REG_TARGET, REG_STIM,
    STATUS_OVERRUN, STATUS_QDROP, topo_word, vm_word)
from model import hh_tables as T  # noqa: E402

CLASSES = [T.class_coefficients(k) for k in range(4)]


# arithmetic

def test_rnd_ties_away_from_zero():
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -2
    assert rnd(1, 1) == 1 and rnd(-1, 1) == -1
    assert rnd(128, 8) == 1 and rnd(-128, 8) == -1
    assert rnd(127, 8) == 0 and rnd(-127, 8) == 0
    assert rnd(383, 8) == 1 and rnd(384, 8) == 2 and rnd(-384, 8) == -2
    assert rnd(-5, 0) == -5 and rnd(7, 0) == 7
    for x in range(-1000, 1001):
        assert rnd(x, 3) == -rnd(-x, 3)
        assert abs(rnd(x, 3) * 8 - x) <= 4


def test_sat_and_products():
    assert sat(1 << 23, 24) == (1 << 23) - 1 and sat(-(1 << 23) - 1, 24) == -(1 << 23)
    assert usat(-1, 12) == 0 and usat(4096, 12) == 4095
    assert P(-3, 1, 1, 8) == -2 and P(1000, 1000, 0, 16) == 32767
    assert uP(4095, 4095, 12, 12) == 4094 and uP(-1, 5, 0, 8) == 0


def test_seed_table():
    assert len(SEED) == 256 and SEED[0] == 65408 and SEED[255] == 32800
    for i, s in enumerate(SEED):
        assert s == round((1 << 25) / (2 * i + 513))


def test_recip_accuracy():
    assert recip(127) == (1 << 23) - 1 and recip(0) == (1 << 23) - 1
    assert recip(-5000) == (1 << 23) - 1
    # relative error over every d with r >= 2^14
    worst, worst_d = 0.0, 0
    for d in range(128, 1 << 16):
        ex = (1 << 30) / d
        e = abs(recip(d) - ex) / ex
        if e > worst:
            worst, worst_d = e, d
    print("recip: worst relative error %.3g (2^%.2f) at d = %d for 128 <= d < 2^16"
          % (worst, math.log2(worst), worst_d))
    assert worst < 2.0 ** -14
    # above 2^16 r < 2^14, so an integer r cannot reach 2^-14; the absolute
    # error stays below one LSB of r
    rng = random.Random(1)
    ds = list(range(1 << 16, 1 << 17, 7)) + [rng.randrange(1 << 17, 1 << 23) for _ in range(20000)]
    ds.append((1 << 23) - 1)
    worst_abs = max(abs(recip(d) - (1 << 30) / d) for d in ds)
    print("recip: worst absolute error %.3f LSB for d >= 2^16" % worst_abs)
    assert worst_abs < 1.0


def test_gate_update_examples():
    # a word with inf = 0.5 and decay = 0.5 everywhere: x' halfway to 0.5
    w = 0x8000 | (0x8000 << 16) | (0x8000 << 32) | (0x8000 << 48)
    assert gate_update(0, 0, w) == 1024
    assert gate_update(0, 4095, w) == 3072
    # interpolation between the two halves (frac = 128)
    w2 = 0 | (0 << 16) | (0x1000 << 32) | (0 << 48)
    assert gate_update(128, 0, w2) == rnd(0x800, 4)


def test_cell_fast_matches_reference():
    rng = random.Random(7)
    extremes16 = [0, 1, 65535, 32768, 32767]
    for it in range(4000):
        v = rng.choice([rng.randrange(-32768, 32768), -32768, 32767, -16640])
        m, h, n = (rng.choice([rng.randrange(4096), 0, 4095]) for _ in range(3))
        words = [rng.randrange(1 << 64) if rng.random() < 0.8 else
                 sum(rng.choice(extremes16) << (16 * j) for j in range(4)) for _ in range(3)]
        coef = [rng.choice([rng.randrange(65536), 65535, 0]) for _ in range(3)]
        coef += [rng.choice([rng.randrange(-32768, 32768), -32768, 32767]) for _ in range(3)]
        coef += [rng.choice([rng.randrange(65536), 65535, 4096])]
        asum = rng.choice([rng.randrange(-(1 << 23), 1 << 23), (1 << 23) - 1, -(1 << 23), 0])
        isyn = rng.randrange(-524272, 524273)
        args = (v, m, h, n, words[0], words[1], words[2], coef, asum, isyn)
        assert _cell_fast(*args) == cell_update(*args), args


def test_engine_fast_and_reference_paths_agree():
    engines = []
    for ref in (False, True):
        e = Engine(reference_path=ref)
        T.install(e, [T.random_topology(s) for s in range(8)], CLASSES)
        e.write(REG_TARGET, 0)
        e.write(REG_CTRL, 1)
        engines.append(e)
    for step in range(5):
        outs = []
        for e in engines:
            e.synaptic(0, 0, 3000)
            outs.append((e.strobe(), e.state_vm[:], e.state_hn[:], e.solve_diag[:], e.solve_rhs[:]))
        assert outs[0] == outs[1]


# stimulus decay (DR-9)

def test_dr9_single_event_decay():
    for w in (1000, -1000):
        s = stim_update(0, w)
        assert s == 256 * w
        below = settled = None
        for step in range(1, 6000):
            s = stim_update(s, 0)
            if below is None and abs(s) < 256:
                below = step
            if settled is None and abs(s) <= 127:
                settled = step
            if settled is not None or step >= 3000:
                assert abs(s) <= 127, (w, step, s)
        assert below is not None and below <= 3000, below
        assert settled is not None and settled <= 3000, settled
        print("DR-9: weight %d: |s| < 256 after %d steps, <= 127 from step %d on, final s %d"
              % (w, below, settled, s))


def test_dr9_through_engine():
    """Two events on separate sites; the STIM registers follow stim_update."""
    e = Engine()
    T.install(e, T.chain_topology(classes=T.CLASS_PASSIVE), CLASSES)
    e.write(REG_TARGET + 4 * 3, 40)
    e.write(REG_TARGET + 4 * 9, 41)
    e.write(REG_CTRL, 1)
    assert e.synaptic(0, 3, 1000) and e.synaptic(0, 9, -1000)
    s3 = s9 = 0
    acc3, acc9 = 1000, -1000
    for step in range(40):
        e.strobe()
        s3, s9 = stim_update(s3, acc3), stim_update(s9, acc9)
        acc3 = acc9 = 0
        assert sext(e.read(REG_STIM + 12)[0], 32) == s3
        assert sext(e.read(REG_STIM + 36)[0], 32) == s9
        assert e.last_isyn[40] == rnd(s3, 8) and e.last_isyn[41] == rnd(s9, 8)


def test_stim_clamp_and_bank_saturation():
    e = Engine()
    e.write(REG_CTRL, 1)
    for _ in range(5):
        e.synaptic(0, 0, 30000)
    e.strobe()
    assert e.stim[0] == 32767 * 256
    for _ in range(5):
        e.synaptic(0, 1, -30000)
    e.strobe()
    assert e.stim[1] == -32767 * 256


# neuron behaviour

def _count_spikes(packets_by_step, neuron):
    return [s for s, p in packets_by_step if decode_packet(p)["neuron"] == neuron]


def test_current_injection_spikes_repeatedly():
    """A soma with a dendritic chain (coupling 500 g_lsb), the same in all
    eight neurons, injected at the soma with about 100 uA/cm2."""
    e = Engine()
    T.install(e, T.chain_topology(a=500, spike_at=0), CLASSES)
    e.write(REG_INSTANCE, 5)
    for k in range(8):
        e.write(REG_TARGET + 4 * k, 32 * k)
    e.write(REG_CTRL, 1)
    e.strobe()                                  # loads instance id 5
    out = []
    for step in range(1, 750):
        for k in range(8):
            assert e.synaptic(5, k, 40 * 256 if step == 1 else 40)
        for p in e.strobe():
            out.append((step, p))
    steps0 = _count_spikes(out, 0)
    print("spike steps of neuron 0:", steps0)
    assert len(steps0) >= 2
    assert steps0[1] - steps0[0] > 100          # a refractory period, not noise
    for n in range(8):
        assert _count_spikes(out, n) == steps0
    # packet contents: instance, neuron, step count of the step
    for step, p in out:
        f = decode_packet(p)
        assert f["kind"] == 1 and f["instance"] == 5 and f["step"] == step
    # within one step, neuron order
    first = [decode_packet(p)["neuron"] for s, p in out if s == steps0[0]]
    assert first == list(range(8))
    assert e.read(REG_STEP_COUNT)[0] == 750


def test_spike_emission_order():
    """Spikes of one step come in order of the spike compartment's local
    index, then neuron."""
    e = Engine()
    T.install(e, T.topology_words([None] * 32, 0, spike_at=None, classes=2), CLASSES)
    fast = list(CLASSES[2])
    fast[6] = 256                               # small C/dt: a large jump per step
    for addr, data in T.class_register_writes(2, fast):
        e.write(addr, data)
    L = [5, 0, 3, 0, 31, 5, 1, 0]
    for n, l in enumerate(L):
        c = 32 * n + l
        e.topology[c] |= 1 << 56               # spike flag
        e.write(REG_TARGET + 4 * n, c)
        e.synaptic(0, n, 20000)
    # a second, lower flag in neuron 4 is not checked
    e.topology[32 * 4 + 2] |= 1 << 56
    e.write(REG_CTRL, 1)
    pk = e.strobe()
    got = [decode_packet(p)["neuron"] for p in pk]
    assert got == [n for _, n in sorted((l, n) for n, l in enumerate(L))]
    assert all(decode_packet(p)["step"] == 0 for p in pk)


def test_passive_chain_relaxes_smoothly():
    e = Engine()
    T.install(e, T.chain_topology(a=4000, classes=T.CLASS_PASSIVE), CLASSES)
    EL = CLASSES[2][5]
    for c in range(32):                         # neuron 0: at EL, the first 8 compartments at -40 mV
        e.state_vm[c] = vm_word(-40 * 256 if c < 8 else EL, 0)
    e.write(REG_CTRL, 1)
    dev = lambda: [v - EL for v in e.voltages()[:32]]
    d0 = dev()
    prev_max, prev_sum = max(abs(x) for x in d0), sum(d0)
    for step in range(150):
        assert e.strobe() == []
        d = dev()
        mx, sm = max(abs(x) for x in d), sum(d)
        assert mx <= prev_max + 1                       # maximum principle
        assert sm <= prev_sum + 32                      # charge only leaks away
        # no oscillation in space: the profile is monotone along the chain
        assert all(d[i + 1] <= d[i] + 2 for i in range(31))
        prev_max, prev_sum = mx, sm
    # spread out and decayed: leak time constant 1/0.3 ms = 133 steps
    d = dev()
    assert max(d) - min(d) < 0.2 * (max(d0) - min(d0))
    assert 0.2 * sum(d0) < sum(d) < 0.45 * sum(d0)


# strobes, registers, bus

def test_overrun_and_run_enable():
    e = Engine()
    assert e.synaptic(0, 0, 1000)
    assert e.strobe() is None                   # run enable clear: nothing
    assert e.read(REG_STATUS)[0] == 0 and e.read(REG_STEP_COUNT)[0] == 0
    assert e.stim[0] == 0                       # no bank swap, no decay
    assert e.strobe(busy=True) is None          # a step running: overrun
    assert e.read(REG_STATUS)[0] == STATUS_OVERRUN
    e.write(REG_STATUS, STATUS_OVERRUN, wstrb=0x2)      # byte 0 not selected
    assert e.read(REG_STATUS)[0] == STATUS_OVERRUN
    e.write(REG_STATUS, STATUS_OVERRUN)
    assert e.read(REG_STATUS)[0] == 0
    assert e.write(REG_CTRL, 1) == OKAY
    assert e.strobe() == []
    assert e.stim[0] == 256000                  # the weight of before the swap
    assert e.read(REG_STEP_COUNT)[0] == 1
    e.queue_overflow()
    assert e.read(REG_STATUS)[0] == STATUS_QDROP
    e.write(REG_STATUS, STATUS_QDROP | STATUS_OVERRUN)
    assert e.read(REG_STATUS)[0] == 0
    e.write(REG_CTRL, 0)
    assert e.strobe() is None and e.read(REG_STEP_COUNT)[0] == 1


def test_working_copies_load_at_strobe():
    e = Engine()
    e.write(REG_INSTANCE, 3)
    assert e.read(REG_INSTANCE)[0] == 3         # reads return the written copy
    assert not e.synaptic(3, 0, 1)              # working id still 0
    assert e.synaptic(0, 0, 1)
    e.write(REG_CTRL, 1)
    e.strobe()
    assert e.synaptic(3, 0, 1) and not e.synaptic(0, 0, 1)
    e.write(REG_INSTANCE, 0x1F)
    assert e.read(REG_INSTANCE)[0] == 0xF


def test_register_fields_and_strobes():
    e = Engine()
    assert e.read(REG_THRESHOLD) == (0xF600, OKAY)
    e.write(REG_THRESHOLD, 0x12345678, wstrb=0x1)
    assert e.read(REG_THRESHOLD)[0] == 0xF678
    e.write(REG_CLASS + 32 * 3 + 4 * 6, 0xABCDEF)
    assert e.read(REG_CLASS + 32 * 3 + 4 * 6)[0] == 0xCDEF
    e.write(REG_TARGET + 4 * 15, 0x1FF)
    assert e.read(REG_TARGET + 4 * 15)[0] == 0xFF
    assert e.write(REG_STEP_COUNT, 5) == OKAY and e.read(REG_STEP_COUNT)[0] == 0
    assert e.write(REG_STIM, 5) == OKAY and e.read(REG_STIM)[0] == 0
    assert e.read(REG_CTRL + 3) == e.read(REG_CTRL)          # bits 1:0 ignored
    e.core_reset()
    assert e.read(REG_THRESHOLD)[0] == 0xF600 and e.read(REG_TARGET + 60)[0] == 0


def test_staging_64bit():
    e = Engine()
    base = 0x3800 + 8 * 7                       # topology word 7
    assert e.write(base, 0x11111111) == OKAY
    assert e.topology[7] == 0                   # low half alone writes nothing
    assert e.read(base) == (0, OKAY)
    e.write(base + 4, 0x22222222)
    assert e.topology[7] == 0x2222222211111111
    assert e.read(base)[0] == 0x11111111 and e.read(base + 4)[0] == 0x22222222
    # the staging register keeps its low half and is shared
    e.write(0x2000 + 8 * 200 + 4, 0x33333333)
    assert e.rate_m[200] == 0x3333333311111111
    # byte strobes select staging bytes; the word is written whole
    e.write(0x2800, 0xAABBCCDD, wstrb=0x1)
    e.write(0x2804, 0x44444444, wstrb=0xC)
    assert e.rate_h[0] == 0x44443333111111DD
    # 32-bit memories take byte strobes directly
    e.write(0x4000 + 4 * 9, 0xFFFFFFFF)
    e.write(0x4000 + 4 * 9, 0x00000000, wstrb=0x6)
    assert e.state_vm[9] == 0xFF0000FF
    # core reset clears the staging register, memories survive
    e.write(0x3000, 0x55555555)
    e.core_reset()
    e.write(0x3004, 0x66666666)
    assert e.rate_n[0] == 0x6666666600000000
    assert e.topology[7] == 0x2222222211111111
    e.fabric_reset()
    assert e.rate_m[200] == 0x3333333311111111


def test_decerr_on_unmapped():
    e = Engine()
    for addr in (0x0018, 0x00FC, 0x011C, 0x0180, 0x0240, 0x02C0, 0x1000, 0x1FFC, 0x5000, 0xFFFC):
        assert e.read(addr) == (0, DECERR), hex(addr)
        assert e.write(addr, 0xFFFFFFFF) == DECERR, hex(addr)
    for addr in (0x0000, 0x0014, 0x0118, 0x0178, 0x023C, 0x02BC, 0x2000, 0x3FFC, 0x4FFC):
        assert e.read(addr)[1] == OKAY, hex(addr)


def test_packets():
    p = packet_spike(11, 6, 0xBEEF)
    assert p >> 38 == 1 and p & 0x7FFF == 0
    assert decode_packet(p) == {"kind": 1, "instance": 11, "neuron": 6, "step": 0xBEEF}
    q = packet_synaptic(4, 13, -2)
    assert q >> 38 == 2 and (q >> 16) & 0x3FFF == 0
    assert decode_packet(q) == {"kind": 2, "dest": 4, "site": 13, "weight": -2}
    e = Engine()
    assert e.ring_packet(packet_synaptic(0, 2, -7)) and e.bank[e.wbank][2] == -7
    assert not e.ring_packet(packet_synaptic(1, 2, -7))
    assert not e.ring_packet(packet_spike(0, 0, 0))


def test_step_count_wraps_and_core_reset():
    e = Engine()
    e.write(REG_CTRL, 1)
    e.step_count = 0xFFFF
    e.topology[0] = topo_word(0, 0, 0, 1, 0, 1)
    e.state_vm[0] = vm_word(-2561, 0)
    e.write(REG_TARGET, 0)
    e.write(REG_CLASS + 4 * 6, 256)             # class 0: C/dt = 256
    e.synaptic(0, 0, 30)
    pk = e.strobe()
    assert [decode_packet(p)["step"] for p in pk] == [0xFFFF]
    assert e.read(REG_STEP_COUNT)[0] == 0
    e.core_reset()
    assert e.read(REG_CTRL)[0] == 0 and e.stim[0] == 0
    assert e.topology[0] == topo_word(0, 0, 0, 1, 0, 1)


# tables

def test_rate_tables():
    for g in "mhn":
        w = T.rate_table_words(g)
        assert len(w) == 256 and all(0 <= x < (1 << 64) for x in w)
        # the upper half of word A is the lower half of word A + 1
        for a in range(255):
            assert (w[a] >> 32) == (w[a + 1] & 0xFFFFFFFF)
        # singularities of alpha_n at -55 mV and alpha_m at -40 mV are smooth
        inf = [x & 0xFFFF for x in w]
        for a in range(1, 255):
            assert abs(inf[a + 1] - 2 * inf[a] + inf[a - 1]) < 4000
    m = [x & 0xFFFF for x in T.rate_table_words("m")]
    n = [x & 0xFFFF for x in T.rate_table_words("n")]
    h = [x & 0xFFFF for x in T.rate_table_words("h")]
    assert all(m[i] <= m[i + 1] for i in range(255)) and all(n[i] <= n[i + 1] for i in range(255))
    assert all(h[i] >= h[i + 1] for i in range(255))
    a = 128 - 65
    assert abs(m[a] / 65536 - 0.0529) < 0.001 and abs(h[a] / 65536 - 0.5961) < 0.001
    assert abs(n[a] / 65536 - 0.3177) < 0.001


def test_class_coefficients_and_topologies():
    soma = T.class_coefficients("soma")
    assert soma == [12288, 3686, 31, 12800, -19712, -13926, 4096]
    for parents in (T.chain_parents(), T.star_parents(), T.random_parents(3), T.y_parents()):
        words = T.topology_words(parents, 3000, spike_at=4)
        asum = [sext(w >> 24, 24) for w in words]
        for i, p in enumerate(parents):
            kids = [j for j, q in enumerate(parents) if q == i]
            assert asum[i] == (0 if p is None else 3000) + 3000 * len(kids)
            if p is not None:
                assert p < i and (words[i] >> 48) & 0x1F == p
            assert (words[i] >> 56) & 1 == (i == 4)
    vm, hn = T.resting_words()
    assert sext(vm, 16) == -65 * 256 and vm >> 28 == 0 and hn >> 24 == 0
