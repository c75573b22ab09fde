#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist_sim

CHAIN_LIMIT = 2000
CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\S+) (pass|fail)(.*)$")


def package_constant(package, name):
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", Path(package).read_text())
    if not match:
        raise SystemExit(f"{package}: no {name}")
    return int(match.group(1))


# chains cut from one set of flops
def chain_groups(level, package):
    tile_chains = package_constant(package, "TILE_CHAINS")
    if level == "qdc_tile":
        return [list(range(tile_chains))]
    columns = package_constant(package, "COLUMNS")
    core_chains = package_constant(package, "TOP_CORE_CHAINS")
    reg_chains = package_constant(package, "TOP_REG_CHAINS")
    groups = [list(range(tile_chains * c, tile_chains * (c + 1))) for c in range(columns)]
    first = tile_chains * columns
    groups.append(list(range(first, first + core_chains)))
    groups.append(list(range(first + core_chains, first + core_chains + reg_chains)))
    return groups


def judge(lines, groups, scan_flops, other_flops):
    chains = {}
    for line in lines:
        match = CHAIN_LINE.match(line.strip())
        if match:
            length = int(match.group(2)) if match.group(2) != "-" else None
            chains[int(match.group(1))] = (length, match.group(3) == "pass", match.group(4).strip())
    findings = []
    expected = sorted(chain for group in groups for chain in group)
    missing = [chain for chain in expected if chain not in chains]
    if missing:
        findings.append("no result for chains " + " ".join(map(str, missing)))
    for chain, (length, passed, detail) in sorted(chains.items()):
        if not passed:
            findings.append(f"chain {chain}: {detail}")
        elif length > CHAIN_LIMIT:
            findings.append(f"chain {chain}: {length} flops, over the limit of {CHAIN_LIMIT}")
    # an even cut leaves the chains of a group less than the group's count apart
    for group in groups:
        lengths = [chains[c][0] for c in group if c in chains and chains[c][0] is not None]
        if len(lengths) == len(group) and max(lengths) - min(lengths) >= len(group):
            findings.append(f"chains {group[0]} to {group[-1]} are unbalanced: {min(lengths)} to {max(lengths)}")
    total = sum(length for length, _, _ in chains.values() if length is not None)
    if total != scan_flops:
        findings.append(f"the chains hold {total} flops, the netlist has {scan_flops} scan flops")
    if other_flops:
        findings.append(f"{other_flops} flops without scan")
    return chains, findings


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("--level", required=True, choices=["qdc_tile", "qdc_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--sram-model", help="the SRAM's behavioural model, for the top")
    parser.add_argument("--package", default="rtl/qdc_pkg.sv")
    parser.add_argument("--sim", required=True, help="the simulator's command line")
    parser.add_argument("--library-flag", required=True, help="the simulator's option for a cell library")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", help="judge this harness log instead of simulating")
    args = parser.parse_args()

    netlists = [args.netlist]
    if args.level == "qdc_top":
        if not args.tile_netlist or not args.sram_model:
            parser.error("the top needs --tile-netlist and --sram-model")
        netlists = [args.tile_netlist, args.netlist, args.sram_model]

    # flops by the netlists' own count
    scan_flops = netlist_sim.count_cells(args.netlist, r"SDFH\w+")
    other_flops = netlist_sim.count_cells(args.netlist, r"(DFF|DHL|DLL|SDFL)\w+")
    if args.level == "qdc_top":
        tiles = netlist_sim.count_cells(args.netlist, "qdc_tile")
        scan_flops += tiles * netlist_sim.count_cells(args.tile_netlist, r"SDFH\w+")
        other_flops += tiles * netlist_sim.count_cells(args.tile_netlist, r"(DFF|DHL|DLL|SDFL)\w+")

    out = Path(args.out)
    if args.log:
        lines = Path(args.log).read_text().splitlines()
        status = 0
    else:
        models = netlist_sim.cell_models(out / "cells")
        harness = f"tb/netlist/{args.level}_netlist_tb.sv"
        status, lines = netlist_sim.simulate(args.sim, args.library_flag, models,
                                             [args.package] + netlists + [harness], ["+test=scan"],
                                             out / f"{args.level}_scan.log")

    groups = chain_groups(args.level, args.package)
    chains, findings = judge(lines, groups, scan_flops, other_flops)
    if status != 0:
        findings.append(f"the simulator exited with {status}")
    for chain, (length, passed, _) in sorted(chains.items()):
        print(f"chain {chain:2d}  {length if length is not None else '-':>5}  {'pass' if passed else 'FAIL'}")
    for finding in findings:
        print("FAIL " + finding)
    lengths = [length for length, _, _ in chains.values() if length is not None]
    span = f"of {min(lengths)} to {max(lengths)} flops" if lengths else "with no known output"
    if args.level == "qdc_top" and lengths:
        own = [chain for group in groups[-2:] for chain in group]
        through = [chains[c][0] for c in chains if c not in own and chains[c][0] is not None]
        span = (f"(tiles' {min(through, default=0)} to {max(through, default=0)}, the top's own "
                + ", ".join(str(chains[c][0]) if c in chains else "-" for c in own) + ")")
    verdict = "fail" if findings else "pass"
    print(f"scan {args.level}: {len(chains)} chains {span}, {sum(lengths)} of {scan_flops} scan flops shifted, "
          f"{verdict}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
