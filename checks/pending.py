#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pending", required=True, help="signoff/pending")
parser.add_argument("--key", required=True, help="the check's row key")
parser.add_argument("--check", required=True, help="name printed in the verdict")
parser.add_argument("--status", required=True, type=int, help="exit status of the check")
args = parser.parse_args()

# rows are KEY and reason, blank lines and lines starting with # aside
try:
    with open(args.pending) as pending:
        rows = [line.split(None, 1) for line in pending if line.strip() and not line.startswith("#")]
except OSError as error:
    print(f"{args.check}: FAIL cannot read {args.pending}: {error}")
    sys.exit(1)

reasons = [row[1].strip() if len(row) > 1 else "" for row in rows if row[0] == args.key]
if len(reasons) > 1:
    print(f"{args.check}: FAIL row {args.key} stands {len(reasons)} times in {args.pending}")
    sys.exit(1)
if reasons and not reasons[0]:
    print(f"{args.check}: FAIL row {args.key} in {args.pending} gives no reason")
    sys.exit(1)

if args.status == 0:
    if reasons:
        print(f"{args.check}: FAIL row {args.key} in {args.pending} lists no failure, remove it")
        sys.exit(1)
    sys.exit(0)
if reasons:
    print(f"{args.check}: OPEN failure pending as {args.key} in {args.pending}")
    sys.exit(0)
print(f"{args.check}: FAIL not listed in {args.pending}")
sys.exit(1)
