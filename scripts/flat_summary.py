#!/usr/bin/env python3
"""Table of the flat timing reports, one per corner and mode; fails on any negative slack."""

import argparse
import re
import sys
from pathlib import Path


def read(path):
    text = Path(path).read_text()
    head = re.search(r"^corner (\S+) mode (\S+) clocks (\S+)", text, re.M)
    figures = dict(re.findall(r"^(\w+_ps) (\S+)", text, re.M))
    columns = re.findall(r"^column (\d+) (max|min) (\S+)(?: (\S+) (\S+))?", text, re.M)
    if not head or len(figures) != 4 or len(columns) != 16:
        raise ValueError(f"{path}: incomplete report")
    return head.groups(), {name: float(value) for name, value in figures.items()}, columns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failed = False
    print(f"{'corner':<7} {'mode':<6} {'clocks':<11} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>9} "
          f"{'hold TNS':>10}  (ps)")
    crossings = []
    for path in args.reports:
        try:
            (corner, mode, clocks), figures, columns = read(path)
        except (OSError, ValueError) as error:
            print(f"error: {error}")
            failed = True
            continue
        print(f"{corner:<7} {mode:<6} {clocks:<11} {figures['setup_wns_ps']:>10.1f} {figures['setup_tns_ps']:>12.1f} "
              f"{figures['hold_wns_ps']:>9.1f} {figures['hold_tns_ps']:>10.1f}")
        if figures["setup_wns_ps"] < 0 or figures["hold_wns_ps"] < 0:
            failed = True
        for column, side, slack, start, end in columns:
            crossings.append((corner, mode, int(column), "setup" if side == "max" else "hold", slack, start, end))

    print()
    print("worst paths across each tile's boundary")
    print(f"{'corner':<7} {'mode':<6} {'column':>6} {'check':<6} {'slack':>9}  startpoint -> endpoint")
    for corner, mode, column, check, slack, start, end in sorted(crossings, key=lambda row: row[:4]):
        if slack == "none":
            print(f"{corner:<7} {mode:<6} {column:>6} {check:<6} {'none':>9}")
        else:
            print(f"{corner:<7} {mode:<6} {column:>6} {check:<6} {float(slack):>9.1f}  {start} -> {end}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
