# rcs_model unit self-tests

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rcs_model as m  # noqa: E402

failures = 0


def check(name, condition, detail=""):
    global failures
    if not condition:
        failures += 1
        print(f"FAIL {name} {detail}")


def section(name):
    print(f"selftest: {name}")


# Plain references written straight from the standard and the specification

def gold_serial(c_init, n):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for k in range(n + 1600 + 1 - 31):
        x1.append(x1[k + 3] ^ x1[k])
        x2.append(x2[k + 3] ^ x2[k + 2] ^ x2[k + 1] ^ x2[k])
    return x1[n + 1600] ^ x2[n + 1600]


def rne_reference(v, shift):
    if shift == 0:
        return v
    exact = v / (1 << shift)
    low = math.floor(exact)
    fraction = exact - low
    if fraction > 0.5 or (fraction == 0.5 and low % 2):
        return low + 1
    return low


# rne and sat
section("rne ties and rounding")
cases = [(1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
         (2, 2, 0), (6, 2, 2), (10, 2, 2), (-2, 2, 0), (-6, 2, -2), (-10, 2, -2),
         (1536, 10, 2), (2560, 10, 2), (-1536, 10, -2), (-2560, 10, -2), (513, 10, 1),
         (511, 10, 0), (-512, 10, 0), (-513, 10, -1), (12345, 0, 12345)]
for value, shift, expected in cases:
    check("rne", m.rne(value, shift) == expected, f"rne({value}, {shift}) = {m.rne(value, shift)}")
rng = random.Random(1)
for _ in range(20000):
    shift = rng.randrange(0, 20)
    value = rng.randrange(-(1 << 40), 1 << 40)
    check("rne random", m.rne(value, shift) == rne_reference(value, shift), f"{value} {shift}")

section("saturation")
check("sat high", m.sat(32768, 16) == 32767)
check("sat low", m.sat(-32769, 16) == -32768)
check("sat edge low", m.sat(-32768, 16) == -32768)
check("sat edge high", m.sat(32767, 16) == 32767)
check("sat 14", m.sat(8192, 14) == 8191 and m.sat(-8193, 14) == -8192)
check("accumulate high", m.accumulate(32767, 32767, 3) == 32767)
check("accumulate low", m.accumulate(-32768, -32768, 3) == -32768)
check("accumulate halve", m.accumulate(-32768, -32768, 4) == -32768)
check("accumulate halve tie", m.accumulate(3, 0, 2) == 2 and m.accumulate(-3, 0, 2) == -2)
check("accumulate first", m.accumulate(1234, -7, 1) == -7)
check("accumulate pair", m.accumulate((10, -10), (1, 1), 5) == (11, -9))
check("negate -2048", m.strip(-2048, -2048, 2) == (2047, 2047))
check("term full scale", m.lane_term(-2048, -2048, 8192, 0, 0) == (-16384, -16384))
check("term rotation", m.lane_term(2047, 0, 0, 8191, 0) == (0, 16374))

# CORDIC
section("cordic vectoring on axes and quadrants")
for angle_deg in range(0, 360, 15):
    for radius in (100, 5000, 32767):
        x = round(radius * math.cos(math.radians(angle_deg)))
        y = round(radius * math.sin(math.radians(angle_deg)))
        x = max(-32768, min(32767, x))
        y = max(-32768, min(32767, y))
        got = m.cordic_vec(x, y)
        exact = math.atan2(y, x) * 65536 / (2 * math.pi) % 65536
        error = (got - exact + 32768) % 65536 - 32768
        check("vec accuracy", abs(error) <= 4 + 16000 / radius, f"({x}, {y}) -> {got}, exact {exact:.1f}")
axes = {(1000, 0): 0, (0, 1000): 16384, (-1000, 0): 32768, (0, -1000): 49152,
        (32767, 0): 0, (-32768, 0): 32768, (0, -32768): 49152, (0, 32767): 16384}
for (x, y), expected in axes.items():
    got = m.cordic_vec(x, y)
    check("vec axis", abs((got - expected + 32768) % 65536 - 32768) <= (2 if abs(x + y) > 30000 else 16),
          f"({x}, {y}) -> {got}")
quadrants = {(1000, 1000): 8192, (-1000, 1000): 24576, (-1000, -1000): 40960, (1000, -1000): 57344}
for (x, y), expected in quadrants.items():
    got = m.cordic_vec(x, y)
    check("vec quadrant", abs((got - expected + 32768) % 65536 - 32768) <= 16, f"({x}, {y}) -> {got}")
check("vec extremes", m.cordic_vec(-32768, -32768) > 0)
check("vec zero", m.cordic_vec(0, 0) == 18181)

section("cordic rotation on axes and quadrants")
for angle in list(range(0, 65536, 512)) + [0, 16383, 16384, 32767, 32768, 49151, 49152, 65535]:
    cos_value, sin_value = m.cordic_rot(angle)
    exact = 2 * math.pi * angle / 65536
    check("rot cos", abs(cos_value - min(8191, 8192 * math.cos(exact))) <= 3, f"{angle} {cos_value}")
    check("rot sin", abs(sin_value - min(8191, 8192 * math.sin(exact))) <= 3, f"{angle} {sin_value}")
check("rot zero", m.cordic_rot(0) == (8191, 0), str(m.cordic_rot(0)))
check("rot quarter", m.cordic_rot(16384)[0] in (-1, 0, 1) and m.cordic_rot(16384)[1] == 8191)
check("rot half", m.cordic_rot(32768)[0] == -8192, str(m.cordic_rot(32768)))
check("rot three quarters", m.cordic_rot(49152)[1] == -8192, str(m.cordic_rot(49152)))
for _ in range(3000):
    x = rng.randrange(-32768, 32768)
    y = rng.randrange(-32768, 32768)
    m.cordic_vec(x, y)
    m.cordic_rot(rng.randrange(65536))

section("normalization")
check("normalize small", m.normalize(32767, -32768) == (32767, -32768))
check("normalize one bit", m.normalize(32768, 0) == (16384, 0))
check("normalize negative", m.normalize(-65537, 5) == (-16385, 1))
check("normalize large", m.normalize(1 << 35, -(1 << 35)) == (16384, -16384))
for _ in range(2000):
    vi = rng.randrange(-(1 << 37), 1 << 37) >> rng.randrange(0, 37)
    vq = rng.randrange(-(1 << 37), 1 << 37) >> rng.randrange(0, 37)
    x, y = m.normalize(vi, vq)
    e = 0
    while not (-32768 <= vi // (1 << e) <= 32767 and -32768 <= vq // (1 << e) <= 32767):
        e += 1
    check("normalize random", (x, y) == (vi // (1 << e), vq // (1 << e)), f"{vi} {vq}")

# Gold sequence
section("gold sequence against a bit-serial register")
for c_init in (0, 1, 2, 0x7FFFFFFF, 65538, (2 * 503 + 1) * 10 * 65536 + 2):
    for n in (0, 1, 2, 31, 32, 100, 623, 659, 660, 1319, 2603):
        check("gold bit", m.gold_c(c_init, n) == gold_serial(c_init, n), f"c_init {c_init} n {n}")
for _ in range(12):
    nb_prb0 = rng.randrange(0, 105)
    hyp = m.Hyp(valid=1, sfn0=rng.randrange(1024), sfi0=rng.randrange(10), n_id=rng.randrange(504),
                nacc4=rng.randrange(2))
    sfn = rng.randrange(1024)
    sfi = rng.randrange(10)
    seq = m.gold_seq(nb_prb0, sfn, sfi, hyp)
    c_init = m.dmrs_c_init(sfn, sfi, hyp)
    serial = tuple(sum(gold_serial(c_init, 660 * part + 6 * nb_prb0 + t) << t for t in range(36))
                   for part in range(4))
    check("gold seq", seq == serial, f"{nb_prb0} {sfn} {sfi} {hyp}")
    check("gold packed", m.gold_seq(nb_prb0, sfn, sfi, hyp.packed()) == seq)

section("dmrs of every symbol from the standard")
# Build r(3*l'*110 + 3*n_PRB + m') of TS 36.211 6.10.3A for l' = 0 to 3 and compare its
# quarter turn with the strip select of the symbol's sequence part.
for trial in range(6):
    nb_prb0 = [0, 104, 7, 55, 66, 91][trial]
    hyp = m.Hyp(valid=1, n_id=rng.randrange(504), nacc4=trial % 2)
    sfn = rng.randrange(1024)
    sfi = rng.randrange(10)
    c_init = m.dmrs_c_init(sfn, sfi, hyp)
    seq = m.gold_seq(nb_prb0, sfn, sfi, hyp)
    wrong = 0
    for n, index, prb, m_prime, _ in m.dmrs_positions():
        index_m = 3 * index * 110 + 3 * (nb_prb0 + prb) + m_prime
        r = complex(1 - 2 * gold_serial(c_init, 2 * index_m), 1 - 2 * gold_serial(c_init, 2 * index_m + 1))
        q = m.strip_select(seq[index], prb, m_prime)
        wrong += abs(r / abs(r) - complex(math.cos(math.pi / 4), math.sin(math.pi / 4)) * 1j ** q) > 1e-9
    check("dmrs per symbol", wrong == 0, f"nb_prb0 {nb_prb0}: {wrong} of 144 pilots")

section("standard pilots strip to one value")
np = m.np
for port, distributed in ((0, 0), (1, 0), (2, 0), (3, 0), (0, 1)):
    hyp = m.Hyp(valid=1, port=port, distributed=distributed, prb_mask=0x3F, n_id=rng.randrange(504), nacc4=1)
    nb_prb0 = rng.randrange(105)
    sfn = rng.randrange(1024)
    sfi = rng.randrange(10)
    c_init = m.dmrs_c_init(sfn, sfi, hyp)
    grid = np.zeros((m.RES, 2), dtype=np.int64)
    for n, index, prb, m_prime, _ in m.dmrs_positions(hyp.groups, hyp.prb_mask):
        index_m = 3 * index * 110 + 3 * (nb_prb0 + prb) + m_prime
        w = m.cover_code(port, distributed, index, m_prime, nb_prb0 + prb)
        grid[n] = (w * (1000 - 2000 * gold_serial(c_init, 2 * index_m)),
                   w * (1000 - 2000 * gold_serial(c_init, 2 * index_m + 1)))
    stripped = m.strip_grid(grid, m.gold_seq(nb_prb0, sfn, sfi, hyp))
    values = {(int(stripped[n, 0]) * m.cover_code(port, distributed, index, m_prime, nb_prb0 + prb),
               int(stripped[n, 1]) * m.cover_code(port, distributed, index, m_prime, nb_prb0 + prb))
              for n, index, prb, m_prime, _ in m.dmrs_positions(hyp.groups, hyp.prb_mask)}
    check("strip standard pilots", values == {(1000, 1000)}, f"port {107 + port} {sorted(values)[:4]}")

section("dmrs block index on absolute subframe numbers")
# The first subframe of a block has an absolute number that is a multiple of 4, whatever the
# hypothesis's start, and c_init takes that subframe's index within its frame.
for sf0 in (0, 1, 2, 3, 5, 1238, 10237):
    hyp = m.Hyp(valid=1, sfn0=sf0 // 10, sfi0=sf0 % 10, nacc4=1, n_id=7)
    for absolute in list(range(0, 44)) + list(range(10200, 10240)):
        expected = (absolute - absolute % 4) % 10
        got = m.dmrs_block(absolute // 10, absolute % 10, hyp)
        check("block absolute", got == expected, f"sf0 {sf0} subframe {absolute}: {got}, standard {expected}")
hyp = m.Hyp(valid=1, sfn0=10, sfi0=8, nacc4=1, n_id=7)
blocks = [m.dmrs_block((108 + j) // 10, (108 + j) % 10, hyp) for j in range(10)]
check("block nacc4", blocks == [8, 8, 8, 8, 2, 2, 2, 2, 6, 6], str(blocks))
hyp = m.Hyp(valid=1, sfn0=700, sfi0=5, nacc4=1, n_id=7)
blocks = [m.dmrs_block((7005 + j) // 10, (7005 + j) % 10, hyp) for j in range(5)]
check("block short first", blocks == [4, 4, 4, 8, 8], str(blocks))
hyp = m.Hyp(valid=1, sfn0=1023, sfi0=8, nacc4=1)
blocks = [m.dmrs_block(((10238 + j) % 10240) // 10, (10238 + j) % 10, hyp) for j in range(6)]
check("block wrap", blocks == [6, 6, 0, 0, 0, 0], str(blocks))
check("block nacc1", m.dmrs_block(5, 3, m.Hyp(nacc4=0)) == 3)
check("c_init", m.dmrs_c_init(0, 4, m.Hyp(n_id=3)) == 5 * 7 * 65536 + 2)
check("c_init nacc4", m.dmrs_c_init(700, 7, m.Hyp(n_id=3, nacc4=1, sfn0=700, sfi0=5)) == 5 * 7 * 65536 + 2)

# Stripping
section("strip table")
for c0 in (0, 1):
    for c1 in (0, 1):
        q = m.qsel(c0, c1)
        r = complex(1 - 2 * c0, 1 - 2 * c1) / math.sqrt(2)
        check("qsel", abs(r - complex(math.cos(math.pi / 4), math.sin(math.pi / 4)) * 1j ** q) < 1e-9)
        for i, qv in ((1000, -300), (-2048, 2047), (-2048, -2048), (0, 5)):
            si, sq = m.strip(i, qv, q)
            if -2048 not in (i, qv):
                expected = complex(i, qv) * (1j ** -q)
                check("strip", (si, sq) == (round(expected.real), round(expected.imag)),
                      f"{i} {qv} q={q} -> {si} {sq}")
check("strip q1", m.strip(3, 5, 1) == (5, -3))
check("strip q2", m.strip(3, 5, 2) == (-3, -5))
check("strip q3", m.strip(3, 5, 3) == (-5, 3))
check("strip saturate", m.strip(-2048, 7, 1) == (7, 2047) and m.strip(7, -2048, 3) == (2047, 7))

section("cover codes are orthogonal per slot")
for prb_abs in range(4):
    for m_prime in range(3):
        for slot in range(2):
            pair = [(m.cover_code(0, 0, i, m_prime, prb_abs), m.cover_code(1, 0, i, m_prime, prb_abs))
                    for i in (2 * slot, 2 * slot + 1)]
            check("occ", sum(a * b for a, b in pair) == 0, str(pair))

section("correction gate")
check("gate n1", m.correction((10 ** 9, 0), (10 ** 9, 0), 0, 1) == [m.ROTATION_ONE] * 14)
check("gate closed", m.correction((100, 0), (100, 0), 1, 2) == [m.ROTATION_ONE] * 14)
phase = m.correction((1 << 22, 0), (1000, 0), 1, 2)
check("gate phase only", len(set(phase)) == 1 and phase[0] != m.ROTATION_ONE, str(phase[0]))
check("gate modes", m.gate_mode((1 << 22, 0), (0, 1 << 22), 1, 3) == "phase+freq")
freq = m.correction((1 << 22, 0), (0, 1 << 22), 1, 3)
check("gate freq", len(set(freq)) == 14, str(freq[:3]))

section("vectorized lane against the unit functions")
nprng = np.random.default_rng(3)
for trial in range(4):
    first_sym = trial
    hyp = m.Hyp(valid=1, level=3, port=trial % 4, distributed=int(trial == 3),
                prb_mask=int(nprng.integers(1, 64)), n_id=int(nprng.integers(504)))
    memory = nprng.integers(-32768, 32768, (m.RES, 2)).astype(np.int64)
    known = np.ones(m.RES, dtype=bool)
    reference = [tuple(int(v) for v in row) for row in memory]
    gate = [0, 1, 300, 0xFFFFFF][trial]
    for n in range(1, 7):
        grid = nprng.integers(-2048, 2048, (m.RES, 2)).astype(np.int64)
        if n == 2:
            grid[:, :] = -2048
        seq = tuple(int(nprng.integers(0, 1 << 36)) for _ in range(4))
        trace = m.combine_subframe(memory, known, grid, first_sym, seq, hyp, n, gate)

        # strip, correlate, correct and accumulate one RE at a time
        stripped = [tuple(int(v) for v in row) for row in grid]
        for position, index, prb, m_prime, _ in m.dmrs_positions():
            stripped[position] = m.strip(*stripped[position], m.strip_select(seq[index], prb, m_prime))
        sums = [[0, 0], [0, 0]]
        if n >= 2:
            for position, i, _, _, _ in m.dmrs_positions(hyp.groups, hyp.prb_mask):
                x = stripped[position]
                a = reference[position]
                sums[i // 2][0] += x[0] * a[0] + x[1] * a[1]
                sums[i // 2][1] += x[1] * a[0] - x[0] * a[1]
        c0 = tuple(sums[0])
        c1 = tuple(sums[1])
        check("lane sums", (c0, c1) == (trace.c0, trace.c1), f"trial {trial} n {n}")
        operands = m.correction(c0, c1, gate, n)
        k = m.repetition_shift(n)
        for position in range(m.SUBCARRIERS * first_sym, m.RES):
            cosine, sine = operands[position // m.SUBCARRIERS]
            term = m.lane_term(*stripped[position], cosine, sine, k)
            reference[position] = m.accumulate(reference[position], term, n)
        same = all(tuple(int(v) for v in memory[position]) == reference[position] for position in range(m.RES))
        check("lane memory", same, f"trial {trial} n {n} mode {trace.mode}")
    pilots = {position: reference[position] for position in range(m.RES)}
    check("detector", m.detector_energy(pilots, hyp.port, hyp.distributed, hyp.prb_mask, 17)
          == m.lane_energy(memory, hyp, 17))

section("lane count from the shared package")
check("lanes", 1 <= m.LANES <= 8, str(m.LANES))
check("lane registers", m.Screener.block_register(m.ADDR_HYP + 8 * m.LANES - 4)
      and not m.Screener.block_register(m.ADDR_HYP + 8 * m.LANES))
check("irq mask", m.IRQ_MASK == 0x70000 | ((1 << m.LANES) - 1) * 0x101, hex(m.IRQ_MASK))

section("register images of a hypothesis")
hyp = m.Hyp(valid=1, sfn0=1023, sfi0=9, level=8, port=3, distributed=1, nacc4=1, prb_mask=0x2A, n_id=503)
check("hyp registers", m.Hyp.from_registers(hyp.hyp_a(), hyp.hyp_b()) == hyp)
check("hyp packed", m.Hyp.from_packed(hyp.packed()) == hyp and hyp.packed() < (1 << 38))
check("hyp packed order", m.Hyp(n_id=1).packed() == 1 and m.Hyp(valid=1).packed() == 1 << 37)

if failures:
    print(f"SELFTEST FAIL ({failures} failures)")
    sys.exit(1)
print("SELFTEST PASS")
