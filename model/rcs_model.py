# rcs_top reference model

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

import numpy as np


# Read the lane count from the shared package so that the two cannot drift.
def _package_lanes():
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "rcs_pkg.sv")
    with open(path) as handle:
        found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if found is None:
        raise RuntimeError(f"no LANES in {path}")
    return int(found.group(1))


LANES = _package_lanes()
LEVELS = 9
SYMBOLS = 14
SUBCARRIERS = 72
RES = SYMBOLS * SUBCARRIERS
SUBFRAME_COUNT = 10240
DMRS_SYMBOLS = (5, 6, 12, 13)
GROUP_A = (1, 6, 11)
GROUP_B = (0, 5, 10)
GOLD_NC = 1600
N_RB_MAX_DL = 110
DMRS_PART_STRIDE = 6 * N_RB_MAX_DL
SEQ_BITS = 36
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_X0 = 19898
ROTATION_ONE = (8192, 0)
ID_VALUE = 0x52435301


# Arithmetic primitives

def rne(v, m):
    if m == 0:
        return v
    q = v >> m
    r = v - (q << m)
    half = 1 << (m - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, v))


def wrap(v, bits):
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        v -= 1 << bits
    return v


def signed16(angle):
    return wrap(angle, 16)


# CORDIC

def _check_cordic_range(x, y, z):
    # The datapath is 20 bits for x and y and 17 bits for z. Overflow would
    # mean the range analysis of the specification is wrong, so stop.
    if wrap(x, 20) != x or wrap(y, 20) != y or wrap(z, 17) != z:
        raise OverflowError("CORDIC register overflow")


def cordic_vec(x, y):
    if not (-32768 <= x <= 32767 and -32768 <= y <= 32767):
        raise ValueError("vectoring input outside 16 bits")

    # pre-rotate into the right half plane
    if x < 0 and y >= 0:
        x, y, z = y, -x, 16384
    elif x < 0:
        x, y, z = -y, x, -16384
    else:
        z = 0

    # micro-rotations
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        _check_cordic_range(x, y, z)

    return z % 65536


def cordic_rot(angle):
    if not 0 <= angle <= 65535:
        raise ValueError("rotation angle outside 0..65535")

    # pre-rotate by a quarter turn where needed
    if 16384 <= angle < 32768:
        x, y, z = 0, CORDIC_X0, angle - 16384
    elif 32768 <= angle < 49152:
        x, y, z = 0, -CORDIC_X0, angle - 49152
    elif angle >= 49152:
        x, y, z = CORDIC_X0, 0, angle - 65536
    else:
        x, y, z = CORDIC_X0, 0, angle

    # micro-rotations
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        _check_cordic_range(x, y, z)

    return sat(rne(x, 2), 14), sat(rne(y, 2), 14)


def normalize(vi, vq):
    e = 0
    while not (-32768 <= (vi >> e) <= 32767 and -32768 <= (vq >> e) <= 32767):
        e += 1
    return vi >> e, vq >> e


# Gold sequence, TS 36.211 section 7.2

def _gold_registers(c_init, length):
    # Step both registers 28 bits at a time. Bit n of each integer is x(n).
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    filled = 31
    mask = (1 << 28) - 1
    while filled < length:
        low1 = x1 >> (filled - 31)
        low2 = x2 >> (filled - 31)
        new1 = (low1 ^ (low1 >> 3)) & mask
        new2 = (low2 ^ (low2 >> 1) ^ (low2 >> 2) ^ (low2 >> 3)) & mask
        x1 |= new1 << filled
        x2 |= new2 << filled
        filled += 28
    return x1, x2


_gold_cache = {}


def gold_bits(c_init, start, count):
    key = (c_init, start, count)
    if key not in _gold_cache:
        x1, x2 = _gold_registers(c_init, GOLD_NC + start + count)
        _gold_cache[key] = ((x1 ^ x2) >> (GOLD_NC + start)) & ((1 << count) - 1)
    return _gold_cache[key]


def gold_c(c_init, n):
    return gold_bits(c_init, n, 1)


# Hypotheses

@dataclass
class Hyp:
    valid: int = 0
    sfn0: int = 0
    sfi0: int = 0
    level: int = 0
    port: int = 0
    distributed: int = 0
    nacc4: int = 0
    prb_mask: int = 0
    n_id: int = 0

    @property
    def clamped_level(self):
        return min(self.level, 8)

    @property
    def repetitions(self):
        return 1 << self.clamped_level

    @property
    def sf0(self):
        return 10 * self.sfn0 + self.sfi0

    @property
    def groups(self):
        if self.distributed:
            return ("A", "B")
        return ("A",) if self.port < 2 else ("B",)

    def hyp_a(self):
        return (self.valid << 31) | (self.level << 16) | (self.sfn0 << 4) | self.sfi0

    def hyp_b(self):
        return ((self.n_id << 16) | (self.prb_mask << 4) | (self.nacc4 << 3)
                | (self.distributed << 2) | self.port)

    def packed(self):
        fields = ((self.valid, 1), (self.sfn0, 10), (self.sfi0, 4), (self.level, 4),
                  (self.port, 2), (self.distributed, 1), (self.nacc4, 1),
                  (self.prb_mask, 6), (self.n_id, 9))
        value = 0
        for item, width in fields:
            value = (value << width) | (item & ((1 << width) - 1))
        return value

    @classmethod
    def from_registers(cls, hyp_a, hyp_b):
        return cls(valid=(hyp_a >> 31) & 1, sfn0=(hyp_a >> 4) & 0x3FF, sfi0=hyp_a & 0xF,
                   level=(hyp_a >> 16) & 0xF, port=hyp_b & 3, distributed=(hyp_b >> 2) & 1,
                   nacc4=(hyp_b >> 3) & 1, prb_mask=(hyp_b >> 4) & 0x3F,
                   n_id=(hyp_b >> 16) & 0x1FF)

    @classmethod
    def from_packed(cls, value):
        widths = (("n_id", 9), ("prb_mask", 6), ("nacc4", 1), ("distributed", 1),
                  ("port", 2), ("level", 4), ("sfi0", 4), ("sfn0", 10), ("valid", 1))
        items = {}
        for name, width in widths:
            items[name] = value & ((1 << width) - 1)
            value >>= width
        return cls(**items)


def as_hyp(hyp):
    if isinstance(hyp, Hyp):
        return hyp
    if isinstance(hyp, dict):
        return Hyp(**hyp)
    return Hyp.from_packed(int(hyp))


def dmrs_block(sfn, sfi, hyp):
    hyp = as_hyp(hyp)
    if not hyp.nacc4:
        return sfi
    # Align blocks of four to the absolute subframe number, which 2*sfn + sfi equals mod 4.
    j4 = (2 * sfn + sfi) % 4
    return (sfi - j4) % 10


def dmrs_c_init(sfn, sfi, hyp):
    hyp = as_hyp(hyp)
    return (dmrs_block(sfn, sfi, hyp) + 1) * (2 * hyp.n_id + 1) * (1 << 16) + 2


def gold_seq(nb_prb0, sfn, sfi, hyp):
    """The four parts of a lane's sequence, one per DMRS symbol: bit t of seq[i] is
    c(660*i + 6*nb_prb0 + t)."""
    c_init = dmrs_c_init(sfn, sfi, hyp)
    return tuple(gold_bits(c_init, DMRS_PART_STRIDE * i + 6 * nb_prb0, SEQ_BITS)
                 for i in range(len(DMRS_SYMBOLS)))


# Resource grid

def re_index(symbol, subcarrier):
    return SUBCARRIERS * symbol + subcarrier


def dmrs_positions(groups=("A", "B"), prb_mask=0x3F):
    # (n, symbol index i, prb, m', group) for every DMRS RE, in RE order
    result = []
    for i, symbol in enumerate(DMRS_SYMBOLS):
        for prb in range(6):
            if not (prb_mask >> prb) & 1:
                continue
            for c in range(12):
                if c in GROUP_A and "A" in groups:
                    result.append((re_index(symbol, 12 * prb + c), i, prb, c // 5, "A"))
                elif c in GROUP_B and "B" in groups:
                    result.append((re_index(symbol, 12 * prb + c), i, prb, c // 5, "B"))
    return result


def is_dmrs(n):
    symbol, k = divmod(n, SUBCARRIERS)
    return symbol in DMRS_SYMBOLS and (k % 12) in GROUP_A + GROUP_B


def strip_select(part, prb, m_prime):
    """Strip select of one DMRS RE from the sequence part of its symbol, seq[i]."""
    c0 = (part >> (6 * prb + 2 * m_prime)) & 1
    c1 = (part >> (6 * prb + 2 * m_prime + 1)) & 1
    return qsel(c0, c1)


def qsel(c0, c1):
    return {(0, 0): 0, (1, 0): 1, (1, 1): 2, (0, 1): 3}[(c0, c1)]


def negate12(v):
    return sat(-v, 12)


def strip(i, q, qsel_value):
    if qsel_value == 0:
        return i, q
    if qsel_value == 1:
        return q, negate12(i)
    if qsel_value == 2:
        return negate12(i), negate12(q)
    return negate12(q), i


def cover_code(port, distributed, i, m_prime, prb_abs):
    if distributed or port in (0, 2):
        return 1
    w = (1, -1, 1, -1)
    if (m_prime + prb_abs) % 2:
        return w[3 - i]
    return w[i]


# Lane arithmetic

def repetition_shift(n):
    return n.bit_length() - 1


def lane_term(xi, xq, oc, os, k):
    ti = sat(rne(xi * oc - xq * os, 10 + k), 16)
    tq = sat(rne(xi * os + xq * oc, 10 + k), 16)
    return ti, tq


def _accumulate_one(old, term, n):
    if n == 1:
        return term
    if n & (n - 1) == 0:
        return sat(rne(old, 1) + term, 16)
    return sat(old + term, 16)


def accumulate(old, term, n):
    if isinstance(term, tuple):
        if n == 1:
            return term
        return tuple(_accumulate_one(a, t, n) for a, t in zip(old, term))
    return _accumulate_one(old, term, n)


def energy_l1(v):
    return abs(v[0]) + abs(v[1])


def correction_phases(c0, c1, level_gate, n):
    # None means rotation one in every symbol
    gate = level_gate << 12
    total = (c0[0] + c1[0], c0[1] + c1[1])
    if n == 1 or energy_l1(total) < gate:
        return None
    if energy_l1(c0) < gate or energy_l1(c1) < gate:
        return [cordic_vec(*normalize(*total))] * SYMBOLS
    th0 = cordic_vec(*normalize(*c0))
    th1 = cordic_vec(*normalize(*c1))
    d = signed16(th1 - th0)
    h = rne(d * 4681, 16)
    return [(th0 + h * (2 * s - 11)) % 65536 for s in range(SYMBOLS)]


def correction(c0, c1, level_gate, n):
    phases = correction_phases(c0, c1, level_gate, n)
    if phases is None:
        return [ROTATION_ONE] * SYMBOLS
    return [cordic_rot((-phi) % 65536) for phi in phases]


def gate_mode(c0, c1, level_gate, n):
    gate = level_gate << 12
    total = (c0[0] + c1[0], c0[1] + c1[1])
    if n == 1 or energy_l1(total) < gate:
        return "one"
    if energy_l1(c0) < gate or energy_l1(c1) < gate:
        return "phase"
    return "phase+freq"


def detector_energy(pilots, port, distributed, prb_mask, nb_prb0):
    """pilots[n] is the final stored (I, Q) of RE n."""
    groups = ("A", "B") if distributed else (("A",) if port < 2 else ("B",))
    total = 0
    for prb in range(6):
        if not (prb_mask >> prb) & 1:
            continue
        for slot in range(2):
            for group in groups:
                carriers = GROUP_A if group == "A" else GROUP_B
                si = 0
                sq = 0
                for i in (2 * slot, 2 * slot + 1):
                    for m_prime, c in enumerate(carriers):
                        w = cover_code(port, distributed, i, m_prime, nb_prb0 + prb)
                        a = pilots[re_index(DMRS_SYMBOLS[i], 12 * prb + c)]
                        si += w * a[0]
                        sq += w * a[1]
                total += si * si + sq * sq
    return total


# Vectorized lane datapath, used per subframe

def rne_array(v, m):
    if m == 0:
        return v.copy()
    q = v >> m
    r = v - (q << m)
    half = 1 << (m - 1)
    return q + ((r > half) | ((r == half) & ((q & 1) == 1)))


def sat_array(v, bits):
    return np.clip(v, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


_DMRS_ALL = dmrs_positions()
DMRS_N = np.array([p[0] for p in _DMRS_ALL])
DMRS_PRB = np.array([p[2] for p in _DMRS_ALL])
DMRS_INDEX = np.array([p[1] for p in _DMRS_ALL])
DMRS_MPRIME = np.array([p[3] for p in _DMRS_ALL])
DMRS_BIT = 6 * DMRS_PRB + 2 * DMRS_MPRIME
RE_SYMBOL = np.arange(RES) // SUBCARRIERS


def strip_grid(grid, seq):
    """Strip the DMRS sequence from every DMRS RE of a (1008, 2) grid, each symbol with its part."""
    bits = np.array([(seq[int(i)] >> int(b)) & 3 for i, b in zip(DMRS_INDEX, DMRS_BIT)])
    q = np.select([bits == 0, bits == 1, bits == 3, bits == 2], [0, 1, 2, 3])
    i = grid[DMRS_N, 0]
    qv = grid[DMRS_N, 1]
    neg_i = np.minimum(-i, 2047)
    neg_q = np.minimum(-qv, 2047)
    out = grid.copy()
    out[DMRS_N, 0] = np.select([q == 0, q == 1, q == 2, q == 3], [i, qv, neg_i, neg_q])
    out[DMRS_N, 1] = np.select([q == 0, q == 1, q == 2, q == 3], [qv, neg_i, neg_q, i])
    return out


_hyp_index_cache = {}


def hypothesis_dmrs(groups, prb_mask):
    key = (groups, prb_mask)
    if key not in _hyp_index_cache:
        slots = []
        for symbols in ((5, 6), (12, 13)):
            slots.append(np.array([p[0] for p in dmrs_positions(groups, prb_mask)
                                   if p[0] // SUBCARRIERS in symbols], dtype=np.int64))
        _hyp_index_cache[key] = slots
    return _hyp_index_cache[key]


def pilot_correlation(stripped, memory, groups, prb_mask):
    sums = []
    for index in hypothesis_dmrs(groups, prb_mask):
        xi = stripped[index, 0]
        xq = stripped[index, 1]
        ai = memory[index, 0]
        aq = memory[index, 1]
        sums.append((int(np.sum(xi * ai + xq * aq)), int(np.sum(xq * ai - xi * aq))))
    return sums[0], sums[1]


@dataclass
class CombineTrace:
    c0: tuple = (0, 0)
    c1: tuple = (0, 0)
    mode: str = "one"
    operands: list = field(default_factory=list)
    saturated: int = 0


def combine_subframe(memory, known, grid, first_sym, seq, hyp, n, gate_thr):
    """Combine one subframe as repetition n into a lane memory, in place."""
    stripped = strip_grid(grid, seq)
    trace = CombineTrace()

    # pilot pass and correction
    if n >= 2:
        index = np.concatenate(hypothesis_dmrs(hyp.groups, hyp.prb_mask))
        if not known[index].all():
            raise RuntimeError("pilot correlation reads an unwritten combining memory word")
        trace.c0, trace.c1 = pilot_correlation(stripped, memory, hyp.groups, hyp.prb_mask)
    trace.mode = gate_mode(trace.c0, trace.c1, gate_thr, n)
    trace.operands = correction(trace.c0, trace.c1, gate_thr, n)

    # data pass
    start = SUBCARRIERS * first_sym
    symbols = RE_SYMBOL[start:]
    cosine = np.array([op[0] for op in trace.operands])[symbols]
    sine = np.array([op[1] for op in trace.operands])[symbols]
    xi = stripped[start:, 0]
    xq = stripped[start:, 1]
    k = repetition_shift(n)
    raw_i = rne_array(xi * cosine - xq * sine, 10 + k)
    raw_q = rne_array(xi * sine + xq * cosine, 10 + k)
    ti = sat_array(raw_i, 16)
    tq = sat_array(raw_q, 16)
    trace.saturated = int(np.sum(ti != raw_i) + np.sum(tq != raw_q))
    if n == 1:
        memory[start:, 0] = ti
        memory[start:, 1] = tq
        known[start:] = True
        return trace
    if not known[start:].all():
        raise RuntimeError("accumulate reads an unwritten combining memory word")
    old = memory[start:]
    if n & (n - 1) == 0:
        old = rne_array(old, 1)
    sum_i = old[:, 0] + ti
    sum_q = old[:, 1] + tq
    memory[start:, 0] = sat_array(sum_i, 16)
    memory[start:, 1] = sat_array(sum_q, 16)
    trace.saturated += int(np.sum(memory[start:, 0] != sum_i) + np.sum(memory[start:, 1] != sum_q))
    return trace


def lane_energy(memory, hyp, nb_prb0):
    pilots = {int(n): (int(memory[n, 0]), int(memory[n, 1])) for n in DMRS_N}
    return detector_energy(pilots, hyp.port, hyp.distributed, hyp.prb_mask, nb_prb0)


# Readings of the documents
#
# Where the documents leave a point open, the model follows one of these
# rules. A rule marked unknown makes the model leave the affected bits out of
# every read mask, or refuse a case that depends on them.

# The power-on reset may or may not leave a block resend in flight, so COMMIT
# busy and the block-taken bit are unknown until the first subframe start, and
# no block register may be written before it.
POWER_ON_RESEND_UNKNOWN = True

# A core reset alone makes the fabric side send the block again, with the
# load request and new marks that the core had not taken, once a block has
# been committed since the last fab reset.
CORE_RESET_RESENDS_BLOCK = True

# A fab reset completes a commit in flight: the core takes the whole block at
# its next subframe start, COMMIT reads busy and the registers keep the block
# until then, and they return to 0 once it is taken (see fab_reset_fall and
# start_subframe). A commit held back by a core reset is dropped with the
# registers. The hardware sends a commit one fab_clk cycle after its write,
# so a case keeps a fab reset a few cycles away from a commit.

# After a symbol start cuts a symbol short, whether the beats up to the next
# subframe start set the dropped bit is unknown.
SHORT_SYMBOL_DROP_UNKNOWN = True

# A passing lane still drains at the engine start of the next subframe and has
# finished at the engine start of the second one after its decision.
DRAIN_SUBFRAMES = 2

# While the subframe number is invalid, SF_NOW bits 13:0 are known only until
# the first subframe start after the reset (they hold 0 until then).
SF_NOW_INVALID_FIELD_UNKNOWN = True


# Registers and commands

ADDR_ID = 0x000
ADDR_COMMIT = 0x004
ADDR_CFG = 0x008
ADDR_SF_LOAD = 0x00C
ADDR_HYP = 0x040
ADDR_GATE = 0x080
ADDR_DET = 0x0C0
ADDR_IRQ_STATUS = 0x100
ADDR_IRQ_ENABLE = 0x104
ADDR_LANE_STATUS = 0x108
ADDR_SF_NOW = 0x10C
CORE_REGISTERS = (ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_LANE_STATUS, ADDR_SF_NOW)
LANE_BITS = (1 << LANES) - 1
IRQ_MASK = 0x00070000 | (LANE_BITS << 8) | LANE_BITS
IRQ_LOST = 1 << 16
IRQ_DROPPED = 1 << 17
IRQ_TAKEN = 1 << 18

OP_WRITE = 0x1
OP_READ = 0x2
OP_READ_ERROR = 0x3
OP_STREAM = 0x4
OP_IDLE = 0x5
OP_CORE_RESET = 0x6
OP_FAB_RESET = 0x7
OP_DRAIN_WAIT = 0x8
OP_BACKPRESSURE = 0x9
OP_PACE = 0xA
OP_IRQ = 0xB
OP_FIRST_CYCLE = 0xC
OP_END = 0xF

# Timeline estimate in core_clk cycles. The bench runs at these rates only
# on average, so every check that depends on time keeps a margin.
CORE_PER_FAB = 20.833 / 8.138
AHB_FAB_CYCLES = 3
AHB_CORE_BACKED_FAB_CYCLES = 12
ENGINE_OVERHEAD = 292
DRAIN_LATENCY = 6
READY_AFTER_RESET = 2
COMMIT_LEAD = 50
FAB_RESET_COMMIT_GAP = 4 * CORE_PER_FAB
TIME_MARGIN = 400


def engine_cycles(first_sym):
    return ENGINE_OVERHEAD + SUBCARRIERS * (SYMBOLS - first_sym)


class CaseError(Exception):
    """The case breaks a timing rule of the plan, or its expected fields disagree with the model."""


def sign12(v):
    return wrap(v & 0xFFF, 12)


def pack_re(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


@dataclass
class Block:
    first_sym: int = 0
    nb_prb0: int = 0
    sf_load: int = 0
    sfn_load: int = 0
    sfi_load: int = 0
    hyp_new: list = field(default_factory=lambda: [0] * LANES)
    hyp: list = field(default_factory=lambda: [Hyp() for _ in range(LANES)])
    gate_thr: list = field(default_factory=lambda: [0] * LEVELS)
    det_thr: list = field(default_factory=lambda: [0] * LEVELS)


@dataclass
class Subframe:
    count: int
    valid: bool
    number: int
    block: Block
    taken: bool
    grid: np.ndarray = None
    symbol: int = 0
    re_count: int = 0
    lost: bool = False
    engine_start: float = 0.0
    engine_done: float = 0.0

    @property
    def sfn(self):
        return self.number // 10

    @property
    def sfi(self):
        return self.number % 10

    @property
    def first_sym(self):
        return self.block.first_sym


class Lane:
    def __init__(self, index):
        self.index = index
        self.memory = np.zeros((RES, 2), dtype=np.int64)
        self.known = np.zeros(RES, dtype=bool)
        self.reset()

    def reset(self):
        self.mode = "idle"
        self.hyp = None
        self.n = 0
        self.draining = False
        self.drain_until = None
        self.drain_end_time = 0.0


class Screener:
    """Runs one case at the level of subframes and keeps every port-visible result."""

    def __init__(self, beats, log=None):
        self.beats = beats
        self.log = log or (lambda text: None)
        self.now = 0.0
        self.floor = 0.0
        self.next_beat = 0
        self.pace = 0
        self.last_close_time = None
        self.backpressure = (0, 0)
        self.stall = 0
        self.scheduled = []
        self.core_edges = []
        self.core_in_reset = False
        self.fab_in_reset = False
        self.core_ready_time = 0.0
        self.events = []
        self.recent = []
        self.event_serial = 0
        self.decisions = []
        self.out = []
        self.notes = []
        self.gate_log = []
        self.saturated = 0
        self.drain_free_time = 0.0
        self.engine_count = 0
        self.subframes_started = 0
        self.subframes_lost = 0
        self.beats_dropped = 0
        self.lanes = [Lane(i) for i in range(LANES)]
        self.fab_reset_state()
        self.core_reset_state()
        self.power_on_doubt = POWER_ON_RESEND_UNKNOWN

    # fab_clk domain

    def fab_reset_state(self):
        self.reg_cfg = 0
        self.reg_sf_load = 0
        self.reg_hyp_a = [0] * LANES
        self.reg_hyp_b = [0] * LANES
        self.reg_gate = [0] * LEVELS
        self.reg_det = [0] * LEVELS
        self.marks = [0] * LANES
        self.load_request = 0
        self.commit_pending = False
        self.commit_time = None
        self.commit_floor = None
        self.committed = False
        self.clear_owed = False

    def fab_block(self):
        return Block(first_sym=min(self.reg_cfg & 7, 4), nb_prb0=(self.reg_cfg >> 8) & 0x7F,
                     sf_load=self.load_request, sfn_load=(self.reg_sf_load >> 4) & 0x3FF,
                     sfi_load=self.reg_sf_load & 0xF, hyp_new=list(self.marks),
                     hyp=[Hyp.from_registers(a, b) for a, b in zip(self.reg_hyp_a, self.reg_hyp_b)],
                     gate_thr=list(self.reg_gate), det_thr=list(self.reg_det))

    # core_clk domain

    def core_reset_state(self):
        self.block = Block()
        self.irq_status = 0
        self.irq_uncertain = 0
        self.irq_enable = 0
        self.sf_valid = False
        self.sf_number = 0
        self.started_since_reset = False
        self.cut_short = False
        self.current = None
        self.closed = []
        self.engine_free = self.now
        self.last_pass = [0] * LANES
        self.status_running = [0] * LANES
        self.status_pending = [0] * LANES
        self.status_draining = [0] * LANES
        self.events = []
        self.recent = []
        for lane in self.lanes:
            lane.reset()

    def lane_status(self):
        value = 0
        for lane in range(LANES):
            value |= self.last_pass[lane] << lane
            value |= self.status_running[lane] << (8 + lane)
            value |= self.status_draining[lane] << (16 + lane)
            value |= self.status_pending[lane] << (24 + lane)
        return value

    # Status events, applied in time order when software looks

    def schedule(self, time, kind, *args):
        self.event_serial += 1
        self.events.append((time, self.event_serial, kind, args))

    def apply_event(self, kind, args):
        if kind == "irq":
            self.irq_status |= args[0] & IRQ_MASK
            self.irq_uncertain &= ~args[0]
        elif kind == "maybe":
            self.irq_uncertain |= args[0] & ~self.irq_status
        elif kind == "lane":
            lane, name, value = args
            getattr(self, "status_" + name)[lane] = value
        elif kind == "pass":
            lane, value = args
            self.last_pass[lane] = value

    def apply_events(self, until):
        due = sorted((e for e in self.events if e[0] <= until), key=lambda e: (e[0], e[1]))
        self.events = [e for e in self.events if e[0] > until]
        for time, _, kind, args in due:
            irq_before = self.irq_status
            lane_before = self.lane_status()
            self.apply_event(kind, args)
            changed_irq = irq_before ^ self.irq_status
            changed_lane = lane_before ^ self.lane_status()
            if changed_irq or changed_lane:
                self.recent.append((time, changed_irq, changed_lane))
        self.recent = [r for r in self.recent if r[0] > until - 2 * TIME_MARGIN]

    def doubtful_bits(self, time, settled_unknown=True):
        # settled_unknown adds the interrupt bits that an event long ago may have set
        irq = self.irq_uncertain if settled_unknown else 0
        lane_bits = 0
        for event_time, changed_irq, changed_lane in self.recent:
            if event_time > time - TIME_MARGIN:
                irq |= changed_irq
                lane_bits |= changed_lane
        for event_time, _, kind, args in self.events:
            if event_time > time + TIME_MARGIN:
                continue
            if kind in ("irq", "maybe"):
                irq |= args[0] & ~self.irq_status
            elif kind == "lane":
                lane, name, value = args
                if getattr(self, "status_" + name)[lane] != value:
                    offset = {"running": 8, "draining": 16, "pending": 24}[name]
                    lane_bits |= 1 << (offset + lane)
            elif kind == "pass" and self.last_pass[args[0]] != args[1]:
                lane_bits |= 1 << args[0]
        return irq & IRQ_MASK, lane_bits

    # Timeline

    def advance(self, nominal, minimum):
        self.now += nominal
        self.floor += minimum
        self.run_scheduled()

    def add_reset(self, kind, length, delay):
        start = self.now + delay
        if kind == "core":
            self.core_edges += [start, start + length]
        self.scheduled.append((start, kind, "fall"))
        self.scheduled.append((start + length, kind, "rise"))
        self.scheduled.sort(key=lambda item: item[0])

    def run_scheduled(self):
        while self.scheduled and self.scheduled[0][0] <= self.now:
            time, kind, phase = self.scheduled.pop(0)
            getattr(self, f"{kind}_reset_{phase}")(time)

    def near_core_reset_edge(self, time):
        return any(abs(edge - time) < 60 for edge in self.core_edges)

    def core_reset_fall(self, time):
        self.apply_events(time)
        if self.clear_owed:
            # The core drops the commit in flight, so the fabric side clears the
            # registers that a fab reset left to it.
            self.fab_reset_state()
        busy = [s for s in self.closed if s.engine_done > time]
        if busy or self.drain_free_time > time:
            self.fail(f"core reset at {time:.0f} while the engine or a drain is busy")
        if self.current is not None:
            self.log(f"  core reset at {time:.0f} clears subframe {self.current.count} in its fill")
        else:
            self.log(f"  core reset at {time:.0f}")
        self.core_reset_state()
        self.drain_free_time = time
        self.core_in_reset = True
        self.notes.append(f"core reset at about cycle {time:.0f}")

    def core_reset_rise(self, time):
        self.core_in_reset = False
        self.core_ready_time = time + READY_AFTER_RESET + 1
        self.engine_free = time
        # The fabric side sends the block again when the core comes out of reset.
        if CORE_RESET_RESENDS_BLOCK and not self.fab_in_reset and self.committed:
            self.commit_pending = True
            self.commit_time = time
            self.commit_floor = None

    def fab_reset_fall(self, time):
        self.log(f"  fab reset at {time:.0f}")
        self.fab_in_reset = True
        if self.commit_pending and time - self.commit_time < FAB_RESET_COMMIT_GAP:
            self.fail(f"fab reset at {time:.0f} right after a commit")
        if self.commit_pending and not self.core_in_reset:
            # The commit has been sent: the core takes the whole block, and the
            # registers keep it until then.
            self.log("  the commit in flight goes on")
            self.committed = False
            self.clear_owed = True
        else:
            # drop a commit held back by a core reset along with the registers
            self.fab_reset_state()
        self.notes.append(f"fab reset at about cycle {time:.0f}")

    def fab_reset_rise(self, time):
        self.fab_in_reset = False

    def fail(self, text):
        raise CaseError(text)

    # Register access

    def ahb_cycles(self, address):
        if address in CORE_REGISTERS and not self.core_in_reset:
            return AHB_CORE_BACKED_FAB_CYCLES * CORE_PER_FAB, 6 * CORE_PER_FAB
        return AHB_FAB_CYCLES * CORE_PER_FAB, 2 * CORE_PER_FAB

    def before_access(self, address):
        if self.fab_in_reset:
            self.fail("AHB access during the fab reset")
        if (address in CORE_REGISTERS or address == ADDR_COMMIT) and self.near_core_reset_edge(self.now):
            self.fail(f"core-backed access to {address:#x} near a core reset edge")
        self.apply_events(self.now)

    def write(self, address, data):
        self.before_access(address)
        response = self.write_response(address, data)
        self.advance(*self.ahb_cycles(address))
        return response

    def read(self, address):
        """Returns (response, value, doubtful bits)."""
        self.before_access(address)
        result = self.read_value(address)
        self.advance(*self.ahb_cycles(address))
        return result

    def block_writable(self):
        if self.power_on_doubt:
            self.fail("block write before the first subframe start, while a power-on resend "
                      "may be in flight")
        return not (self.commit_pending and not self.core_in_reset)

    @staticmethod
    def block_register(address):
        if address % 4:
            return False
        return (address in (ADDR_CFG, ADDR_SF_LOAD) or ADDR_HYP <= address < ADDR_HYP + 8 * LANES
                or ADDR_GATE <= address < ADDR_GATE + 4 * LEVELS
                or ADDR_DET <= address < ADDR_DET + 4 * LEVELS)

    def write_response(self, address, data):
        if address == ADDR_COMMIT:
            if not data & 1:
                return 0
            if not self.block_writable():
                return 1
            self.commit_pending = True
            self.commit_time = self.now
            self.commit_floor = self.floor
            self.committed = True
            return 0
        if self.block_register(address):
            if not self.block_writable():
                return 1
            if address == ADDR_CFG:
                self.reg_cfg = data & 0x7F07
            elif address == ADDR_SF_LOAD:
                self.reg_sf_load = data & 0x3FFF
                self.load_request = 1
            elif address < ADDR_GATE:
                slot = (address - ADDR_HYP) // 4
                if slot % 2:
                    self.reg_hyp_b[slot // 2] = data & 0x01FF03FF
                else:
                    self.reg_hyp_a[slot // 2] = data & 0x800F3FFF
                self.marks[slot // 2] = 1
            elif address < ADDR_DET:
                self.reg_gate[(address - ADDR_GATE) // 4] = data & 0xFFFFFF
            else:
                self.reg_det[(address - ADDR_DET) // 4] = data & 0xFFFFFF
            return 0
        if address in (ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE):
            if self.core_in_reset:
                return 1
            if address == ADDR_IRQ_STATUS:
                doubt, _ = self.doubtful_bits(self.now, settled_unknown=False)
                self.irq_status &= ~data & IRQ_MASK
                self.irq_uncertain = (self.irq_uncertain & ~data) | (doubt & data & IRQ_MASK)
            else:
                self.irq_enable = data & IRQ_MASK
            return 0
        if address in (ADDR_ID, ADDR_LANE_STATUS, ADDR_SF_NOW):
            raise CaseError(f"write to read-only register {address:#x} has no specified response")
        return 1

    def read_value(self, address):
        if address == ADDR_ID:
            return 0, ID_VALUE, 0
        if address == ADDR_COMMIT:
            busy = int(self.commit_pending and not self.core_in_reset)
            return 0, busy | (int(self.core_in_reset) << 1), int(self.power_on_doubt)
        if address == ADDR_CFG:
            return 0, self.reg_cfg, 0
        if address == ADDR_SF_LOAD:
            return 0, self.reg_sf_load | (self.load_request << 31), 0
        if address % 4 == 0 and ADDR_HYP <= address < ADDR_HYP + 8 * LANES:
            slot = (address - ADDR_HYP) // 4
            value = self.reg_hyp_b[slot // 2] if slot % 2 else self.reg_hyp_a[slot // 2]
            return 0, value, 0
        if address % 4 == 0 and ADDR_GATE <= address < ADDR_GATE + 4 * LEVELS:
            return 0, self.reg_gate[(address - ADDR_GATE) // 4], 0
        if address % 4 == 0 and ADDR_DET <= address < ADDR_DET + 4 * LEVELS:
            return 0, self.reg_det[(address - ADDR_DET) // 4], 0
        if address in CORE_REGISTERS:
            if self.core_in_reset:
                return 1, 0, 0
            irq_doubt, lane_doubt = self.doubtful_bits(self.now)
            if address == ADDR_IRQ_STATUS:
                return 0, self.irq_status, irq_doubt
            if address == ADDR_IRQ_ENABLE:
                return 0, self.irq_enable, 0
            if address == ADDR_LANE_STATUS:
                return 0, self.lane_status(), lane_doubt
            number = ((self.sf_number // 10) << 4) | (self.sf_number % 10)
            if not self.sf_valid:
                # The number field of an invalid number is only known while it
                # still holds its reset value.
                unknown = SF_NOW_INVALID_FIELD_UNKNOWN and self.started_since_reset
                return 0, 0, 0x3FFF if unknown else 0
            return 0, (1 << 31) | number, 0
        return 1, 0, 0

    def irq_level(self):
        self.apply_events(self.now)
        irq_doubt, _ = self.doubtful_bits(self.now)
        surely_high = self.irq_status & self.irq_enable & ~irq_doubt
        maybe_high = (self.irq_status | irq_doubt) & self.irq_enable
        if maybe_high and not surely_high:
            self.fail(f"irq level at {self.now:.0f} depends on an event close in time")
        return int(bool(surely_high))

    # FFT stream and ingress

    def stream(self, first, count, gap):
        if first != self.next_beat:
            self.notes.append(f"stream starts at beat {first}, after beat {self.next_beat - 1}")
        for index in range(first, first + count):
            self.send_beat(index, gap)
        self.next_beat = first + count

    def send_beat(self, index, gap):
        user, data = self.beats[index]
        self.advance(1 + gap / 2, 1)
        if self.core_in_reset or self.now < self.core_ready_time:
            self.fail(f"beat {index} offered while the core is in reset")
        if user & 2:
            self.wait_for_engine()
        elif self.closing_beat(user) and self.pace and self.last_close_time is not None:
            self.now = max(self.now, self.last_close_time + self.pace)
        self.run_scheduled()
        self.ingress_beat(user, data)

    def wait_for_engine(self):
        # Hold a start while the last closed or lost subframe waits for the engine. A start
        # beat right after a closing beat or a short symbol is accepted only then, and an
        # early start, accepted at once, starts its subframe only then.
        previous = self.closed[-1] if self.closed else None
        if previous is not None and previous.engine_start > self.now:
            self.now = previous.engine_start
            self.run_scheduled()
            self.apply_events(self.now)

    def closing_beat(self, user):
        current = self.current
        return (current is not None and not user & 1 and current.symbol == 13
                and current.re_count == SUBCARRIERS - 1)

    def ingress_beat(self, user, data):
        self.apply_events(self.now)
        i = sign12(data)
        q = sign12(data >> 16)
        current = self.current

        # subframe start
        if user & 2:
            if current is not None:
                self.end_lost(current, "subframe start before it closed")
                self.wait_for_engine()
            self.start_subframe()
            self.store(i, q)
            return

        # no open subframe
        if current is None:
            self.drop(maybe=self.cut_short)
            return

        # symbol start
        if user & 1:
            if current.re_count < SUBCARRIERS:
                self.end_lost(current, f"symbol start after {current.re_count} REs of symbol "
                                       f"{current.symbol}")
                self.cut_short = SHORT_SYMBOL_DROP_UNKNOWN
                self.drop(maybe=SHORT_SYMBOL_DROP_UNKNOWN)
                return
            current.symbol += 1
            current.re_count = 0
            self.store(i, q)
            return

        # RE within a symbol
        if current.re_count >= SUBCARRIERS:
            self.drop()
            return
        self.store(i, q)

    def drop(self, maybe=False):
        self.beats_dropped += 1
        self.schedule(self.now, "maybe" if maybe else "irq", IRQ_DROPPED)

    def start_subframe(self):
        taken = False
        if self.power_on_doubt:
            self.schedule(self.now, "maybe", IRQ_TAKEN)
        if self.commit_pending:
            lead = self.now - self.commit_time
            if self.commit_floor is not None:
                lead = min(lead, self.floor - self.commit_floor)
            else:
                lead -= 20
            if lead < COMMIT_LEAD:
                self.fail(f"commit only {lead:.0f} cycles before a subframe start")
            self.block = self.fab_block()
            self.marks = [0] * LANES
            self.load_request = 0
            self.commit_pending = False
            taken = True
            self.schedule(self.now, "irq", IRQ_TAKEN)
            if self.clear_owed:
                # the clear that a fab reset left until the block was taken
                self.fab_reset_state()
        self.power_on_doubt = False
        self.started_since_reset = True
        self.cut_short = False
        if taken and self.block.sf_load:
            self.sf_valid = True
            self.sf_number = 10 * self.block.sfn_load + self.block.sfi_load
        elif self.sf_valid:
            self.sf_number = (self.sf_number + 1) % SUBFRAME_COUNT
        self.current = Subframe(count=self.subframes_started, valid=self.sf_valid,
                                number=self.sf_number, block=self.block, taken=taken,
                                grid=np.zeros((RES, 2), dtype=np.int64),
                                symbol=self.block.first_sym)
        self.subframes_started += 1

    def store(self, i, q):
        current = self.current
        current.grid[SUBCARRIERS * current.symbol + current.re_count] = (i, q)
        current.re_count += 1
        if current.symbol == 13 and current.re_count == SUBCARRIERS:
            self.close(current)

    def end_lost(self, subframe, reason):
        subframe.lost = True
        self.subframes_lost += 1
        self.schedule(self.now, "irq", IRQ_LOST)
        self.log(f"  subframe {subframe.count} lost: {reason}")
        self.close(subframe)

    def close(self, subframe):
        self.current = None
        self.last_close_time = self.now
        subframe.engine_start = max(self.now + 2, self.engine_free)
        subframe.engine_done = subframe.engine_start + engine_cycles(subframe.first_sym)
        self.engine_free = subframe.engine_done
        self.closed.append(subframe)
        self.engine(subframe)

    # Engine

    def engine(self, subframe):
        count = self.engine_count
        self.engine_count += 1
        block = subframe.block
        start = subframe.engine_start
        done = subframe.engine_done
        decided = []

        # end drains by the rule of the verification plan
        for lane in self.lanes:
            if lane.draining and count >= lane.drain_until:
                lane.draining = False

        # take new hypotheses
        if subframe.taken:
            for lane in self.lanes:
                if not block.hyp_new[lane.index]:
                    continue
                hyp = block.hyp[lane.index]
                if lane.mode == "running":
                    self.log(f"  lane {lane.index} abandons its hypothesis at subframe {subframe.count}")
                lane.hyp = hyp
                lane.mode = "pending" if hyp.valid else "idle"

        # start or refuse pending lanes
        for lane in self.lanes:
            if lane.mode != "pending" or not subframe.valid:
                continue
            j = (subframe.number - lane.hyp.sf0) % SUBFRAME_COUNT
            if j == 0:
                self.check_drain_timing(lane, start)
                if lane.draining:
                    self.refuse(lane, subframe, "its lane is draining")
                else:
                    lane.mode = "running"
                    lane.n = 1
            elif j < lane.hyp.repetitions:
                self.refuse(lane, subframe, "its starting subframe has passed")

        # combine running lanes
        for lane in self.lanes:
            if lane.mode != "running":
                continue
            hyp = lane.hyp
            seq = gold_seq(block.nb_prb0, subframe.sfn, subframe.sfi, hyp)
            grid = np.zeros((RES, 2), dtype=np.int64) if subframe.lost else subframe.grid
            lane.last_trace = combine_subframe(lane.memory, lane.known, grid, subframe.first_sym,
                                               seq, hyp, lane.n, block.gate_thr[hyp.clamped_level])
            self.gate_log.append((subframe.count, lane.index, lane.n, lane.last_trace.mode))
            self.saturated += lane.last_trace.saturated
            if lane.n < hyp.repetitions:
                lane.n += 1
                continue
            energy = lane_energy(lane.memory, hyp, block.nb_prb0)
            threshold = block.det_thr[hyp.clamped_level] << 18
            decided.append((lane, int(energy >= threshold), energy, threshold))
            lane.mode = "idle"

        # report decisions and queue drains
        for lane, passed, energy, threshold in decided:
            ratio = energy / threshold if threshold else float("inf")
            self.decisions.append(dict(lane=lane.index, passed=passed, time=done,
                                       subframe=subframe.count, energy=energy,
                                       threshold=threshold, ratio=ratio))
            self.log(f"  lane {lane.index} {'passes' if passed else 'drops'} at subframe "
                     f"{subframe.count} (E/threshold {ratio:.3g})")
            self.schedule(done, "irq", 1 << lane.index)
            self.schedule(done, "pass", lane.index, passed)
            if passed:
                lane.draining = True
                lane.drain_until = count + DRAIN_SUBFRAMES
                self.queue_drain(lane, subframe.first_sym, done)

        # update the status seen by software
        for lane in self.lanes:
            decides = any(d[0] is lane for d in decided)
            self.schedule(start + 1, "lane", lane.index, "pending", int(lane.mode == "pending"))
            self.schedule(start + 1, "lane", lane.index, "running", int(lane.mode == "running" or decides))
            if decides:
                self.schedule(done, "lane", lane.index, "running", 0)

    def refuse(self, lane, subframe, reason):
        lane.mode = "idle"
        self.schedule(subframe.engine_start + 1, "irq", 1 << (8 + lane.index))
        self.log(f"  lane {lane.index} refuses its hypothesis at subframe {subframe.count}: {reason}")

    def check_drain_timing(self, lane, start):
        # The rule says a drain has ended by the second engine start after its
        # decision. Check that the estimated timeline agrees where it matters.
        if lane.drain_until is None:
            return
        timeline = start < lane.drain_end_time
        if timeline != lane.draining or abs(start - lane.drain_end_time) < TIME_MARGIN:
            self.fail(f"lane {lane.index} hypothesis starts at about {start:.0f}, its drain ends "
                      f"at about {lane.drain_end_time:.0f}")

    def queue_drain(self, lane, first_sym, decision_time):
        count = SUBCARRIERS * (SYMBOLS - first_sym)
        start_n = SUBCARRIERS * first_sym
        if not lane.known[start_n:].all():
            raise CaseError(f"lane {lane.index} drains an unwritten word")
        for b in range(count):
            i, q = lane.memory[start_n + b]
            self.out.append((lane.index, int(b == count - 1), pack_re(int(i), int(q))))
        mode, parameter = self.backpressure
        duration = count
        if mode == 1:
            duration = count * 256 / max(1, 256 - parameter)
        elif mode == 2:
            # the stall of mode 2 hits only the first drain after the command
            duration = count + self.stall
            self.stall = 0
        begin = max(decision_time + DRAIN_LATENCY, self.drain_free_time)
        self.drain_free_time = begin + duration
        lane.drain_end_time = self.drain_free_time
        self.schedule(decision_time, "lane", lane.index, "draining", 1)
        self.schedule(lane.drain_end_time, "lane", lane.index, "draining", 0)

    def drain_wait(self):
        last = max([d["time"] for d in self.decisions] + [self.drain_free_time, self.now])
        waited = last + 4 - self.now
        self.now += waited
        self.run_scheduled()
        for lane in self.lanes:
            lane.draining = False
        # everything before this point has arrived, so its time is settled
        self.apply_events(self.now)
        self.recent = [r for r in self.recent if r[0] > self.now]
        self.events = [e for e in self.events if e[0] > self.now]
        return waited

    def engine_quiet(self):
        return all(s.engine_done <= self.now for s in self.closed)

    # Commands

    def run(self, commands, fill=False):
        """Runs the commands. With fill, returns them with the expected fields worked out."""
        result = []
        for line, (op, a, b, c) in enumerate(commands):
            try:
                result.append(self.command(op, a, b, c, fill))
            except CaseError as error:
                raise CaseError(f"command {line} ({op:X} {a:X} {b:X} {c:X}): {error}") from None
        return result

    def command(self, op, a, b, c, fill):
        if op == OP_WRITE:
            response = self.write(a, b)
            if not fill and response != c:
                raise CaseError(f"write response {response}, case expects {c}")
            return (op, a, b, response)
        if op == OP_READ:
            response, value, doubt = self.read(a)
            if response:
                raise CaseError("read gets an ERROR response")
            mask = c & ~doubt
            if not fill and ((value ^ b) & c or c & doubt):
                raise CaseError(f"read {value:#x} (doubtful {doubt:#x}), case expects {b:#x} mask {c:#x}")
            return (op, a, value & mask, mask)
        if op == OP_READ_ERROR:
            response, _, _ = self.read(a)
            if not response:
                raise CaseError("read expected to get ERROR gets OKAY")
            return (op, a, 0, 0)
        if op == OP_STREAM:
            self.stream(a, b, c)
            return (op, a, b, c)
        if op == OP_IDLE:
            self.advance(a, a)
            return (op, a, 0, 0)
        if op == OP_CORE_RESET:
            self.add_reset("core", a, b)
            return (op, a, b, 0)
        if op == OP_FAB_RESET:
            self.add_reset("fab", a * CORE_PER_FAB, b * CORE_PER_FAB)
            return (op, a, b, 0)
        if op == OP_DRAIN_WAIT:
            self.drain_wait()
            if not fill and (a, b) != (len(self.decisions), len(self.out)):
                raise CaseError(f"drain wait counts {a} and {b}, model has {len(self.decisions)} "
                                f"and {len(self.out)}")
            return (op, len(self.decisions), len(self.out), 0)
        if op == OP_BACKPRESSURE:
            self.backpressure = (a, b)
            self.stall = b if a == 2 else 0
            return (op, a, b, 0)
        if op == OP_PACE:
            self.pace = a
            return (op, a, 0, 0)
        if op == OP_IRQ:
            level = self.irq_level()
            if not fill and level != a:
                raise CaseError(f"irq level {level}, case expects {a}")
            return (op, level, 0, 0)
        if op == OP_FIRST_CYCLE:
            return self.first_cycle(a, b, c, fill)
        if op == OP_END:
            if not self.engine_quiet() or self.drain_free_time > self.now:
                self.fail("end while the engine or a drain is busy")
            return (op, 0, 0, 0)
        raise CaseError(f"unknown command {op:X}")

    def first_cycle(self, domain, address, data, fill):
        if domain == 0:
            self.add_reset("core", 8, 0)
            self.advance(8, 8)
            self.run_scheduled()
            self.now = max(self.now, self.core_ready_time)
            index = self.next_beat
            self.send_beat(index, 0)
            self.next_beat = index + 1
            return (OP_FIRST_CYCLE, 0, address, data)
        self.add_reset("fab", 8 * CORE_PER_FAB, 0)
        self.advance(8 * CORE_PER_FAB, 8 * CORE_PER_FAB)
        self.run_scheduled()
        self.advance(2 * CORE_PER_FAB, 2 * CORE_PER_FAB)
        response = self.write(address, data)
        if response:
            raise CaseError("the first-cycle write would get an ERROR response")
        return (OP_FIRST_CYCLE, 1, address, data)

    # Summary

    def summary(self):
        lines = [f"{len(self.decisions)} decisions, {len(self.out)} decoder beats, "
                 f"{self.subframes_started} subframes started ({self.subframes_lost} lost), "
                 f"{self.beats_dropped} beats dropped, {self.saturated} saturated sums, "
                 f"about {self.now:.0f} cycles",
                 f"  at the end: IRQ_STATUS {self.irq_status:#07x}, LANE_STATUS {self.lane_status():#010x}, "
                 f"SF_NOW {f'sfn {self.sf_number // 10} sfi {self.sf_number % 10}' if self.sf_valid else 'invalid'}"]
        for d in self.decisions:
            lines.append(f"  lane {d['lane']} {'pass' if d['passed'] else 'drop'} at subframe "
                         f"{d['subframe']}, E/threshold {d['ratio']:.3g}")
        modes = {}
        for _, lane, n, mode in self.gate_log:
            if n > 1:
                modes.setdefault(lane, {}).setdefault(mode, 0)
                modes[lane][mode] += 1
        for lane, counts in sorted(modes.items()):
            text = ", ".join(f"{mode} {count}" for mode, count in sorted(counts.items()))
            lines.append(f"  lane {lane} corrections: {text}")
        for note in self.notes:
            lines.append(f"  note: {note}")
        return "\n".join(lines)


# Case files

def read_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                records.append(tuple(int(field_text, 16) for field_text in line.split()))
    return records


def write_records(path, records, widths):
    with open(path, "w") as handle:
        for record in records:
            handle.write(" ".join(f"{value:0{width}x}" if width else f"{value:x}"
                                  for value, width in zip(record, widths)) + "\n")


def run_case(folder, fill=False, log=None, commands=None, beats=None):
    """Runs a case folder. With fill, writes the expected fields and files."""
    if beats is None:
        beats = read_records(os.path.join(folder, "beats.hex"))
    if commands is None:
        commands = read_records(os.path.join(folder, "cmd.hex"))
    model = Screener(beats, log=log)
    filled = model.run(commands, fill=fill)
    decisions = [(d["lane"], d["passed"]) for d in model.decisions]
    if fill:
        write_records(os.path.join(folder, "cmd.hex"), filled, (0, 0, 0, 0))
        write_records(os.path.join(folder, "expect_dec.hex"), decisions, (0, 0))
        write_records(os.path.join(folder, "expect_out.hex"), model.out, (0, 0, 8))
        return model, True
    same = (read_records(os.path.join(folder, "expect_dec.hex")) == decisions
            and read_records(os.path.join(folder, "expect_out.hex")) == model.out)
    return model, same


def main():
    parser = argparse.ArgumentParser(description="rcs_top reference model")
    parser.add_argument("cases", nargs="*", help="case folders to check")
    parser.add_argument("--write", action="store_true",
                        help="write the expected files instead of checking them")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    status = 0
    for folder in args.cases:
        if not os.path.isdir(folder):
            continue
        name = os.path.basename(os.path.normpath(folder))
        if not os.path.isfile(os.path.join(folder, "cmd.hex")):
            print(f"case {name}: no cmd.hex, skipped")
            continue
        print(f"case {name}")
        model, same = run_case(folder, fill=args.write, log=print if args.verbose else None)
        print(model.summary())
        print(f"case {name}: {'expected files match' if same else 'EXPECTED FILES DIFFER'}")
        status |= not same
    sys.exit(status)


if __name__ == "__main__":
    main()
