import argparse
import sys

import numpy as np

import packets
from channel import Channel
from ntc_model import Canceller, ConfigPacket, join_word, split_word, DIAGONAL

COARSE = 40
DELAYS = ((3, 0), (9, 5), (14, 8), (22, 13))


def channel_delays():
    return [COARSE + integer + 1 + fraction / 16 for integer, fraction in DELAYS]


def run(shift, words, block, seed, floor, quiet=False):
    channel = Channel(words + 4096, channel_delays(), seed=seed)
    model = Canceller()
    commands = [packets.coarse(COARSE), packets.forgetting(shift), packets.floor(floor),
                packets.enable(0xF, 0xF)]
    commands += [packets.delay(b, integer, fraction) for b, (integer, fraction) in enumerate(DELAYS)]
    model.apply_config(ConfigPacket(commands))

    beats = packets.samples(channel.reference, 0, words + 2048)
    position = 0
    residual = np.zeros((4, words))
    received = np.zeros((4, words))
    alphas = []
    gains = []
    counts = {}
    updates = [0] * 4
    reloads = [[] for _ in range(4)]
    for n in range(words):
        while position < len(beats):
            taken, _ = model.offer_beat(beats[position])
            if not taken:
                break
            position += 1
        rx = channel.received(n)
        data, _, _ = model.receive(join_word(rx), 1 if n % 1024 == 0 else 0)
        for b, (i, q) in enumerate(split_word(data)):
            residual[b, n] = (i * i + q * q) / 2
            received[b, n] = (rx[b][0] ** 2 + rx[b][1] ** 2) / 2
        for _, _, kind, trace in model.update_log:
            if kind == "update":
                alphas.append(trace["alpha"])
                gains.append(max(max(abs(a), abs(b)) for a, b in trace["k"]))
        for _, b, kind, _ in model.update_log:
            counts[kind] = counts.get(kind, 0) + 1
            updates[b] += 1
            if kind == "reload":
                reloads[b].append(updates[b])
        model.update_log.clear()

    # residual against uncancelled power per block
    if not quiet:
        print(f"s = {shift}: residual power against uncancelled power, dB, per block of {block} samples")
        print("  samples       " + "".join(f"branch {b}   " for b in range(4)))
    rows = []
    for start in range(1, words - block + 1, block):
        stop = start + block
        values = [10 * np.log10(residual[b, start:stop].mean() / received[b, start:stop].mean())
                  for b in range(4)]
        rows.append(values)
        if not quiet:
            print(f"  {start:6d}  " + "".join(f"{v:10.1f}  " for v in values))

    diagonal = [[w for w, (kind, _, _) in zip(model.matrix[b], model.layout) if kind == DIAGONAL]
                for b in range(4)]
    print(f"s = {shift}: updates {counts.get('update', 0)}, reloads {counts.get('reload', 0)}, "
          f"holds {counts.get('hold', 0)}")
    print(f"  alpha / 2^20 from {min(alphas) / 2**20:.4f} to {max(alphas) / 2**20:.2f}, "
          f"largest |k| {max(gains)} (2^{np.log2(max(gains)):.1f})")
    for b in range(4):
        print(f"  branch {b} final P diagonal / 2^20: "
              + " ".join(f"{w / 2**20:.3g}" for w in diagonal[b]))
    for b in range(4):
        print(f"  branch {b} set 0 coefficients: "
              + " ".join(f"({i},{q})" for i, q in model.coefficients[b][0]))
    gaps = [later - earlier for branch in reloads for earlier, later in zip(branch, branch[1:])]
    print(f"  reloads per branch {[len(branch) for branch in reloads]}, "
          f"shortest gap between two reloads of a branch {min(gaps, default=None)} updates")
    return rows, counts, gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", type=int, action="append")
    parser.add_argument("--words", type=int, default=12288)
    parser.add_argument("--block", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--floor", type=int, default=64)
    parser.add_argument("--margin", type=float, default=20.0)
    args = parser.parse_args()

    failed = False
    for shift in args.shift or [5, 12]:
        rows, counts, gaps = run(shift, args.words, args.block, args.seed, args.floor)
        final = max(rows[-1])
        if final > -args.margin:
            print(f"FAIL s = {shift}: final residual {final:.1f} dB is above -{args.margin} dB")
            failed = True
        # a storm is a reload before the last one has had its forgetting time to settle
        storm = [gap for gap in gaps if gap < 4 << shift]
        if storm or counts.get("reload", 0) > counts.get("update", 0) // 100:
            print(f"FAIL s = {shift}: reload storm, {counts.get('reload', 0)} reloads, "
                  f"shortest gap {min(gaps, default=None)} updates")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
