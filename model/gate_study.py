# Detection rate against the correction gate

import argparse
import math
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import rcs_model as m  # noqa: E402

LEVEL = 8
FIRST_SYM = 4
NB_PRB0 = 30
NOISE = 200.0
START = 2000


def expected_slot_correlation(amplitude, prbs=6):
    # slot sum of a matched candidate against its combined pilots (8 times the RE scale)
    return prbs * 6 * 8 * amplitude ** 2


def trial(arguments):
    seed, present, snr_db, gates = arguments
    rng = np.random.default_rng(seed)
    amplitude = NOISE * 10 ** (snr_db / 20)
    hyp = m.Hyp(valid=1, sfn0=START // 10, sfi0=START % 10, level=LEVEL, port=0, nacc4=1,
                prb_mask=0x3F, n_id=int(rng.integers(0, 504)))
    transmission = gen_cases.Transmission(hyp, START, amplitude, rng,
                                          frequency_hz=float(rng.uniform(-25.0, 25.0)), drift_deg=2.0)
    memories = [np.zeros((m.RES, 2), dtype=np.int64) for _ in gates]
    known = [np.zeros(m.RES, dtype=bool) for _ in gates]
    modes = [{"one": 0, "phase": 0, "phase+freq": 0} for _ in gates]

    for j in range(hyp.repetitions):
        number = (START + j) % m.SUBFRAME_COUNT
        grid = (rng.normal(0, NOISE / math.sqrt(2), (m.SYMBOLS, m.SUBCARRIERS))
                + 1j * rng.normal(0, NOISE / math.sqrt(2), (m.SYMBOLS, m.SUBCARRIERS)))
        if present:
            transmission.add_to(grid, number, NB_PRB0)
        i, q = gen_cases.quantize(grid)
        res = np.stack([i.ravel(), q.ravel()], axis=1)
        seq = m.gold_seq(NB_PRB0, number // 10, number % 10, hyp)
        for index, gate in enumerate(gates):
            trace = m.combine_subframe(memories[index], known[index], res, FIRST_SYM, seq, hyp, j + 1, gate)
            if j:
                modes[index][trace.mode] += 1

    energies = [m.lane_energy(memory, hyp, NB_PRB0) for memory in memories]
    return energies, modes


def main():
    parser = argparse.ArgumentParser(description="detection rate at level 8 against GATE_THR")
    parser.add_argument("--trials", type=int, default=200, help="trials with and without a candidate")
    parser.add_argument("--snr", type=float, default=-15.0, help="pilot SNR per RE in dB")
    parser.add_argument("--false-alarm", type=float, default=0.05)
    parser.add_argument("--factors", default="0.5,1,2,4",
                        help="GATE_THR as multiples of the slot sum of a matched candidate")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    amplitude = NOISE * 10 ** (args.snr / 20)
    unit = expected_slot_correlation(amplitude) / 4096
    factors = [float(f) for f in args.factors.split(",")]
    gates = [0] + [max(1, round(unit * f)) for f in factors] + [0xFFFFFF]
    labels = ["0 (always corrects)"] + [f"{g} ({f:g} x matched slot sum)" for g, f in zip(gates[1:], factors)] \
        + ["0xFFFFFF (never corrects)"]
    print(f"gate study: level {LEVEL}, pilot SNR {args.snr:g} dB per RE, 6 PRBs, port 107, N_acc 4, "
          f"{args.trials} trials each with and without a candidate", flush=True)

    jobs = [(1000 + t, True, args.snr, gates) for t in range(args.trials)]
    jobs += [(500000 + t, False, args.snr, gates) for t in range(args.trials)]
    began = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = []
        for count, result in enumerate(pool.imap(trial, jobs, chunksize=4), 1):
            results.append(result)
            if count % 50 == 0:
                print(f"gate study: {count} of {len(jobs)} trials, {time.time() - began:.0f} s", flush=True)
    present = np.array([r[0] for r in results[:args.trials]], dtype=float)
    absent = np.array([r[0] for r in results[args.trials:]], dtype=float)

    print()
    print(f"{'GATE_THR[8]':34} {'detection':>10} {'E median, candidate':>20} {'E median, none':>15} "
          f"{'corrections one/phase/both':>28}")
    for index, label in enumerate(labels):
        threshold = np.quantile(absent[:, index], 1 - args.false_alarm)
        detection = np.mean(present[:, index] > threshold)
        modes = [sum(r[1][index][key] for r in results[:args.trials]) for key in ("one", "phase", "phase+freq")]
        total = sum(modes)
        shares = "/".join(f"{100 * v / total:.0f}%" for v in modes)
        print(f"{label:34} {100 * detection:9.1f}% {np.median(present[:, index]):20.3g} "
              f"{np.median(absent[:, index]):15.3g} {shares:>28}")
    print(f"\nthreshold per row: the {100 * (1 - args.false_alarm):g}th percentile of E without a candidate, "
          f"so {100 * args.false_alarm:g}% false alarms")


if __name__ == "__main__":
    main()
