# rcs_top test case generator

import argparse
import math
import os
import shutil
import sys

import numpy as np
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rcs_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SYMBOL_SECONDS = 1e-3 / m.SYMBOLS
SUBCARRIER_HZ = 15e3
COMMIT_IDLE = 64
ENGINE_SETTLE = 1700


# Channel and transmitter

class Transmission:
    """One MPDCCH candidate as the base station sends it, seen through its channel."""

    def __init__(self, hyp, start, amplitude, rng, frequency_hz=0.0, drift_deg=0.0,
                 delay_us=0.2, frequency_steps=None, fades=None):
        self.hyp = hyp
        self.start = start
        self.repetitions = hyp.repetitions
        self.amplitude = amplitude
        self.frequency_hz = frequency_hz
        self.frequency_steps = frequency_steps
        self.drift_deg = drift_deg
        self.delay_us = delay_us
        self.fades = fades or {}
        self.rng = rng
        self.phase = rng.uniform(0, 2 * math.pi)
        self.group_phase = {"A": 0.0, "B": rng.uniform(0, 2 * math.pi) if hyp.distributed else 0.0}
        self.drift = 0.0

    def repetition(self, number):
        j = (number - self.start) % m.SUBFRAME_COUNT
        return j if j < self.repetitions else None

    def channel(self, j):
        """Complex gain of every RE of repetition j, shape (symbols, subcarriers)."""
        frequency = self.frequency_hz
        if self.frequency_steps:
            frequency += self.frequency_steps[j % len(self.frequency_steps)]
        symbol = np.arange(m.SYMBOLS)[:, None]
        subcarrier = np.arange(m.SUBCARRIERS)[None, :]
        time = (j * m.SYMBOLS + symbol) * SYMBOL_SECONDS
        angle = (self.phase + self.drift + 2 * math.pi * frequency * time
                 - 2 * math.pi * subcarrier * SUBCARRIER_HZ * self.delay_us * 1e-6)
        gains = self.fades.get(j, (1.0, 1.0))
        gain = np.where(symbol < 7, gains[0], gains[1])
        return self.amplitude * gain * np.exp(1j * angle)

    def pilots(self, number, nb_prb0):
        """Transmitted DMRS of this subframe on the candidate's own DMRS REs."""
        hyp = self.hyp
        seq = m.gold_seq(nb_prb0, number // 10, number % 10, hyp)
        values = np.zeros((m.SYMBOLS, m.SUBCARRIERS), dtype=complex)
        for n, i, prb, m_prime, group in m.dmrs_positions(hyp.groups, hyp.prb_mask):
            c0 = (seq[i] >> (6 * prb + 2 * m_prime)) & 1
            c1 = (seq[i] >> (6 * prb + 2 * m_prime + 1)) & 1
            r = complex(1 - 2 * c0, 1 - 2 * c1) / math.sqrt(2)
            w = m.cover_code(hyp.port, hyp.distributed, i, m_prime, nb_prb0 + prb)
            values.flat[n] = w * r * np.exp(1j * self.group_phase[group])
        return values

    def add_to(self, grid, number, nb_prb0):
        j = self.repetition(number)
        if j is None:
            return
        if j:
            self.drift += math.radians(self.rng.normal(0, self.drift_deg))
        mask = data_mask(self.hyp.prb_mask)
        bits = self.rng.integers(0, 2, (2, m.SYMBOLS, m.SUBCARRIERS))
        data = ((1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])) / math.sqrt(2)
        grid += self.channel(j) * (self.pilots(number, nb_prb0) + np.where(mask, data, 0))


_data_masks = {}


def data_mask(prb_mask):
    """REs of the PRBs in the mask that are not DMRS REs of any port."""
    if prb_mask not in _data_masks:
        mask = np.zeros((m.SYMBOLS, m.SUBCARRIERS), dtype=bool)
        for n in range(m.RES):
            symbol, k = divmod(n, m.SUBCARRIERS)
            mask[symbol, k] = bool((prb_mask >> (k // 12)) & 1) and not m.is_dmrs(n)
        _data_masks[prb_mask] = mask
    return _data_masks[prb_mask]


def quantize(grid):
    """Round a complex grid to 12-bit I and Q, clipping at full scale."""
    i = np.clip(np.round(grid.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(grid.imag), -2048, 2047).astype(np.int64)
    return i, q


def encode(i, q, junk=0):
    # Sign-extend each 12-bit field into its 16-bit half, as an FFT would send it.
    # junk puts random values in the ignored bits instead.
    if junk:
        return ((junk & 0xF000F000) | ((q & 0xFFF) << 16) | (i & 0xFFF)) & 0xFFFFFFFF
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# Case builder

class Case:
    def __init__(self, name, seed, noise=40.0):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.noise = noise
        self.commands = []
        self.beats = []
        self.intents = {}
        self.outcomes = {}
        self.transmissions = []
        self.fab_first_sym = 0
        self.fab_nb_prb0 = 0
        self.first_sym = 0
        self.nb_prb0 = 0
        self.load = None
        self.number = None
        self.busy = False
        self.det_writes = {}
        self.near = []
        self.halves = []

    # commands

    def op(self, *fields):
        self.commands.append(tuple(fields) + (0,) * (4 - len(fields)))
        return len(self.commands) - 1

    def write(self, address, data, response=0):
        if response == 0 and self.busy and m.Screener.block_register(address):
            raise ValueError(f"{self.name}: block write to {address:#x} while a commit is busy")
        return self.op(m.OP_WRITE, address, data & 0xFFFFFFFF, response)

    def read(self, address, expect=None, mask=0xFFFFFFFF):
        index = self.op(m.OP_READ, address, 0, mask)
        if expect is not None:
            self.intents[index] = (expect, mask)
        return index

    def read_error(self, address):
        self.op(m.OP_READ_ERROR, address)

    def idle(self, cycles):
        self.op(m.OP_IDLE, int(cycles))

    def drain_wait(self):
        self.op(m.OP_DRAIN_WAIT)

    def settle(self):
        self.drain_wait()
        self.idle(ENGINE_SETTLE)

    def backpressure(self, mode, parameter=0):
        self.op(m.OP_BACKPRESSURE, mode, parameter)

    def pace(self, cycles):
        self.op(m.OP_PACE, cycles)

    def irq(self, level):
        self.op(m.OP_IRQ, level)

    def clear_before_event(self, bits, even):
        """Clear bits of IRQ_STATUS as the last core-backed access before an event sets them.

        The write is placed at an even or odd count of core-backed accesses, so
        that a register crossing that repeats its last request, and so clears the
        event, is seen whatever the parity of its toggle."""
        count = sum(1 for op, address, _, _ in self.commands
                    if op in (m.OP_WRITE, m.OP_READ, m.OP_READ_ERROR) and address in m.CORE_REGISTERS)
        if (count + 1) % 2 != (0 if even else 1):
            self.read(m.ADDR_IRQ_ENABLE)
        self.write(m.ADDR_IRQ_STATUS, bits)

    def end(self):
        self.settle()
        self.op(m.OP_END)

    # configuration

    def cfg(self, first_sym, nb_prb0):
        self.fab_first_sym = first_sym
        self.fab_nb_prb0 = nb_prb0
        self.write(m.ADDR_CFG, (nb_prb0 << 8) | first_sym)

    def load_number(self, number):
        self.load = number
        self.write(m.ADDR_SF_LOAD, ((number // 10) << 4) | (number % 10))

    def hypothesis(self, lane, hyp):
        if not 0 <= lane < m.LANES:
            raise ValueError(f"{self.name}: no lane {lane} with {m.LANES} lanes")
        if hyp.n_id > 503 or hyp.sfn0 > 1023 or hyp.sfi0 > 9:
            raise ValueError(f"{self.name}: hypothesis field out of range: {hyp}")
        self.write(m.ADDR_HYP + 8 * lane, hyp.hyp_a())
        self.write(m.ADDR_HYP + 8 * lane + 4, hyp.hyp_b())

    def thresholds(self, gate=None, det=None):
        for level, value in (gate or {}).items():
            self.write(m.ADDR_GATE + 4 * level, value)
        for level, value in (det or {}).items():
            self.det_writes[level] = self.write(m.ADDR_DET + 4 * level, value)

    def commit(self, lead=COMMIT_IDLE):
        self.write(m.ADDR_COMMIT, 1)
        self.busy = True
        if lead:
            self.idle(lead)

    def expect(self, lane, hyp_label, passed, near_level=None, exact=False, half_level=None):
        outcomes = self.outcomes.setdefault(lane, [])
        if near_level is not None or exact:
            self.near.append((lane, len(outcomes), near_level, passed))
        if half_level is not None:
            self.halves.append((lane, len(outcomes), half_level))
        outcomes.append((hyp_label, passed))

    # FFT stream

    def take(self):
        """Subframe number that the next subframe start gets, as the core will count it."""
        if self.busy:
            self.first_sym = min(self.fab_first_sym, 4)
            self.nb_prb0 = self.fab_nb_prb0
            self.busy = False
            if self.load is not None:
                self.number = self.load
                self.load = None
                return self.number
        if self.number is not None:
            self.number = (self.number + 1) % m.SUBFRAME_COUNT
        return self.number

    def core_reset_view(self, resend=True):
        # The core forgets its block and number, and the fabric side resends the block.
        self.first_sym = 0
        self.nb_prb0 = 0
        self.number = None
        self.busy = resend

    def grid(self, number):
        grid = np.zeros((m.SYMBOLS, m.SUBCARRIERS), dtype=complex)
        if self.noise:
            grid += (self.rng.normal(0, self.noise / math.sqrt(2), grid.shape)
                     + 1j * self.rng.normal(0, self.noise / math.sqrt(2), grid.shape))
        if number is not None:
            for transmission in self.transmissions:
                transmission.add_to(grid, number, self.nb_prb0)
        return grid

    def subframe_beats(self, grid, first_sym, short=None, long=None, cut=None, extra=0, junk=False,
                       overwrite=None):
        i, q = quantize(grid)
        if overwrite is not None:
            i, q = overwrite(i, q, self.number, self.nb_prb0)
        beats = []
        for symbol in range(first_sym, m.SYMBOLS):
            length = short[1] if short and short[0] == symbol else m.SUBCARRIERS
            for k in range(length):
                user = 3 if (symbol == first_sym and k == 0) else (1 if k == 0 else 0)
                noise_bits = int(self.rng.integers(0, 1 << 32)) if junk else 0
                beats.append((user, encode(int(i[symbol, k]), int(q[symbol, k]), noise_bits)))
            if long and long[0] == symbol:
                beats.extend(self.loose_beats(long[1]))
        if cut is not None:
            beats = beats[:cut]
        beats.extend(self.loose_beats(extra))
        return beats

    def loose_beats(self, count):
        values = self.rng.integers(-300, 300, (count, 2))
        return [(0, encode(int(i), int(q))) for i, q in values]

    def stream(self, count=1, gap=0, **framing):
        first = len(self.beats)
        for _ in range(count):
            self.prepare(**framing)
        self.op(m.OP_STREAM, first, len(self.beats) - first, gap)

    def stray_beats(self, count):
        first = len(self.beats)
        self.beats.extend(self.loose_beats(count))
        self.op(m.OP_STREAM, first, count, 0)

    def prepare(self, **framing):
        """Append one subframe's beats without sending them."""
        grid = self.grid(self.take())
        first = len(self.beats)
        self.beats.extend(self.subframe_beats(grid, self.first_sym, **framing))
        return first, len(self.beats) - first

    def send(self, first, count, gap=0):
        self.op(m.OP_STREAM, first, count, gap)

    def power_on(self, stray=0):
        # Send one idle subframe first. Its start resolves whether the power-on
        # reset left a block resend in flight, before any block register is written.
        self.idle(100)
        if stray:
            self.stray_beats(stray)
        self.stream(1)
        self.idle(40)

    def transmit(self, hyp, start, amplitude, **channel):
        transmission = Transmission(hyp, start, amplitude, self.rng, **channel)
        self.transmissions.append(transmission)
        return transmission

    # output

    def check_intents(self, filled):
        problems = []
        for index, (expect, mask) in self.intents.items():
            op, address, value, final_mask = filled[index]
            if (value ^ expect) & mask & final_mask or (mask & ~final_mask):
                problems.append(f"command {index}: read {address:#x} gives {value:#x} "
                                f"(mask {final_mask:#x}), intended {expect:#x} mask {mask:#x}")
        return problems


def det_threshold(amplitude, prbs, groups=1, factor=0.35):
    """DET_THR for a fraction of the energy of a matched candidate combined without loss."""
    energy = prbs * groups * 2 * 36 * (8 * amplitude) ** 2
    return max(1, int(energy * factor) >> 18)


def gate_threshold(amplitude, prbs, groups=1, factor=0.75):
    """GATE_THR for a fraction of the slot correlation of a matched candidate."""
    correlation = prbs * groups * 6 * 8 * amplitude ** 2
    return max(1, int(correlation * factor) >> 12)


def mask_of(*prbs):
    return sum(1 << p for p in prbs)


# Cases

def case_ports():
    """One candidate on each of ports 107 to 110 (two pairs sharing PRBs by cover code), then
    distributed candidates seen as distributed, 108, 109 and 110, then a clean port 107 candidate
    on six PRBs at half its energy."""
    case = Case("ports", seed=5, noise=40.0)
    amplitude = 300.0
    start = 4321
    case.power_on()
    case.cfg(first_sym=1, nb_prb0=7)
    case.thresholds(gate={1: gate_threshold(amplitude, 2), 2: gate_threshold(amplitude, 2)},
                    det={1: det_threshold(amplitude, 2), 2: det_threshold(amplitude, 2)})
    case.load_number(start)

    # ports 107 and 108 share PRBs 0 and 1, ports 109 and 110 share PRBs 2 and 3
    first = start + 1
    pairs = [m.Hyp(valid=1, sfn0=first // 10, sfi0=first % 10, level=1, port=port,
                   prb_mask=mask_of(0, 1) if port < 2 else mask_of(2, 3), n_id=101 if port < 2 else 202)
             for port in range(4)]
    for hyp in pairs:
        case.transmit(hyp, first, amplitude, frequency_hz=80.0, drift_deg=5.0)
    for lane in range(3):
        case.hypothesis(lane, pairs[lane])
        case.expect(lane, f"port {107 + lane}", 1)
    case.commit()
    case.stream(4, gap=1)
    case.settle()
    case.read(m.ADDR_LANE_STATUS, expect=0x00000007)

    # port 110 beside a port 109 pair partner, and a distributed candidate
    second = start + 6
    pairs = [hyp_at(second, level=1, port=port, prb_mask=mask_of(2, 3), n_id=204) for port in (2, 3)]
    for hyp in pairs:
        case.transmit(hyp, second, amplitude, frequency_hz=-70.0, drift_deg=5.0)
    case.hypothesis(0, pairs[1])
    case.expect(0, "port 110", 1)
    distributed = hyp_at(second, level=2, distributed=1, prb_mask=mask_of(4, 5), n_id=303)
    case.transmit(distributed, second, amplitude, frequency_hz=-60.0, drift_deg=5.0)
    case.hypothesis(1, distributed)
    case.expect(1, "distributed", 1)
    case.hypothesis(2, replace(distributed, distributed=0, port=1))
    case.expect(2, "port 108 on a distributed candidate", 0)
    case.commit()
    case.stream(6, gap=1)

    # a second distributed candidate seen as 109 and 110
    third = start + 11
    distributed = hyp_at(third, level=1, distributed=1, prb_mask=mask_of(0, 3, 4), n_id=404)
    case.transmit(distributed, third, amplitude, frequency_hz=50.0, drift_deg=5.0)
    case.hypothesis(0, replace(distributed, distributed=0, port=2))
    case.expect(0, "port 109 on a distributed candidate", 1)
    case.hypothesis(2, replace(distributed, distributed=0, port=3))
    case.expect(2, "port 110 on a distributed candidate", 0)
    case.commit()
    case.stream(3, gap=1)
    case.settle()

    # A clean R=4 candidate on port 107 over all six PRBs, whose DET_THR[2] is half of its
    # energy: a DMRS symbol stripped with another symbol's sequence part drops it.
    case.thresholds(gate={level: 1 for level in range(m.LEVELS)}, det={2: 1})
    clean = hyp_at(case.number + 2, level=2, port=0, prb_mask=0x3F, n_id=155)
    case.transmit(clean, clean.sf0, 700.0, delay_us=0.0)
    case.hypothesis(0, clean)
    case.expect(0, "R=4 port 107 on six PRBs, threshold at half its energy", 1, half_level=2)
    case.commit()
    case.noise = 4.0
    case.stream(5)
    case.end()
    return case


def hyp_at(number, **fields):
    return m.Hyp(valid=1, sfn0=number // 10, sfi0=number % 10, **fields)


def sf_now(number):
    return (1 << 31) | ((number // 10) << 4) | (number % 10)


def start_at_once(case, short=None):
    """Two subframes back to back and the start beat of a third right behind the beat that closes
    the second, or that loses it at a short symbol, all in one stream command."""
    first = len(case.beats)
    case.prepare()
    if short is None:
        case.prepare()
    else:
        symbol, length = short
        case.prepare(short=short, cut=m.SUBCARRIERS * (symbol - case.first_sym) + length + 1)
    case.prepare(cut=1)
    case.send(first, len(case.beats) - first)
    return case.number


def commit_behind_start(case, number, load, lost=False):
    """A number loaded and committed after a start that waited for the engine; no start follows,
    so the commit stays busy and no block is taken."""
    case.load_number(load)
    case.commit(lead=0)
    case.idle(ENGINE_SETTLE)
    case.read(m.ADDR_COMMIT, expect=0x1)
    if lost:
        case.read(m.ADDR_IRQ_STATUS, expect=m.IRQ_LOST, mask=m.IRQ_MASK & ~m.IRQ_DROPPED)
    else:
        case.read(m.ADDR_IRQ_STATUS, expect=0)
    case.read(m.ADDR_SF_NOW, expect=sf_now(number))


def case_workload():
    """Subframes paced 1,400 cycles apart, first symbol 2, three lanes at levels 0 to 3 on every
    port kind, channel with phase, frequency offset and noise."""
    case = Case("workload", seed=1, noise=60.0)
    amplitude = 250.0
    start = 5000
    det = det_threshold(amplitude, 2)
    gate = gate_threshold(amplitude, 2)
    case.power_on()
    case.cfg(first_sym=2, nb_prb0=20)
    case.thresholds(gate={level: gate for level in range(1, 4)},
                    det={level: det for level in range(0, 4)})
    case.load_number(start)
    case.pace(1400)

    # first wave on every lane
    first = [
        (hyp_at(start + 1, level=2, port=0, nacc4=1, prb_mask=mask_of(0, 1), n_id=11), "R=4 port 107"),
        (hyp_at(start + 1, level=3, port=3, prb_mask=mask_of(2, 3), n_id=12), "R=8 port 110"),
        (hyp_at(start + 1, level=1, distributed=1, prb_mask=mask_of(4, 5), n_id=13), "R=2 distributed"),
    ]
    for lane, (hyp, label) in enumerate(first):
        case.transmit(hyp, start + 1, amplitude, frequency_hz=120.0, drift_deg=8.0)
        case.hypothesis(lane, hyp)
        case.expect(lane, label, 1)
    case.commit()
    case.stream(3)

    # lane 2 has decided, give it an R=4 candidate on port 108
    hyp = hyp_at(start + 7, level=2, port=1, prb_mask=mask_of(4, 5), n_id=21)
    case.transmit(hyp, start + 7, amplitude, frequency_hz=-90.0, drift_deg=8.0)
    case.hypothesis(2, hyp)
    case.expect(2, "R=4 port 108", 1)
    case.commit()
    case.stream(2)

    # lane 0 has decided, give it an R=8 candidate on three PRBs
    hyp = hyp_at(start + 9, level=3, port=0, nacc4=1, prb_mask=mask_of(0, 1, 2), n_id=22)
    case.transmit(hyp, start + 9, amplitude, frequency_hz=40.0, drift_deg=8.0)
    case.hypothesis(0, hyp)
    case.expect(0, "R=8 port 107 on three PRBs", 1)
    case.commit()
    case.stream(4)

    # lane 1 has decided, give it a distributed candidate
    hyp = hyp_at(start + 13, level=2, distributed=1, prb_mask=mask_of(3, 4, 5), n_id=23)
    case.transmit(hyp, start + 13, amplitude, frequency_hz=200.0, drift_deg=8.0)
    case.hypothesis(1, hyp)
    case.expect(1, "R=4 distributed on three PRBs", 1)
    case.commit()
    case.stream(2)

    # lane 2 has decided, give it port 109 with no candidate
    case.hypothesis(2, hyp_at(start + 13, level=2, port=2, prb_mask=mask_of(0, 1), n_id=24))
    case.expect(2, "R=4 port 109, no candidate", 0)
    case.commit()
    case.stream(6)

    # single repetitions at the end
    last = case.number + 3
    for lane, port, prbs, sent in ((0, 0, (0, 1), True), (1, 1, (1, 2), False), (2, 3, (4, 5), True)):
        hyp = hyp_at(last, level=0, port=port, prb_mask=mask_of(*prbs), n_id=30 + lane)
        if sent:
            case.transmit(hyp, last, amplitude)
        case.hypothesis(lane, hyp)
        case.expect(lane, f"R=1 port {107 + port}", int(sent))
    case.commit()
    case.stream(5)
    case.end()
    return case


def case_modem():
    """Three lanes at level 2 (four repetitions) from the first paced subframe, two passes and a
    drop, first symbol 2, subframes paced 1,400 cycles apart, or 1 ms apart under the modem
    pace."""
    case = Case("modem", seed=13, noise=60.0)
    amplitude = 250.0
    start = 6130
    case.power_on()
    case.cfg(first_sym=2, nb_prb0=36)
    case.thresholds(gate={2: gate_threshold(amplitude, 2)}, det={2: det_threshold(amplitude, 2)})
    case.load_number(start)

    # Under +pace=modem the bench starts its 1 ms timeline at the first subframe after this
    # command, so the setup above runs at full speed.
    case.pace(1400)

    # every lane runs from the subframe that takes the block
    lanes = [
        (hyp_at(start, level=2, port=0, nacc4=1, prb_mask=mask_of(0, 1), n_id=71), "R=4 port 107", True),
        (hyp_at(start, level=2, distributed=1, nacc4=1, prb_mask=mask_of(3, 4), n_id=72),
         "R=4 distributed", True),
        (hyp_at(start, level=2, port=2, prb_mask=mask_of(0, 1), n_id=73), "R=4 port 109, no candidate",
         False),
    ]
    for lane, (hyp, label, sent) in enumerate(lanes):
        if sent:
            case.transmit(hyp, start, amplitude, frequency_hz=110.0, drift_deg=8.0)
        case.hypothesis(lane, hyp)
        case.expect(lane, label, int(sent))
    case.commit()
    case.stream(3)
    case.read(m.ADDR_LANE_STATUS, expect=0x00000700, mask=0x0000FF00)
    case.stream(1)
    case.end()
    return case


def case_backpressure():
    """Back-to-back stream, three drains queued by one subframe under random decoder back-
    pressure, then a 3,000-cycle stall, then a start beat right behind a closing beat while the
    engine is busy, with a commit after it that stays busy."""
    case = Case("backpressure", seed=2, noise=50.0)
    amplitude = 280.0
    start = 770
    det = det_threshold(amplitude, 2)
    case.power_on()
    case.cfg(first_sym=3, nb_prb0=44)
    case.thresholds(gate={1: gate_threshold(amplitude, 2)}, det={0: det, 1: det})
    case.load_number(start)

    # passes on every lane in one subframe queue three drains
    for lane in range(3):
        hyp = hyp_at(start + 1, level=0, port=lane, prb_mask=mask_of(lane, lane + 1), n_id=40 + lane)
        case.transmit(hyp, start + 1, amplitude)
        case.hypothesis(lane, hyp)
        case.expect(lane, f"R=1 port {107 + lane}", 1)
    case.commit()
    case.backpressure(1, 96)
    case.stream(6)

    # two R=2 candidates while the decoder stalls for a long time
    case.backpressure(2, 3000)
    for lane, port in ((1, 1), (2, 3)):
        hyp = hyp_at(start + 8, level=1, port=port, prb_mask=mask_of(2 * lane, 2 * lane + 1), n_id=50 + lane)
        case.transmit(hyp, start + 8, amplitude, frequency_hz=70.0)
        case.hypothesis(lane, hyp)
        case.expect(lane, f"R=2 port {107 + port}", 1)
    case.commit()
    case.stream(6)
    case.drain_wait()
    case.backpressure(1, 200)

    # one more pass drained at a low decoder rate
    hyp = hyp_at(case.number + 2, level=1, distributed=1, prb_mask=mask_of(0, 1, 2), n_id=60)
    case.transmit(hyp, case.number + 2, amplitude)
    case.hypothesis(0, hyp)
    case.expect(0, "R=2 distributed", 1)
    case.commit()
    case.stream(4)
    case.drain_wait()
    case.backpressure(0)

    # a start beat right behind a closing beat while the engine still has the subframe before
    case.write(m.ADDR_IRQ_STATUS, 0xFFFFFFFF)
    number = start_at_once(case)
    commit_behind_start(case, number, 5555)
    case.end()
    return case


def case_core_reset():
    """Core reset in the fill of a subframe with lanes running, block written and committed
    during it, then an 8-cycle reset with a beat in the first cycle after it."""
    case = Case("core_reset", seed=3, noise=45.0)
    amplitude = 260.0
    start = 3000
    det = det_threshold(amplitude, 2)
    gate = gate_threshold(amplitude, 2)
    case.power_on()
    case.cfg(first_sym=2, nb_prb0=33)
    case.thresholds(gate={1: gate, 2: gate, 3: gate}, det={0: det, 1: det, 2: det, 3: det})
    case.load_number(start)

    # two lanes that the reset stops in mid-hypothesis
    for lane, level in ((0, 2), (1, 3)):
        hyp = hyp_at(start + 1, level=level, port=lane, prb_mask=mask_of(2 * lane, 2 * lane + 1), n_id=70 + lane)
        case.transmit(hyp, start + 1, amplitude, frequency_hz=50.0)
        case.hypothesis(lane, hyp)
    case.commit()
    case.stream(3)
    case.settle()
    case.read(m.ADDR_LANE_STATUS, expect=0x00000300)

    # core reset in the fill of a subframe, with a new block written during it
    first, count = case.prepare()
    case.send(first, 400)
    case.op(m.OP_CORE_RESET, 700, 20)
    case.idle(80)
    case.read_error(m.ADDR_IRQ_STATUS)
    case.read_error(m.ADDR_SF_NOW)
    case.write(m.ADDR_IRQ_ENABLE, 0xFFFFFFFF, response=1)
    case.read(m.ADDR_COMMIT, expect=0x2)
    case.core_reset_view(resend=False)
    second = 6200
    case.cfg(first_sym=1, nb_prb0=34)
    case.load_number(second)
    hyp = hyp_at(second + 1, level=1, port=2, prb_mask=mask_of(3, 4), n_id=80)
    case.transmit(hyp, second + 1, amplitude, frequency_hz=-40.0)
    case.hypothesis(2, hyp)
    case.expect(2, "R=2 written during the reset", 1)
    case.write(m.ADDR_COMMIT, 1)
    case.busy = True
    case.read(m.ADDR_COMMIT, expect=0x2)
    case.idle(800)
    case.read(m.ADDR_COMMIT, expect=0x1)
    case.read(m.ADDR_SF_NOW, expect=0)
    case.read(m.ADDR_LANE_STATUS, expect=0)
    case.read(m.ADDR_IRQ_STATUS, expect=0)

    # the rest of the cut subframe is dropped, the next start takes the block
    case.send(first + 400, count - 400)
    case.idle(COMMIT_IDLE)
    case.stream(3)
    case.settle()
    case.read(m.ADDR_IRQ_STATUS, expect=m.IRQ_DROPPED | m.IRQ_TAKEN | (1 << 2))
    case.read(m.ADDR_SF_NOW, expect=(1 << 31) | (((second + 2) // 10) << 4) | ((second + 2) % 10))
    case.read(m.ADDR_COMMIT, expect=0)

    # an eight-cycle reset with a stream beat in the first cycle after it
    first, count = case.prepare()
    case.send(first, 300)
    case.op(m.OP_FIRST_CYCLE, 0, 0, 0)
    case.core_reset_view(resend=True)
    case.idle(200)
    case.read(m.ADDR_COMMIT, expect=0x1)
    case.read(m.ADDR_SF_NOW, expect=0)
    case.send(first + 301, count - 301)
    case.idle(COMMIT_IDLE)
    case.stream(1)
    case.idle(200)
    case.read(m.ADDR_COMMIT, expect=0)
    case.read(m.ADDR_SF_NOW, expect=0, mask=0x80000000)
    case.read(m.ADDR_IRQ_STATUS, expect=m.IRQ_DROPPED | m.IRQ_TAKEN)

    # the lanes work again once software loads a number and a hypothesis
    third = 100
    case.load_number(third)
    hyp = hyp_at(third + 1, level=0, port=3, prb_mask=mask_of(0, 5), n_id=90)
    case.transmit(hyp, third + 1, amplitude)
    case.hypothesis(0, hyp)
    case.expect(0, "R=1 after the resets", 1)
    case.commit()
    case.stream(3)
    case.end()
    return case


def case_fab_reset():
    """Fab reset during the stream with a commit in flight, which the core still takes whole,
    lanes deciding through it, then an 8-cycle fab reset with a write in the first cycle after
    it."""
    case = Case("fab_reset", seed=4, noise=45.0)
    amplitude = 260.0
    start = 8888
    det = det_threshold(amplitude, 2)
    gate = gate_threshold(amplitude, 2)
    case.power_on()
    case.cfg(first_sym=4, nb_prb0=50)
    case.thresholds(gate={2: gate, 3: gate}, det={0: det, 2: det, 3: det})
    case.load_number(start)
    # Lane 0's candidate is sent, but the commit in flight at the fab reset
    # replaces its hypothesis before it decides.
    lanes = [(0, hyp_at(start + 1, level=3, port=0, prb_mask=mask_of(0, 1), n_id=111), True, None),
             (1, hyp_at(start + 1, level=2, port=2, prb_mask=mask_of(2, 3), n_id=112), True, "R=4 port 109"),
             (2, hyp_at(start + 1, level=3, port=3, prb_mask=mask_of(4, 5), n_id=113), False, "R=8 port 110, no candidate")]
    for lane, hyp, sent, label in lanes:
        if sent:
            case.transmit(hyp, start + 1, amplitude, frequency_hz=-110.0, drift_deg=6.0)
        case.hypothesis(lane, hyp)
        if label:
            case.expect(lane, label, int(sent))
    case.commit()
    case.stream(3)

    # a commit in flight when the fab reset falls in mid-traffic: the registers
    # keep the block and refuse writes until the core has taken it whole, with
    # lane 0's invalid hypothesis, at the next subframe start
    first, count = case.prepare()
    case.send(first, 300)
    case.write(m.ADDR_HYP + 8 * 0, 0)
    case.write(m.ADDR_COMMIT, 1)
    case.busy = True
    case.read(m.ADDR_COMMIT, expect=0x1)
    case.op(m.OP_FAB_RESET, 20, 60)
    case.send(first + 300, count - 300)
    case.read(m.ADDR_COMMIT, expect=0x1)
    case.read(m.ADDR_CFG, expect=(50 << 8) | 4)
    case.read(m.ADDR_HYP + 8 * 0, expect=0)
    case.read(m.ADDR_DET + 4 * 3, expect=det)
    case.write(m.ADDR_DET + 4 * 3, 0, response=1)
    case.write(m.ADDR_COMMIT, 1, response=1)
    case.stream(5)
    case.fab_first_sym = 0
    case.fab_nb_prb0 = 0
    case.read(m.ADDR_COMMIT, expect=0)
    case.read(m.ADDR_CFG, expect=0)
    case.read(m.ADDR_DET + 4 * 3, expect=0)

    # an access in the first cycle after a short fab reset
    case.op(m.OP_FIRST_CYCLE, 1, m.ADDR_GATE + 4 * 5, 0x00ABCDEF)
    case.read(m.ADDR_GATE + 4 * 5, expect=0x00ABCDEF)
    case.settle()
    case.read(m.ADDR_IRQ_STATUS, expect=m.IRQ_TAKEN | 0x6)
    case.read(m.ADDR_LANE_STATUS, expect=0x2)

    # the core still counts subframes, so a new block needs no number
    case.cfg(first_sym=3, nb_prb0=51)
    case.thresholds(det={0: det})
    hyp = hyp_at(case.number + 3, level=0, port=1, prb_mask=mask_of(1, 2), n_id=114)
    case.transmit(hyp, case.number + 3, amplitude)
    case.hypothesis(2, hyp)
    case.expect(2, "R=1 after the fab resets", 1)
    case.commit()
    case.stream(3)
    case.end()
    return case


def case_nacc():
    """R = 8 with N_acc = 4 from inside a DMRS block across three blocks and the wrap of the
    subframe number, seen with N_acc 1 and one subframe late, then two N_acc 4 candidates on the
    other lanes, one also seen with another n_id, then N_acc 4 candidates from subframes 5 and 6
    of a frame, with a short first block and across a block boundary, at half their energy."""
    case = Case("nacc", seed=6, noise=60.0)
    amplitude = 220.0
    start = 10235
    det = det_threshold(amplitude, 3)
    gate = gate_threshold(amplitude, 3)
    case.power_on()
    case.cfg(first_sym=2, nb_prb0=66)
    case.thresholds(gate={2: gate, 3: gate}, det={2: det, 3: det})
    case.load_number(start)

    # One candidate with N_acc = 4 across the wrap of the subframe number. Its blocks start at
    # subframes 10236, 0 and 4, so a view one subframe late strips with the same sequences.
    candidate = hyp_at(start + 2, level=3, port=0, nacc4=1, prb_mask=mask_of(1, 2, 3), n_id=222)
    case.transmit(candidate, start + 2, amplitude, frequency_hz=60.0, drift_deg=6.0)
    late = (start + 3) % m.SUBFRAME_COUNT
    views = [(candidate, "N_acc 4, matched", 1),
             (replace(candidate, nacc4=0), "N_acc 1 on an N_acc 4 candidate", 0),
             (replace(candidate, sfn0=late // 10, sfi0=late % 10),
              "N_acc 4, one subframe late in the same blocks", 1)]
    for lane, (hyp, label, passed) in enumerate(views):
        case.hypothesis(lane, hyp)
        case.expect(lane, label, passed)
    case.commit()
    case.stream(12, gap=2)

    # Two candidates with N_acc = 4 from subframe 8, whose first block wraps
    # into the next radio frame, matched on lanes 1 and 2. An N_acc 1
    # candidate is seen with another n_id on lane 0.
    second = (case.number + 2) % m.SUBFRAME_COUNT
    first_candidate = hyp_at(second, level=3, port=3, nacc4=1, prb_mask=mask_of(0, 4, 5), n_id=503)
    second_candidate = hyp_at(second, level=3, port=0, nacc4=1, prb_mask=mask_of(1, 2, 3), n_id=17)
    third_candidate = hyp_at(second, level=3, port=2, prb_mask=mask_of(1, 2, 3), n_id=300)
    for candidate, frequency in ((first_candidate, -40.0), (second_candidate, 90.0), (third_candidate, 20.0)):
        case.transmit(candidate, second, amplitude, frequency_hz=frequency, drift_deg=6.0)
    views = [(replace(third_candidate, n_id=301), "N_acc 1, another n_id", 0),
             (second_candidate, "N_acc 4 from subframe 8, matched", 1),
             (first_candidate, "N_acc 4 from subframe 8, matched", 1)]
    for lane, (hyp, label, passed) in enumerate(views):
        case.hypothesis(lane, hyp)
        case.expect(lane, label, passed)
    case.commit()
    case.stream(9)
    case.settle()

    # R=4 candidates with N_acc = 4 from subframes 5 and 6 of a frame: the first block is
    # short and the repetitions cross into the block of subframe 8. DET_THR[2] is half of
    # lane 0's energy, so blocks aligned to a hypothesis's start would drop both.
    third = 7000
    case.load_number(third)
    case.thresholds(det={2: 1})
    inside = hyp_at(third + 5, level=2, port=0, nacc4=1, prb_mask=0x3F, n_id=333)
    across = hyp_at(third + 6, level=2, port=2, nacc4=1, prb_mask=0x3F, n_id=334)
    for candidate in (inside, across):
        case.transmit(candidate, candidate.sf0, 300.0, frequency_hz=30.0, drift_deg=3.0)
    case.hypothesis(0, inside)
    case.expect(0, "N_acc 4 from subframe 5, short first block", 1, half_level=2)
    case.hypothesis(1, across)
    case.expect(1, "N_acc 4 from subframe 6, across a block boundary", 1)
    case.hypothesis(2, replace(across, nacc4=0))
    case.expect(2, "N_acc 1 on an N_acc 4 candidate from subframe 6", 0)
    case.commit()
    case.stream(10)
    case.end()
    return case


def zero_pilots(symbols=m.DMRS_SYMBOLS):
    """Set the DMRS REs of some symbols to zero."""
    def overwrite(i, q, number, nb_prb0):
        for n in m.DMRS_N:
            if n // m.SUBCARRIERS in symbols:
                i.flat[n] = 0
                q.flat[n] = 0
        return i, q
    return overwrite


def case_gate():
    """One faded candidate with a changing frequency and three repetitions with zero pilots, seen
    at three levels whose gates never open, always open, or fall between slot and total sums, then
    short candidates that take every branch on the other lanes."""
    case = Case("gate", seed=7, noise=50.0)
    amplitude = 260.0
    start = 1500
    prbs = 3
    det = det_threshold(amplitude, prbs, factor=0.25)
    gate = gate_threshold(amplitude, prbs)
    case.power_on()
    case.cfg(first_sym=1, nb_prb0=12)
    # The detection thresholds of levels 2 to 4 are set afterwards to lie within one step
    # of the energy of their only decision.
    case.thresholds(gate={1: gate, 2: 0xFFFFFF, 3: 0, 4: gate},
                    det={1: det // 4, 2: det, 3: det, 4: det})
    case.load_number(start)

    # One faded candidate, with a frequency that changes between repetitions.
    # Repetitions with one weak slot take the phase-only branch, with both weak
    # the gate stays closed.
    fades = {3: (1.0, 0.08), 6: (0.05, 0.05), 9: (0.08, 1.0), 12: (0.05, 0.05)}
    steps = [0.0, 150.0, -120.0, 240.0, 60.0, -200.0, 90.0, 0.0]
    candidate = hyp_at(start + 1, level=4, port=0, prb_mask=mask_of(0, 1, 2), n_id=55)
    case.transmit(candidate, start + 1, amplitude, frequency_hz=30.0, frequency_steps=steps,
                  fades=fades, drift_deg=10.0)
    views = [(0, 4, "gate between slot and total, R=16", 1), (1, 2, "gate never opens", 0),
             (2, 3, "gate always open", 1)]
    for lane, level, label, passed in views:
        case.hypothesis(lane, replace(candidate, level=level))
        case.expect(lane, label, passed, near_level=level)
    case.commit()
    case.stream(5, gap=1)

    # Zero the pilots of slot 1 in repetition 5 and of slot 0 in repetition 6.
    # A zero sum is not below the zero gate of lane 2, whose phase and
    # frequency branch then takes the angle of a zero vector for one slot.
    case.stream(1, gap=1, overwrite=zero_pilots((12, 13)))
    case.stream(1, gap=1, overwrite=zero_pilots((5, 6)))

    # R=2 candidates in the free PRBs, faded so that lanes 1 and 2 take every branch. Lane 1
    # uses port 109 and lane 2 port 107, so that candidates at the same time have their own
    # pilots.
    strong = {}
    weak_first = {1: (0.08, 1.0)}
    weak_second = {1: (1.0, 0.08)}
    weak_both = {1: (0.05, 0.05)}
    waves = [[(1, 8, weak_second, "R=2, weak second slot")],
             [(1, 11, strong, "R=2, both slots strong"), (2, 11, weak_both, "R=2, both slots weak")],
             [(1, 15, weak_first, "R=2, weak first slot"), (2, 15, weak_second, "R=2, weak second slot")],
             [(2, 20, weak_first, "R=2, weak first slot")]]
    for index, (wave, count) in enumerate(zip(waves, (3, 3, 4, 5))):
        for lane, offset, fades, label in wave:
            hyp = hyp_at(start + offset, level=1, port=2 if lane == 1 else 0, prb_mask=mask_of(3, 4, 5),
                         n_id=60 + offset + lane)
            case.transmit(hyp, start + offset, amplitude, frequency_hz=-80.0, fades=fades)
            case.hypothesis(lane, hyp)
            case.expect(lane, label, 1)
        case.commit()
        if index == 0:
            # zero every pilot of repetition 7
            case.stream(1, gap=1, overwrite=zero_pilots())
            count -= 1
        case.stream(count, gap=1)
    case.end()
    return case


def case_framing():
    """First symbols 0 and 2, stray beats before the first start, an early start, an overlong
    subframe, a short symbol, a long symbol and junk in the ignored bits, then a start beat right
    behind a short symbol while the engine is busy, with a commit after it that stays busy."""
    case = Case("framing", seed=8, noise=40.0)
    amplitude = 300.0
    start = 2047
    det = det_threshold(amplitude, 2, factor=0.2)
    case.power_on(stray=3)
    case.cfg(first_sym=0, nb_prb0=91)
    case.thresholds(gate={1: gate_threshold(amplitude, 2), 2: gate_threshold(amplitude, 2)},
                    det={0: det, 1: det // 3, 2: det})
    case.load_number(start)

    # first symbol 0, an early start and an overlong subframe
    hyp = hyp_at(start + 1, level=2, port=1, prb_mask=mask_of(2, 3), n_id=17)
    case.transmit(hyp, start + 1, amplitude, frequency_hz=45.0)
    case.hypothesis(0, hyp)
    case.expect(0, "R=4 whose last repetition is lost", 1)
    single = hyp_at(start + 5, level=0, port=2, prb_mask=mask_of(0, 1), n_id=18)
    case.transmit(single, start + 5, amplitude)
    case.hypothesis(1, single)
    case.expect(1, "R=1 after an overlong subframe", 1)
    case.commit()
    case.stream(2)
    case.stream(1)
    case.stream(1, extra=9)
    case.stream(1, cut=500)
    case.stream(1)
    case.settle()
    case.read(m.ADDR_IRQ_STATUS, expect=m.IRQ_LOST | m.IRQ_DROPPED | m.IRQ_TAKEN | 0x3)
    case.write(m.ADDR_IRQ_STATUS, 0xFFFFFFFF)
    case.read(m.ADDR_IRQ_STATUS, expect=0)

    # first symbol 2, a short symbol, a long symbol, junk in the ignored bits
    case.cfg(first_sym=2, nb_prb0=90)
    second = case.number + 2
    hyp = hyp_at(second, level=1, port=3, prb_mask=mask_of(4, 5), n_id=19)
    case.transmit(hyp, second, amplitude, frequency_hz=-45.0)
    case.hypothesis(2, hyp)
    case.expect(2, "R=2 with a short symbol", 1)
    hyp = hyp_at(second + 2, level=0, distributed=1, prb_mask=mask_of(1, 2), n_id=20)
    case.transmit(hyp, second + 2, amplitude)
    case.hypothesis(0, hyp)
    case.expect(0, "R=1 with a long symbol", 1)
    case.commit()
    case.stream(1, junk=True)
    case.stream(1, short=(9, 40), junk=True)
    case.stream(1, long=(3, 4), junk=True)
    case.stream(1, junk=True)
    case.settle()
    case.read(m.ADDR_IRQ_STATUS, expect=m.IRQ_LOST | m.IRQ_DROPPED | m.IRQ_TAKEN | 0x5)

    # a start beat right behind the symbol start that loses a subframe while the engine is busy
    case.write(m.ADDR_IRQ_STATUS, 0xFFFFFFFF)
    number = start_at_once(case, short=(3, 30))
    commit_behind_start(case, number, 6666, lost=True)
    case.end()
    return case


def case_overlap():
    """A block committed while the previous subframe is in the engine: a running hypothesis
    replaced by one that waits two subframes, a refusal while draining, a late start refused."""
    case = Case("overlap", seed=9, noise=40.0)
    amplitude = 300.0
    start = 600
    det = det_threshold(amplitude, 2)
    gate = gate_threshold(amplitude, 2)
    case.power_on()
    case.cfg(first_sym=3, nb_prb0=5)
    case.thresholds(gate={1: gate, 2: gate}, det={0: det, 1: det, 2: det})
    case.load_number(start)
    first = hyp_at(start + 1, level=1, port=0, prb_mask=mask_of(0, 1), n_id=1)
    abandoned = hyp_at(start + 1, level=2, port=2, prb_mask=mask_of(2, 3), n_id=2)
    case.transmit(first, start + 1, amplitude)
    case.transmit(abandoned, start + 1, amplitude)
    case.hypothesis(0, first)
    case.expect(0, "R=2", 1)
    case.hypothesis(1, abandoned)
    case.commit()
    case.stream(3)

    # written while subframe start+2 is in the engine, taken at start+3
    refused_draining = hyp_at(start + 3, level=0, port=1, prb_mask=mask_of(4, 5), n_id=3)
    case.hypothesis(0, refused_draining)
    replacement = hyp_at(start + 5, level=1, port=3, prb_mask=mask_of(2, 3), n_id=4)
    case.transmit(replacement, start + 5, amplitude)
    case.hypothesis(1, replacement)
    case.expect(1, "R=2 replacing a running hypothesis, pending for two subframes", 1)
    late = hyp_at(start + 1, level=2, port=0, prb_mask=mask_of(0, 1), n_id=5)
    case.hypothesis(2, late)
    case.commit()
    case.stream(1)
    case.idle(ENGINE_SETTLE)
    case.read(m.ADDR_LANE_STATUS, expect=0x02000001, mask=0xFFFF00FF)
    case.read(m.ADDR_IRQ_STATUS, expect=m.IRQ_TAKEN | (1 << 8) | (1 << 10) | 1)
    case.stream(3)
    case.end()
    return case


def level_phase(case, start, long_lanes, plan, weak, strong, near):
    """Level 8 on some lanes while the others run shorter levels one after another."""
    for lane, port, prb_mask, amplitude, n_id in long_lanes:
        hyp = hyp_at(start + 1, level=8, port=port, nacc4=int(port == 2), prb_mask=prb_mask, n_id=n_id)
        case.transmit(hyp, start + 1, amplitude, frequency_hz=25.0, drift_deg=3.0)
        case.hypothesis(lane, hyp)
        case.expect(lane, f"R=256 on port {107 + port}", 1, near_level=8 if near else None)

    # Empty hypotheses use port 110, whose cover code cancels the port 109
    # pilots of the level 8 candidates.
    schedule = []
    for lane, items in plan.items():
        sf0 = start + 1 + lane
        for index, (level, sent) in enumerate(items):
            hyp = hyp_at(sf0 % m.SUBFRAME_COUNT, level=level, port=index % 2 if sent else 3,
                         prb_mask=mask_of(2 * (index % 2), 2 * (index % 2) + 1), n_id=100 * lane + index)
            schedule.append((sf0 - 1, lane, hyp, sent))
            sf0 += (1 << level) + 2
    schedule.sort(key=lambda item: item[0])
    for _, lane, hyp, sent in schedule:
        if sent:
            case.transmit(hyp, hyp.sf0, strong, frequency_hz=80.0, drift_deg=5.0)

    # commit each hypothesis one subframe before it starts
    for item in schedule:
        if item[0] < start + 1:
            case.hypothesis(item[1], item[2])
            case.expect(item[1], f"R={item[2].repetitions}", int(item[3]))
    case.commit()
    sent_until = start - 1
    for due, lane, hyp, sent in schedule:
        if due < start + 1:
            continue
        if due - sent_until > 0:
            case.stream(due - sent_until)
            sent_until = due
        case.hypothesis(lane, hyp)
        case.expect(lane, f"R={hyp.repetitions}", int(sent))
        case.commit()
    last = max([start + 257] + [hyp.sf0 + (1 << hyp.level) - 1 + (hyp.sf0 < start) * m.SUBFRAME_COUNT
                                for _, _, hyp, _ in schedule])
    case.stream(last + 1 - sent_until)
    case.settle()


def case_levels():
    """Every lane at every level: level 8 (256 repetitions, -8 dB pilot SNR) on lanes 0 and 1
    across the number wrap while lane 2 runs levels 0 to 7, then level 8 on lane 2 while lanes 0
    and 1 run levels 0 to 7."""
    case = Case("levels", seed=10, noise=100.0)
    start = 10200
    weak = 40.0
    strong = 200.0
    case.power_on()
    case.cfg(first_sym=4, nb_prb0=60)
    det_long = det_threshold(weak, 6, factor=0.25)
    det_short = det_threshold(strong, 2, factor=0.3)
    case.thresholds(gate={8: 84, **{level: gate_threshold(strong, 2) for level in range(1, 8)}},
                    det={8: det_long, **{level: det_short for level in range(0, 8)}})
    case.load_number(start)

    # lanes 0 and 1 at level 8, lane 0 on port 109 with N_acc 4
    plan = {2: [(7, True), (0, False), (6, True), (3, False), (5, True), (1, True), (4, True), (2, True)]}
    level_phase(case, start, [(0, 2, 0x3F, weak, 400), (1, 0, mask_of(4, 5), 1.6 * weak, 401)], plan,
                weak, strong, near=False)

    # lane 2 at level 8, its threshold set within one step of its energy
    case.thresholds(det={8: det_long})
    plan = {0: [(7, True), (4, True), (2, True), (0, False)],
            1: [(6, True), (5, True), (3, True), (1, False), (0, True)]}
    level_phase(case, (case.number + 1) % m.SUBFRAME_COUNT, [(2, 2, 0x3F, weak, 402)], plan,
                weak, strong, near=True)
    case.end()
    return case


def full_scale(value):
    return 2047 if value > 0 else -2048


def saturating_subframe(repetition, hyp):
    """Full-scale REs whose pilots turn by 45 degrees after the first repetition."""
    def overwrite(i, q, number, nb_prb0):
        i = np.where(np.arange(m.SUBCARRIERS) % 2 == 0, -2048, 2047) * np.ones((m.SYMBOLS, 1), dtype=np.int64)
        q = i.copy()
        seq = m.gold_seq(nb_prb0, number // 10, number % 10, hyp)
        for n, index, prb, m_prime, _ in m.dmrs_positions(hyp.groups, hyp.prb_mask):
            symbol, k = divmod(n, m.SUBCARRIERS)
            c0 = (seq[index] >> (6 * prb + 2 * m_prime)) & 1
            c1 = (seq[index] >> (6 * prb + 2 * m_prime + 1)) & 1
            r = complex(1 - 2 * c0, 1 - 2 * c1)
            if repetition:
                r *= complex(1, 1) / 2
            i[symbol, k] = full_scale(r.real) if abs(r.real) > 0.5 else 0
            q[symbol, k] = full_scale(r.imag) if abs(r.imag) > 0.5 else 0
        return i, q
    return overwrite


def unstrip(xi, xq, qsel_value):
    """Received RE that strips to (xi, xq)."""
    if qsel_value == 0:
        return xi, xq
    if qsel_value == 1:
        return -xq, xi
    if qsel_value == 2:
        return -xi, -xq
    return xq, -xi


def turning_subframe(repetition, turn, hyp):
    """Pilots that strip to (2047, 2047), turned by 90 degrees at one repetition."""
    def overwrite(i, q, number, nb_prb0):
        seq = m.gold_seq(nb_prb0, number // 10, number % 10, hyp)
        target = (-2047, 2047) if repetition == turn else (2047, 2047)
        for n, index, prb, m_prime, _ in m.dmrs_positions(hyp.groups, hyp.prb_mask):
            symbol, k = divmod(n, m.SUBCARRIERS)
            i[symbol, k], q[symbol, k] = unstrip(*target, m.strip_select(seq[index], prb, m_prime))
        return i, q
    return overwrite


def exact_sums(rng, count, target, limit=10500):
    """count detector sums within limit whose squares add up to exactly target."""
    spread = math.sqrt(target / count)
    while True:
        values = [int(v) for v in np.clip(np.round(rng.normal(0, spread, count - 2)), -limit, limit)]
        rest = target - sum(v * v for v in values)
        if not 0 < rest <= 2 * limit * limit:
            continue
        # complete the sum with two squares
        first = min(math.isqrt(rest), limit)
        while 2 * first * first >= rest:
            second = math.isqrt(rest - first * first)
            if second * second == rest - first * first:
                return values + [int(first * rng.choice((-1, 1))), int(second * rng.choice((-1, 1)))]
            first -= 1


def exact_subframe(lanes, rng):
    """Pilots of single-repetition lanes whose detector sums are given exactly.

    lanes holds (hyp, sums) with one (I, Q) pair of sums, in units of input LSBs, for each PRB of
    the mask and each slot. The lanes must not share a PRB in a CDM group. The stored pilot of a
    first repetition is eight times the stripped RE, so the energy is 64 times the sum of the
    squares."""
    def overwrite(i, q, number, nb_prb0):
        for hyp, sums in lanes:
            seq = m.gold_seq(nb_prb0, number // 10, number % 10, hyp)
            group = m.GROUP_A if hyp.port < 2 else m.GROUP_B
            items = iter(sums)
            for prb in range(6):
                if not (hyp.prb_mask >> prb) & 1:
                    continue
                for slot in range(2):
                    target = next(items)
                    places = [(2 * slot + s, m_prime) for s in range(2) for m_prime in range(3)]
                    weights = [m.cover_code(hyp.port, 0, index, m_prime, nb_prb0 + prb)
                               for index, m_prime in places]
                    # draw five REs around a sixth of the sum, and solve the sixth
                    while True:
                        values = [[w * (target[c] // 6 + int(rng.integers(-200, 200))) for c in range(2)]
                                  for w in weights[:5]]
                        last = [weights[5] * (target[c] - sum(w * v[c] for w, v in zip(weights, values)))
                                for c in range(2)]
                        if max(abs(v) for row in values + [last] for v in row) <= 2047:
                            break
                    for (index, m_prime), x in zip(places, values + [last]):
                        symbol = m.DMRS_SYMBOLS[index]
                        k = 12 * prb + group[m_prime]
                        i[symbol, k], q[symbol, k] = unstrip(*x, m.strip_select(seq[index], prb, m_prime))
        return i, q
    return overwrite


def exact_decisions(case, plan, threshold):
    """Single repetitions on every lane, with energies at the threshold (pass) or 64 below (drop)."""
    first = case.number + 2
    lanes = []
    for lane, port, prb_mask, passed in plan:
        hyp = hyp_at(first, level=0, port=port, prb_mask=prb_mask, n_id=480 + 4 * lane + port)
        count = 4 * bin(prb_mask).count("1")
        values = exact_sums(case.rng, count, threshold * 4096 - (0 if passed else 1))
        lanes.append((hyp, list(zip(values[0::2], values[1::2]))))
        case.hypothesis(lane, hyp)
        case.expect(lane, "R=1 with an energy exactly at the threshold" if passed
                    else "R=1 with an energy 64 below the threshold", passed, exact=True)
    case.thresholds(det={0: threshold})
    case.commit()
    case.stream(1)
    case.stream(1, overwrite=exact_subframe(lanes, case.rng))
    case.settle()
    status = sum(passed << lane for lane, _, _, passed in plan)
    case.read(m.ADDR_LANE_STATUS, expect=status)


def case_saturation():
    """Full-scale input with -2048 at the first repetition, pilots turning 45 degrees so that the
    stored sums saturate, thresholds 0 and 0xFFFFFF, a slot correlation above 2**33, gates that
    never open against full-scale sums on every lane, and energies exactly at the threshold and
    one step of 64 below it."""
    case = Case("saturation", seed=11, noise=30.0)
    start = 9000
    case.power_on()
    case.cfg(first_sym=0, nb_prb0=104)
    full = det_threshold(2047.0, 6, groups=2, factor=0.2)
    case.thresholds(gate={3: 1, 1: 0, 4: 1},
                    det={0: 0xFFFFFF, 1: 0, 2: full, 3: det_threshold(2047.0, 6, factor=0.2), 4: full})
    case.load_number(start)

    # a full-scale candidate whose pilots turn by 45 degrees after the first repetition
    clipped = hyp_at(start + 1, level=3, port=0, prb_mask=0x3F, n_id=500)
    case.hypothesis(0, clipped)
    case.expect(0, "R=8 at full scale", 1)
    case.hypothesis(1, hyp_at(start + 1, level=0, port=2, distributed=0, prb_mask=0x3F, n_id=501))
    case.expect(1, "R=1 under the largest threshold", 0)
    case.hypothesis(2, hyp_at(start + 2, level=1, distributed=1, prb_mask=0x3F, n_id=502))
    case.expect(2, "R=2 under a zero threshold", 1)
    case.commit()
    case.stream(1)
    for repetition in range(8):
        case.stream(1, overwrite=saturating_subframe(repetition, clipped))
    case.stream(2)

    # Full-scale pilots of a distributed candidate on every PRB grow the stored
    # pilots to about 30,700 by repetition 15. Turned by 90 degrees at
    # repetition 16, they give slot sums of about +9.05e9 in quadrature, which
    # the normalization shifts by 19 bits. Lanes 0 and 2 see the candidate
    # through gates that never open, against slot sums of about 4.8e9.
    case.thresholds(gate={2: 0xFFFFFF, 3: 0xFFFFFF})
    turning = hyp_at(case.number + 2, level=4, distributed=1, prb_mask=0x3F, n_id=503)
    for lane, level, label in ((1, 4, "R=16 turned by 90 degrees at full scale"),
                               (0, 3, "R=8 at full scale, gate never opens"),
                               (2, 2, "R=4 at full scale, gate never opens")):
        case.hypothesis(lane, replace(turning, level=level))
        case.expect(lane, label, 1)
    case.commit()
    case.stream(1)
    for repetition in range(16):
        case.stream(1, overwrite=turning_subframe(repetition, 15, turning))
    case.settle()

    # The same candidate again at level 4 on every lane with a gate that never
    # opens. Without correction the stored pilots reach 30,705, and the sum of
    # both slots at repetition 16 reaches about 1.81e10, above the top 22 bits
    # of the gate.
    case.thresholds(gate={4: 0xFFFFFF})
    turning = hyp_at(case.number + 2, level=4, distributed=1, prb_mask=0x3F, n_id=499)
    for lane in range(m.LANES):
        case.hypothesis(lane, turning)
        case.expect(lane, "R=16 at full scale, gate never opens", 1)
    case.commit()
    case.stream(1)
    for repetition in range(16):
        case.stream(1, overwrite=turning_subframe(repetition, 15, turning))
    case.settle()

    # single repetitions whose energies lie exactly at the threshold or 64 below it
    exact_decisions(case, [(0, 0, mask_of(0, 1), 0), (1, 1, mask_of(2, 3), 1), (2, 3, mask_of(4, 5), 0)],
                    threshold=70000)
    exact_decisions(case, [(0, 0, mask_of(0, 1, 2), 1), (1, 1, mask_of(3, 4, 5), 0), (2, 3, 0x3F, 1)],
                    threshold=240000)
    case.end()
    return case


def exact_energies(case, plan, threshold):
    """Single repetitions on every lane, each with its own exact energy in units of 64."""
    first = case.number + 2
    lanes = []
    for lane, port, prb_mask, energy, label in plan:
        hyp = hyp_at(first, level=0, port=port, prb_mask=prb_mask, n_id=470 + 4 * lane + port)
        values = exact_sums(case.rng, 4 * bin(prb_mask).count("1"), energy)
        lanes.append((hyp, list(zip(values[0::2], values[1::2]))))
        case.hypothesis(lane, hyp)
        case.expect(lane, label, energy >= threshold * 4096, exact=energy < 2 * threshold * 4096)
    case.thresholds(det={0: threshold})
    case.commit()
    case.stream(1)
    case.stream(1, overwrite=exact_subframe(lanes, case.rng))
    case.settle()


def case_neighbours():
    """Single repetitions whose counted PRB follows a PRB with strong pilots of another lane: a
    weak lane 64 below the threshold behind sums about 50 times the threshold, on lane 0 and on
    the other lanes in turn."""
    case = Case("neighbours", seed=17, noise=30.0)
    case.power_on()
    case.cfg(first_sym=0, nb_prb0=20)
    case.load_number(4000)
    case.commit()
    case.stream(1)

    # Each subframe puts the weak lane on PRB 1 or 4 and the strong sums of
    # both other lanes on the PRB before it, one in each CDM group, so that
    # whichever lane's sums the detector ring holds ahead of the weak lane
    # are large.
    threshold = 2000
    weak = threshold * 4096 - 1
    strong = 400_000_000
    rounds = [
        ((0, 0, mask_of(1), weak), (1, 1, mask_of(0), strong), (2, 2, mask_of(0), strong)),
        ((1, 0, mask_of(4), weak), (2, 1, mask_of(3), strong), (0, 2, mask_of(3), strong)),
        ((2, 3, mask_of(1), weak), (0, 1, mask_of(0), strong), (1, 2, mask_of(0), strong)),
    ]
    for plan in rounds:
        exact_energies(case, [(lane, port, prb_mask, energy,
                               "R=1 64 below the threshold behind strong sums" if energy == weak
                               else "R=1 at about 50 times the threshold")
                              for lane, port, prb_mask, energy in plan], threshold)
    case.end()
    return case


def case_registers():
    """Reset values, every block register with all ones, error responses (also for the lanes at
    or above LANES), a COMMIT write with bit 0 clear, busy commit, clamped first symbol and
    levels, interrupt enables and write-one-to-clear followed by an event."""
    case = Case("registers", seed=12, noise=30.0)
    amplitude = 300.0

    # reset values and error responses before any traffic
    case.idle(100)
    case.read(m.ADDR_ID, expect=m.ID_VALUE)
    case.read(m.ADDR_COMMIT, expect=0, mask=0xFFFFFFFE)
    block = [m.ADDR_CFG, m.ADDR_SF_LOAD] + [m.ADDR_HYP + 4 * k for k in range(2 * m.LANES)] + \
            [m.ADDR_GATE + 4 * k for k in range(m.LEVELS)] + [m.ADDR_DET + 4 * k for k in range(m.LEVELS)]
    for address in block + [m.ADDR_IRQ_STATUS, m.ADDR_IRQ_ENABLE, m.ADDR_LANE_STATUS, m.ADDR_SF_NOW]:
        case.read(address, expect=0)
    # HYP_A and HYP_B of the lanes at or above LANES are unmapped
    reserved = [m.ADDR_HYP + 8 * m.LANES, m.ADDR_HYP + 8 * m.LANES + 4, m.ADDR_HYP + 0x3C]
    unlisted = [0x010, 0x03C, 0x0A4, 0x0BC, 0x0E4, 0x0FC, 0x110, 0x200, 0x800, 0xFFC] + reserved
    for address in unlisted:
        case.read_error(address)
    for address in unlisted[::3]:
        case.write(address, 0xFFFFFFFF, response=1)
    case.power_on()

    # every block register with all ones, then with zeros
    masks = {m.ADDR_CFG: 0x7F07, m.ADDR_SF_LOAD: 0x80003FFF}
    for lane in range(m.LANES):
        masks[m.ADDR_HYP + 8 * lane] = 0x800F3FFF
        masks[m.ADDR_HYP + 8 * lane + 4] = 0x01FF03FF
    for level in range(m.LEVELS):
        masks[m.ADDR_GATE + 4 * level] = 0xFFFFFF
        masks[m.ADDR_DET + 4 * level] = 0xFFFFFF
    for address in block:
        case.write(address, 0xFFFFFFFF)
        case.read(address, expect=masks[address])
    for address in block:
        case.write(address, 0)
    for address in reserved:
        case.write(address, 0xFFFFFFFF, response=1)
    for address in block:
        case.read(address, expect=0x80000000 if address == m.ADDR_SF_LOAD else 0)

    # a COMMIT write with bit 0 clear sends nothing
    case.write(m.ADDR_IRQ_STATUS, 0xFFFFFFFF)
    case.write(m.ADDR_COMMIT, 0xFFFFFFFE)
    case.read(m.ADDR_COMMIT, expect=0)
    case.idle(COMMIT_IDLE)
    case.stream(1)
    case.idle(ENGINE_SETTLE)
    case.read(m.ADDR_COMMIT, expect=0)
    case.read(m.ADDR_SF_LOAD, expect=0x80000000)
    case.read(m.ADDR_SF_NOW, expect=0, mask=0x80000000)
    case.read(m.ADDR_IRQ_STATUS, expect=0)

    # a committed block with a clamped first symbol and clamped levels
    start = 7070
    det = det_threshold(amplitude, 2)
    case.cfg(first_sym=6, nb_prb0=2)
    case.thresholds(det={0: det, 8: det})
    case.load_number(start)
    single = hyp_at(start + 2, level=0, port=0, prb_mask=mask_of(0, 1), n_id=7)
    case.transmit(single, start + 2, amplitude)
    case.hypothesis(2, single)
    case.expect(2, "R=1", 1)
    case.hypothesis(1, hyp_at((start + 500) % m.SUBFRAME_COUNT, level=12, port=1, prb_mask=mask_of(2, 3), n_id=8))
    case.hypothesis(0, hyp_at(start - 3, level=13, port=1, prb_mask=mask_of(2, 3), n_id=9))
    case.write(m.ADDR_IRQ_ENABLE, 0xFFFFFFFF)
    case.read(m.ADDR_IRQ_ENABLE, expect=m.IRQ_MASK)
    case.write(m.ADDR_IRQ_ENABLE, 0)
    case.clear_before_event(m.IRQ_TAKEN | (1 << 8), even=True)
    case.write(m.ADDR_COMMIT, 1)
    case.busy = True
    case.read(m.ADDR_COMMIT, expect=0x1)
    case.write(m.ADDR_CFG, 0x0101, response=1)
    case.write(m.ADDR_DET, 0x123, response=1)
    case.write(m.ADDR_COMMIT, 1, response=1)
    case.read(m.ADDR_CFG, expect=0x0206)
    case.read(m.ADDR_SF_LOAD, expect=0x80000000 | ((start // 10) << 4) | (start % 10))
    case.idle(COMMIT_IDLE)
    case.stream(1)
    case.idle(ENGINE_SETTLE)
    case.read(m.ADDR_COMMIT, expect=0)
    case.read(m.ADDR_SF_LOAD, expect=((start // 10) << 4) | (start % 10))
    case.read(m.ADDR_SF_NOW, expect=(1 << 31) | ((start // 10) << 4) | (start % 10))
    case.read(m.ADDR_LANE_STATUS, expect=0x06000000)
    case.read(m.ADDR_IRQ_STATUS, expect=m.IRQ_TAKEN | (1 << 8), mask=m.IRQ_MASK & ~m.IRQ_TAKEN | m.IRQ_TAKEN)

    # interrupt enables and write-one-to-clear
    case.irq(0)
    case.write(m.ADDR_IRQ_ENABLE, m.IRQ_LOST)
    case.irq(0)
    case.write(m.ADDR_IRQ_ENABLE, m.IRQ_TAKEN | m.IRQ_LOST)
    case.irq(1)
    case.write(m.ADDR_IRQ_STATUS, m.IRQ_TAKEN)
    case.read(m.ADDR_IRQ_STATUS, expect=1 << 8)
    case.irq(0)
    case.write(m.ADDR_IRQ_ENABLE, 0xE00)
    case.irq(0)
    case.write(m.ADDR_IRQ_ENABLE, 0xF00)
    case.irq(1)
    case.write(m.ADDR_IRQ_STATUS, 0xFFFFF0FF)
    case.irq(1)
    case.write(m.ADDR_IRQ_STATUS, 0xE00)
    case.irq(1)
    case.write(m.ADDR_IRQ_STATUS, 0x100)
    case.irq(0)
    case.read(m.ADDR_IRQ_STATUS, expect=0)
    case.write(m.ADDR_IRQ_ENABLE, 0x4)
    case.clear_before_event(0x4, even=False)
    case.stream(2)
    case.settle()
    case.irq(1)
    case.read(m.ADDR_IRQ_STATUS, expect=0x4)
    case.read(m.ADDR_LANE_STATUS, expect=0x02000004)
    case.write(m.ADDR_IRQ_STATUS, 0x4)
    case.irq(0)

    # replace the far pending hypothesis with an invalid one
    case.hypothesis(1, m.Hyp())
    case.commit()
    case.stream(1)
    case.settle()
    case.read(m.ADDR_LANE_STATUS, expect=0x00000004)
    case.read(m.ADDR_SF_NOW, expect=(1 << 31) | (((start + 3) // 10) << 4) | ((start + 3) % 10))
    case.end()
    return case


CASE_BUILDERS = [case_workload, case_backpressure, case_core_reset, case_fab_reset, case_ports,
                 case_nacc, case_gate, case_framing, case_overlap, case_levels, case_saturation,
                 case_registers, case_modem, case_neighbours]

# cases that are not among the twelve bench runs
EXTRA_CASES = {"modem", "neighbours"}


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    m.write_records(os.path.join(folder, "beats.hex"), case.beats, (0, 8))
    m.write_records(os.path.join(folder, "cmd.hex"), case.commands, (0, 0, 0, 0))


def check_outcomes(case, model):
    problems = []
    near = {(lane, index) for lane, index, _, _ in case.near}
    for lane in sorted(set(case.outcomes) - set(range(m.LANES))):
        problems.append(f"lane {lane}: decisions intended on a lane that does not exist")
    for lane in range(m.LANES):
        got = [d for d in model.decisions if d["lane"] == lane]
        wanted = case.outcomes.get(lane, [])
        if len(got) != len(wanted):
            problems.append(f"lane {lane}: {len(got)} decisions, intended {len(wanted)}")
            continue
        for index, (decision, (label, passed)) in enumerate(zip(got, wanted)):
            if decision["passed"] != passed:
                problems.append(f"lane {lane} {label}: {'pass' if decision['passed'] else 'drop'}, "
                                f"intended {'pass' if passed else 'drop'} (E/threshold {decision['ratio']:.3g})")
            elif (lane, index) in near:
                if abs(decision["energy"] - decision["threshold"]) >= 1 << 18:
                    problems.append(f"lane {lane} {label}: E {decision['energy']} is not within one "
                                    f"threshold step of {decision['threshold']}")
            elif passed and decision["ratio"] < 1.5 or not passed and decision["ratio"] > 0.67:
                problems.append(f"lane {lane} {label}: E/threshold {decision['ratio']:.3g} is too "
                                f"close to the threshold")
    return problems


def tune_thresholds(case, model):
    """Set DET_THR of a level so that one decision's energy lies within one threshold step of it,
    or at half of it.

    The threshold does not change what the lanes combine, so the energies of a first model run
    stay valid."""
    targets = [(lane, index, level, passed, 1) for lane, index, level, passed in case.near]
    targets += [(lane, index, level, True, 2) for lane, index, level in case.halves]
    for lane, index, level, passed, divisor in targets:
        if level is None:
            continue
        energy = [d for d in model.decisions if d["lane"] == lane][index]["energy"]
        value = (energy // divisor >> 18) + (0 if passed else 1)
        if not 0 < value <= 0xFFFFFF:
            raise ValueError(f"{case.name}: no threshold of level {level} near E {energy}")
        command = case.det_writes[level]
        op, address, _, response = case.commands[command]
        case.commands[command] = (op, address, value, response)


def generate(builder, verbose=False):
    case = builder()
    folder = os.path.join(CASES, case.name)
    case.title = " ".join(builder.__doc__.split())
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    write_case(case, folder)
    model, _ = m.run_case(folder, fill=True)
    if case.halves or any(level is not None for _, _, level, _ in case.near):
        tune_thresholds(case, model)
        write_case(case, folder)
    model, _ = m.run_case(folder, fill=True, log=print if verbose else None)
    problems = check_outcomes(case, model)
    filled = m.read_records(os.path.join(folder, "cmd.hex"))
    problems += case.check_intents(filled)
    _, same = m.run_case(folder)
    if not same:
        problems.append("a second model run from the files gives other results")
    return case, model, problems


README_HEAD = """\
Test cases
==========

This folder is written by ``model/gen_cases.py``. Do not edit it by hand:
change the generator and run it again from the project root::

    python3 model/gen_cases.py            # every case
    python3 model/gen_cases.py gate nacc  # some cases

The generator builds each case from fixed seeds, so a run gives the same files
every time. It writes ``cmd.hex`` and ``beats.hex``, runs the reference model
``model/rcs_model.py`` over them, and writes the expected fields of
``cmd.hex``, ``expect_dec.hex`` and ``expect_out.hex``. To check the files
against the model without writing them, run::

    python3 model/rcs_model.py tests/cases/*/

The file formats are those of ``doc/verification.rst``.

Cases
-----

The cycle counts are the model's estimates of ``core_clk`` cycles for the
commands of a case, at the engine timing of the specification. The testbench
adds its own settling time at the end.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
     - Subframes
     - Decisions (pass, drop)
     - Decoder beats
     - Cycles
"""

README_TAIL = """
The ``modem`` case is not one of the twelve bench runs, and its count is for
its 1,400-cycle pace. With ``+pace=modem`` the testbench sends its four
paced subframes 122,880 cycles apart, each symbol at its time in the modem
(rcs_top verification, Modem pace run), and the run then takes about
471,000 cycles.

The fab reset phase run (rcs_top verification, Fab reset phase run) has no
folder here. It places ``fab_rst_n`` to the picosecond around a subframe
start, which no command of ``cmd.hex`` can do, and after its resets either
block may be right, which the model does not decide. Its blocks and reset
offsets are written in its own testbench.

The folder ``faults`` holds the deliberate faults that sign-off plants in a
copy of the project (``[[fault]]`` in ``signoff/rcs_top.toml``). It is
written by hand, and the generator leaves it alone.

Conventions of the cases
------------------------

The format leaves a few points open. The cases and the model use these
readings.

* The drain wait command (``8``) carries in ``a`` and ``b`` the numbers of
  decisions and decoder beats listed up to that command.
* The first-cycle command with ``a`` = 0 presents the beat that follows the
  last beat sent by a stream command. The next stream command starts after it.
* Every case sends one subframe without hypotheses (first symbol 0) before it
  writes a block register. The documents do not say whether the power-on
  reset leaves a block resend in flight, and the start of that subframe takes
  any such block. Reads before it mask ``COMMIT`` bit 0.
* The expected value of a read is masked where it depends on timing that the
  model works out only to within 400 cycles, or on a point that the documents
  leave open: ``SF_NOW`` bits 13:0 while the number is invalid after a
  subframe start, and the ``dropped`` bit after a short symbol.
* Writes to ``ID``, ``LANE_STATUS`` and ``SF_NOW`` complete with OKAY and
  change nothing (interface description, Registers). No case makes one.
* Every candidate carries the DMRS of TS 36.211 in all four DMRS symbols,
  each symbol with its own part of the sequence, and a candidate with
  ``N_acc`` = 4 keeps its sequence over blocks that start at absolute subframe
  numbers divisible by 4.
* Every decision lies at least 1.5 times above or below its threshold, except
  a few that lie within one threshold step (2**18) of it. In the ``gate`` and
  ``levels`` cases the generator sets ``DET_THR`` of levels 2, 3, 4 and 8 from
  a first model run, so that the energy of the only decision at each level
  lies just above the threshold for a pass and just below it for a drop. In
  the ``saturation`` case two subframes of single repetitions, one on each
  lane, have pilots built so that their energies are exactly the threshold
  times 2**18, or 64 less. In the ``ports`` and ``nacc`` cases the generator
  sets ``DET_THR[2]`` of the last candidates to half of lane 0's energy from a
  first model run, so that a pilot stripped with the wrong part of the
  sequence, or with a block counted from the hypothesis's start, drops it.
* Every commit that a subframe start takes is written at least 64 cycles
  before that start, and every reset falls after the engine and the decoder
  stream have gone quiet. The model refuses a case that breaks a timing rule
  of ``doc/verification.rst``.
* The ``backpressure`` and ``framing`` cases end with two subframes sent back
  to back and the start beat of a third in the same stream command, right
  behind the beat that closes the second or the symbol start that loses it,
  while the engine still has the first. The number and the commit written
  after that command are taken by no start, so ``COMMIT`` reads busy, the
  block-taken bit stays clear and ``SF_NOW`` keeps the third subframe's
  number. The third subframe stays open to the end of the case.
"""


def readme_row(case, model):
    passes = sum(d["passed"] for d in model.decisions)
    drops = len(model.decisions) - passes
    return (f"   * - ``{case.name}``\n     - {case.title.rstrip('.')}\n     - {model.subframes_started}\n"
            f"     - {len(model.decisions)} ({passes}, {drops})\n     - {len(model.out)}\n"
            f"     - {round(model.now, -2):,.0f}\n")


def write_readme(rows, total):
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(README_HEAD)
        for row in rows:
            handle.write(row)
        handle.write(f"\nThe twelve cases of the bench runs together take about {round(total, -3):,.0f} "
                     f"cycles.\n")
        handle.write(README_TAIL)


def main():
    parser = argparse.ArgumentParser(description="write the rcs_top test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    total = 0
    rows = []
    failed = False
    for builder in CASE_BUILDERS:
        name = builder.__name__[len("case_"):]
        if args.names and name not in args.names:
            continue
        print(f"case {name}: building")
        case, model, problems = generate(builder, args.verbose)
        print(model.summary())
        print(f"case {name}: {len(case.beats)} beats, {len(case.commands)} commands, "
              f"about {model.now:.0f} core_clk cycles")
        for problem in problems:
            print(f"case {name}: PROBLEM {problem}")
        failed |= bool(problems)
        if name not in EXTRA_CASES:
            total += model.now
        rows.append(readme_row(case, model))
    print(f"bench cases: about {total:.0f} core_clk cycles")
    if not args.names:
        write_readme(rows, total)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
