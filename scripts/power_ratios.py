#!/usr/bin/env python3
"""Standard-cell power of the idle, partial and full-load runs, their ratios, and the IR case."""

import argparse
import json
import re
import sys
from pathlib import Path

# Jaspilite-QDC requirements, Targets
IDLE_LIMIT = 0.14
PARTIAL_LIMIT = 0.60
# Jaspilite-QDC specification, Power ratios
IDLE_BUDGET = 0.08
FIXED_BUDGET = 0.20
# Jaspilite-QDC specification, IR drop (both SRAM figures are estimates)
SRAM_ENABLED_MW = 3.0
SRAM_DISABLED_MW = 0.1
IR_SCALE = 1.25
TILE = re.compile(r"^(g_column\\?\[(\d+)\\?\]\.u_tile)/")


class ReportError(Exception):
    pass


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not a power report ({error.msg})") from None


def run_power(reports, logs, run):
    """Standard-cell power of a run in mW: the whole block, the top's own cells and each tile."""
    groups = load(reports / f"{run}.block.json")
    try:
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
    except KeyError as error:
        raise ReportError(f"{reports / f'{run}.block.json'}: no group {error}") from None
    cells_mw = (total - macro - pad) * 1e3
    tiles = {}
    for entry in load(reports / f"{run}.tiles.json"):
        match = TILE.match(entry["name"])
        if match:
            tiles[int(match.group(2))] = tiles.get(int(match.group(2)), 0.0) + entry["total"] * 1e3
    srams = load(reports / f"{run}.srams.json")
    bench = "missing"
    log = logs / f"{run}.log"
    if log.exists():
        text = log.read_text(errors="replace")
        bench = "pass" if "BENCH PASS" in text else "fail"
    route = ""
    activity_log = reports.parent / "activity" / f"{run}.log"
    if activity_log.exists():
        route = activity_log.read_text(errors="replace").splitlines()[0]
    if cells_mw <= 0:
        raise ReportError(f"{run}: no standard-cell power, so the activity did not reach the netlist")
    return {"cells": cells_mw, "tiles": tiles, "top": cells_mw - sum(tiles.values()), "srams": len(srams),
            "macro": macro * 1e3, "bench": bench, "route": route}


def ratios(figures):
    full = figures["workload"]["cells"]
    idle = figures["idle"]["cells"] / full
    partial = figures["partial"]["cells"] / full
    fixed = 2 * partial - 1
    rows = [("idle / full load", idle, IDLE_LIMIT, "requirement"),
            ("partial / full load", partial, PARTIAL_LIMIT, "requirement"),
            ("fixed part (idle)", idle, IDLE_BUDGET, "budget"),
            ("busy-shared part", fixed - idle, FIXED_BUDGET - IDLE_BUDGET, "budget"),
            ("fixed plus busy-shared", fixed, FIXED_BUDGET, "budget")]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True, help="folder of the bench runs' logs")
    parser.add_argument("--database", default="", help="what the netlists and parasitics came from")
    parser.add_argument("--ir-case", action="store_true", help="report the IR case instead of the ratios")
    args = parser.parse_args()

    runs = ("workload", "snapshot") if args.ir_case else ("idle", "partial", "workload")
    figures = {}
    try:
        for run in runs:
            figures[run] = run_power(args.reports, args.logs, run)
    except ReportError as error:
        print(f"error: {error}")
        return 1

    if args.database:
        print(f"database: {args.database}")
    for run in runs:
        if figures[run]["route"]:
            print(f"{run}: {figures[run]['route']}")
    print()
    print(f"{'run':<10} {'bench':<6} {'cells mW':>9} {'top mW':>8} {'tiles mW':>9} {'hottest tile':>13}")
    for run in runs:
        item = figures[run]
        tiles = item["tiles"]
        hottest = max(tiles, key=tiles.get) if tiles else None
        hottest_text = f"{tiles[hottest]:.3f} (c{hottest})" if tiles else "none"
        print(f"{run:<10} {item['bench']:<6} {item['cells']:>9.3f} {item['top']:>8.3f} {sum(tiles.values()):>9.3f} "
              f"{hottest_text:>13}")
    print()

    failed = False
    for run in runs:
        if figures[run]["bench"] != "pass":
            print(f"error: the bench's {run} run did not pass ({figures[run]['bench']}), so its activity is suspect")
            failed = True
        if len(figures[run]["tiles"]) != 8:
            print(f"error: {run}: power of {len(figures[run]['tiles'])} tiles found, 8 expected")
            failed = True
        if figures[run]["srams"] != 8:
            print(f"error: {run}: {figures[run]['srams']} SRAMs found, 8 expected")
            failed = True

    if args.ir_case:
        full = figures["workload"]["cells"] + 8 * SRAM_DISABLED_MW
        snapshot = figures["snapshot"]["cells"] + 8 * SRAM_ENABLED_MW
        heavier = "snapshot" if snapshot > full else "workload"
        print(f"full load: {figures['workload']['cells']:.3f} mW of cells + 8 x {SRAM_DISABLED_MW} mW of SRAMs = "
              f"{full:.3f} mW")
        print(f"snapshot:  {figures['snapshot']['cells']:.3f} mW of cells + 8 x {SRAM_ENABLED_MW} mW of SRAMs = "
              f"{snapshot:.3f} mW")
        print(f"IR case: {heavier}, {max(full, snapshot):.3f} mW, {IR_SCALE} x = {IR_SCALE * max(full, snapshot):.3f} mW")
        for run in runs:
            tiles = figures[run]["tiles"]
            if tiles:
                print(f"tile in {run}: {max(tiles.values()):.3f} mW at most, {min(tiles.values()):.3f} mW at least")
        return 1 if failed else 0

    print(f"{'ratio':<24} {'value':>7} {'limit':>7}  kind")
    for name, value, limit, kind in ratios(figures):
        verdict = "" if value <= limit else "  over"
        print(f"{name:<24} {value:>7.1%} {limit:>7.1%}  {kind}{verdict}")
        if kind == "requirement" and value > limit:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
