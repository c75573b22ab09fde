#!/usr/bin/env python3
"""Compare the layout's endpoint slacks with sign-off's on the same routed layout.

For each mode, corner and check, the worst ends of the sign-off timing are looked up in the layout's
own figures (written by write_endpoint_slacks in the top's final stage), and the table gives both
worst slacks and the largest difference over those ends.
"""
import argparse
import pathlib
import sys

CORNERS = {"SS": "slow", "TT": None, "FF": "fast"}
CHECKS = {"max": "setup", "min": "hold"}


def read_signoff(path):
    ends = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ends:
            raise ValueError(f"{path}:{number}: unexpected slack line")
        side, end = fields[1], fields[5]
        slack = float(fields[4]) * 1000.0
        ends[side][end] = min(slack, ends[side].get(end, slack))
    if not ends["max"] or not ends["min"]:
        raise ValueError(f"{path}: no endpoint slacks")
    return ends


def read_layout(path):
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in CHECKS:
            raise ValueError(f"{path}:{number}: unexpected line")
        corner, side, end, slack = fields[0], fields[1], fields[2], float(fields[3])
        table = ends.setdefault((corner, side), {})
        table[end] = min(slack, table.get(end, slack))
    if not ends:
        raise ValueError(f"{path}: no endpoint slacks")
    return ends


def compare(signoff_dir, layout, count):
    rows = []
    for mode in ("func", "shift"):
        for corner, layout_corner in CORNERS.items():
            path = signoff_dir / "timing" / mode / corner / "sta.tsv"
            if not path.exists():
                raise FileNotFoundError(path)
            signoff = read_signoff(path)
            for side, check in CHECKS.items():
                worst = sorted(signoff[side].items(), key=lambda item: item[1])[:count]
                row = {"mode": mode, "corner": corner, "check": check, "signoff": worst[0][1],
                       "layout": None, "largest": None, "missing": 0}
                # the layout times the functional constraints alone, at the functional period
                if layout_corner is not None and not (mode == "shift" and side == "max"):
                    figures = layout.get((layout_corner, side), {})
                    gaps = []
                    for end, slack in worst:
                        if end in figures:
                            gaps.append(figures[end] - slack)
                        else:
                            row["missing"] += 1
                    if gaps:
                        row["largest"] = max(gaps, key=abs)
                    if figures:
                        row["layout"] = min(figures.values())
                rows.append(row)
    return rows


def write_table(rows, count):
    def number(value):
        return "" if value is None else f"{value:+.1f}"

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - mode", "     - corner", "     - check", "     - sign-off WNS (ps)",
             "     - layout WNS (ps)", f"     - largest gap on sign-off's worst {count} (ps)",
             "     - ends the layout does not time"]
    for row in rows:
        lines += [f"   * - {row['mode']}", f"     - {row['corner']}", f"     - {row['check']}",
                  f"     - {number(row['signoff'])}", f"     - {number(row['layout'])}",
                  f"     - {number(row['largest'])}",
                  "     - not timed" if row["layout"] is None else f"     - {row['missing']}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off output folder")
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="the layout's endpoint slacks")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    try:
        rows = compare(args.signoff, read_layout(args.layout), args.count)
    except (OSError, ValueError) as error:
        print(f"timing_correlation: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(write_table(rows, args.count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
