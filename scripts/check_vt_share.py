#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_flavours(lines):
    counts = Counter()
    for line in lines:
        match = CELL.match(line)
        if match and not PHYSICAL.match(match.group(1)):
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="share of each threshold flavour in a netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        counts = count_flavours(handle)
    total = sum(counts.values())
    if not total:
        print(f"FAIL {args.netlist}: no ASAP7 standard cell")
        print(f"vt {args.level}: no cells, fail")
        return 1

    shares = {name: 100.0 * counts[name] / total for name in FLAVOURS.values()}
    for name in FLAVOURS.values():
        print(f"{name:5s} {counts[name]:7d}  {shares[name]:5.1f}%")
    verdict = "pass" if shares["SLVT"] <= args.limit else "fail"
    if verdict == "fail":
        print(f"FAIL SLVT share {shares['SLVT']:.1f}% is above {args.limit:g}%")
    print(f"vt {args.level}: SLVT {shares['SLVT']:.1f}%, LVT {shares['LVT']:.1f}%, RVT {shares['RVT']:.1f}% "
          f"of {total} cells (limit {args.limit:g}% SLVT), {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
