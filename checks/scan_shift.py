#!/usr/bin/env python3
import argparse
import random

from clock_data import read_table
from layout import CheckError, fail

NAME = "scan_shift"
CHAINS = 16

# shift cycles beyond the longest chain, all of them compared
MARGIN = 64

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["pattern", "judge"])
parser.add_argument("--chains", required=True, help="chain list: chain, length, first, last")
parser.add_argument("--pattern", required=True)
parser.add_argument("--trace")
parser.add_argument("--cycles-file")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()


def read_chains(path):
    lengths = {}
    for row in read_table(path, ["chain", "length", "first", "last"]):
        try:
            chain, length = int(row[0]), int(row[1])
        except ValueError:
            raise CheckError(f"{path}: unparsed line: {row}")
        if chain in lengths or not 0 <= chain < CHAINS or length < 1:
            raise CheckError(f"{path}: bad chain line: {row}")
        lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(lengths)}, {CHAINS} expected")
    return lengths


try:
    lengths = read_chains(args.chains)
except CheckError as error:
    fail(NAME, str(error))
cycles = max(lengths.values()) + MARGIN

# pattern: one random word of scan_in bits for each shift cycle
if args.step == "pattern":
    generator = random.Random(args.seed)
    with open(args.pattern, "w") as pattern:
        for _ in range(cycles):
            pattern.write(f"{generator.getrandbits(CHAINS):04x}\n")
    with open(args.cycles_file, "w") as count:
        count.write(f"{cycles}\n")
    raise SystemExit(0)

try:
    words = [int(line, 16) for line in open(args.pattern) if line.strip()]
    trace = [line.strip() for line in open(args.trace) if line.strip()]
except (OSError, ValueError) as error:
    fail(NAME, f"cannot read the pattern or the trace: {error}")
if len(words) != cycles or len(trace) != cycles or any(len(line) != CHAINS for line in trace):
    fail(NAME, f"{len(trace)} trace lines of {cycles} expected, or a malformed line")


def sent(chain, cycle):
    return (words[cycle] >> chain) & 1


def received(chain, edge):
    # trace line j - 1 holds the outputs after rising edge j, bit 15 first
    return trace[edge - 1][CHAINS - 1 - chain]


def compare(chain, length):
    """Polarity with which the chain returns every bit, or None."""
    for polarity in (0, 1):
        if all(received(chain, edge) == str(sent(chain, edge - length) ^ polarity)
               for edge in range(length, cycles + 1)):
            return polarity
    return None


failures = []
inverting = 0
for chain in range(CHAINS):
    length = lengths[chain]
    polarity = compare(chain, length)
    if polarity is not None:
        inverting += polarity
        continue
    unknown = sum(received(chain, edge) in "xz" for edge in range(length, cycles + 1))
    if unknown:
        failures.append(f"chain {chain} gives {unknown} unknown bits after {length} cycles")
        continue
    # the length at which the chain does return the pattern, if any
    found = [other for other in range(1, cycles - MARGIN // 2) if compare(chain, other) is not None]
    measured = f"returns it after {found[0]} cycles" if found else "does not return it"
    failures.append(f"chain {chain} of length {length} {measured}")

if failures:
    print(f"{NAME}: FAIL {len(failures)} of {CHAINS} chains: " + "; ".join(failures))
    raise SystemExit(1)
print(f"{NAME}: PASS all {CHAINS} chains return a {cycles}-cycle random pattern after their listed lengths "
      f"({min(lengths.values())} to {max(lengths.values())} flops, {inverting} inverting)")
