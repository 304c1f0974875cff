"""Realistic memory and configuration content for the hhe engine.

The rate functions are the classic Hodgkin-Huxley ones (V in mV, rates in
1/ms) of "Real-Time Brain Simulation on Resource-Constrained FPGAs Using
Neural Network-Based LUT Compression", section 2.1.1.
"""

import math
import random

from .hhe_model import (topo_word, vm_word, hn_word, REG_CLASS, REG_TARGET,
                        N_LOCAL)

DT_MS = 0.025
G_LSB = 40.0 / 4096.0           # mS/cm2
V_LSB = 1.0 / 256.0             # mV


# Rate functions

def _vtrap(x, y):
    """x / (1 - exp(-x / y)), with the removable singularity at x = 0."""
    if abs(x / y) < 1e-6:
        return y * (1.0 + x / y / 2.0)
    return x / (1.0 - math.exp(-x / y))


def alpha_beta(gate, v):
    """(alpha, beta) in 1/ms of gate 'm', 'h' or 'n' at v mV."""
    if gate == "n":
        return 0.01 * _vtrap(v + 55.0, 10.0), 0.125 * math.exp(-(v + 65.0) / 80.0)
    if gate == "m":
        return 0.1 * _vtrap(v + 40.0, 10.0), 4.0 * math.exp(-(v + 65.0) / 18.0)
    if gate == "h":
        return 0.07 * math.exp(-(v + 65.0) / 20.0), 1.0 / (1.0 + math.exp(-(v + 35.0) / 10.0))
    raise ValueError(gate)


def steady_state(gate, v):
    a, b = alpha_beta(gate, v)
    return a / (a + b)


def _q16(x):
    return min(65535, max(0, int(round(x * 65536.0))))


def rate_entries(gate, v, dt_ms=DT_MS):
    """(inf, decay) at v mV, scaled by 65536, rounded, clamped to 0..65535."""
    a, b = alpha_beta(gate, v)
    return _q16(a / (a + b)), _q16(math.exp(-dt_ms * (a + b)))


def rate_table_words(gate, dt_ms=DT_MS):
    """256 64-bit rate table words of gate 'm', 'h' or 'n'. Word A covers
    V = A - 128 mV (bits 31:0) and V + 1 mV (bits 63:32)."""
    words = []
    for addr in range(256):
        v = addr - 128.0
        inf0, dec0 = rate_entries(gate, v, dt_ms)
        inf1, dec1 = rate_entries(gate, v + 1.0, dt_ms)
        words.append(inf0 | (dec0 << 16) | (inf1 << 32) | (dec1 << 48))
    return words


# Class coefficients

CLASS_SOMA, CLASS_DENDRITE, CLASS_PASSIVE, CLASS_AXON = 0, 1, 2, 3
CLASS_NAMES = {"soma": CLASS_SOMA, "dendrite": CLASS_DENDRITE,
               "passive": CLASS_PASSIVE, "axon": CLASS_AXON}

# mS/cm2: gNa, gK, gL; mV: ENa, EK, EL; uF/cm2: C
_CLASS_PHYS = {
    CLASS_SOMA: (120.0, 36.0, 0.3, 50.0, -77.0, -54.4, 1.0),      # classic HH
    CLASS_DENDRITE: (30.0, 9.0, 0.3, 50.0, -77.0, -54.4, 1.0),    # a quarter of the channels
    CLASS_PASSIVE: (0.0, 0.0, 0.3, 50.0, -77.0, -54.4, 1.0),      # leak only
    CLASS_AXON: (240.0, 72.0, 0.3, 50.0, -77.0, -54.4, 1.0),      # initial segment, twice the density
}


def class_coefficients(kind, dt_ms=DT_MS):
    """[gNa, gK, gL, ENa, EK, EL, C/dt] in the spec's units (signed ints;
    write them with '& 0xFFFF'). kind: 'soma', 'dendrite', 'passive', 'axon'
    or 0..3."""
    k = CLASS_NAMES.get(kind, kind)
    gna, gk, gl, ena, ek, el, c = _CLASS_PHYS[k]
    g = lambda x: int(round(x / G_LSB))
    e = lambda x: int(round(x / V_LSB))
    return [g(gna), g(gk), g(gl), e(ena), e(ek), e(el), int(round(c / dt_ms / G_LSB))]


def class_register_writes(k, coef):
    """Bus writes (addr, data) that set class k's seven coefficients."""
    return [(REG_CLASS + 32 * k + 4 * j, coef[j] & 0xFFFF) for j in range(7)]


def target_register_writes(targets):
    """Bus writes (addr, data) for site targets (list of up to 16)."""
    return [(REG_TARGET + 4 * k, t & 0xFF) for k, t in enumerate(targets)]


# Topology

def topology_words(parents, a, spike_at=0, classes=None):
    """32 topology words from a parent list (None or -1 for a root), the
    coupling a of every compartment (int or list; a root's a is stored but
    unused), the spike compartment (None for none) and the classes (int,
    list, or None: root soma, others dendrite). asum_i = a_i (if not root)
    + sum of the children's a."""
    n = len(parents)
    assert n == N_LOCAL
    if isinstance(a, int):
        a = [a] * n
    if classes is None:
        classes = [CLASS_SOMA if (p is None or p < 0) else CLASS_DENDRITE for p in parents]
    elif isinstance(classes, int):
        classes = [classes] * n
    asum = [0] * n
    for i, p in enumerate(parents):
        if p is not None and p >= 0:
            asum[i] += a[i]
            asum[p] += a[i]
    words = []
    for i, p in enumerate(parents):
        root = p is None or p < 0
        words.append(topo_word(a[i], asum[i], 0 if root else p, 1 if root else 0,
                               classes[i], 1 if spike_at == i else 0))
    return words


def chain_parents():
    return [None] + list(range(N_LOCAL - 1))


def star_parents():
    return [None] + [0] * (N_LOCAL - 1)


def random_parents(seed):
    rng = random.Random(seed)
    return [None] + [rng.randrange(i) for i in range(1, N_LOCAL)]


def y_parents(trunk=10):
    """A trunk 0..trunk-1 and two branches from its end: branch one takes
    the next half of the rest as a chain, branch two the remainder."""
    rest = N_LOCAL - trunk
    b1 = rest // 2
    parents = [None] + list(range(trunk - 1))
    parents += [trunk - 1] + list(range(trunk, trunk + b1 - 1))
    parents += [trunk - 1] + list(range(trunk + b1, N_LOCAL - 1))
    assert len(parents) == N_LOCAL
    return parents


def chain_topology(a=4000, spike_at=0, classes=None):
    return topology_words(chain_parents(), a, spike_at, classes)


def star_topology(a=2000, spike_at=0, classes=None):
    return topology_words(star_parents(), a, spike_at, classes)


def random_topology(seed, a_range=(2000, 8000), spike_at=0, classes=None):
    rng = random.Random(seed ^ 0x5A5A)
    a = [rng.randint(*a_range) for _ in range(N_LOCAL)]
    return topology_words(random_parents(seed), a, spike_at, classes)


def y_topology(a=4000, trunk=10, spike_at=0, classes=None):
    return topology_words(y_parents(trunk), a, spike_at, classes)


# Initial state

def resting_words(v_mv=-65.0):
    """(state_vm word, state_hn word) at v mV with every gate at its steady
    state there."""
    v = int(round(v_mv / V_LSB))
    q = lambda x: min(4095, max(0, int(round(x * 4096.0))))
    m, h, n = (q(steady_state(g, v_mv)) for g in "mhn")
    return vm_word(v, m), hn_word(h, n)


def resting_state(v_mv=-65.0, count=256):
    """Lists of state_vm and state_hn words, all compartments at rest."""
    vm, hn = resting_words(v_mv)
    return [vm] * count, [hn] * count


def install(engine, neuron_topologies, classes=None, v_mv=-65.0):
    """Load an engine's memories directly (no bus): the three rate tables,
    the topology of each neuron (list of 8 lists of 32 words, or one list for
    all), the resting state and, with classes (list of 4 coefficient lists),
    the written and working class registers."""
    engine.rate_m = rate_table_words("m")
    engine.rate_h = rate_table_words("h")
    engine.rate_n = rate_table_words("n")
    if len(neuron_topologies) == N_LOCAL and isinstance(neuron_topologies[0], int):
        neuron_topologies = [neuron_topologies] * 8
    engine.topology = [w for t in neuron_topologies for w in t]
    engine.state_vm, engine.state_hn = resting_state(v_mv)
    if classes is not None:
        for k, coef in enumerate(classes):
            for addr, data in class_register_writes(k, coef):
                engine.write(addr, data)
