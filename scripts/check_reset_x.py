#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist_sim

OUTPUT_LINE = re.compile(r"^OUTPUT (\w+) unknown (\d+)(?: of (\d+) samples)?$")
SRAM_ERROR = re.compile(r"^ERROR: SRAM .*unknown")


def rtl_outputs(rtl, module):
    text = Path(rtl).read_text()
    match = re.search(r"^module\s+" + module + r"\b(.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{rtl}: no module {module}")
    return set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(1)))


def judge(lines, netlist_ports, rtl_ports):
    unknown = {}
    notes = []
    findings = []
    for line in lines:
        match = OUTPUT_LINE.match(line.strip())
        if match:
            name = match.group(1)
            if name == "sram_enables" and match.group(3) == "0":
                findings.append("no SRAM enable was sampled")
            if name != "sram_enables" and name not in netlist_ports:
                if name in rtl_ports:
                    findings.append(f"{name} is an output of the RTL but not of the netlist")
                else:
                    notes.append(f"{name} is not a port of this design")
                continue
            unknown[name] = int(match.group(2))
        elif SRAM_ERROR.match(line.strip()):
            unknown["sram_enables"] = unknown.get("sram_enables", 0) + 1
    if not unknown:
        findings.append("no output was judged")
    for name, count in sorted(unknown.items()):
        if count:
            findings.append(f"{name}: {count} unknown bits after reset")
    return unknown, notes, findings


def main():
    parser = argparse.ArgumentParser(description="control outputs after reset from an all-X start")
    parser.add_argument("--level", required=True, choices=["qdc_tile", "qdc_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--sram-model", help="the SRAM's behavioural model, for the top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--package", default="rtl/qdc_pkg.sv")
    parser.add_argument("--sim", required=True, help="the simulator's command line")
    parser.add_argument("--library-flag", required=True, help="the simulator's option for a cell library")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlists = [args.netlist]
    if args.level == "qdc_top":
        if not args.tile_netlist or not args.sram_model:
            parser.error("the top needs --tile-netlist and --sram-model")
        netlists = [args.tile_netlist, args.netlist, args.sram_model]

    out = Path(args.out)
    models = netlist_sim.cell_models(out / "cells")
    harness = f"tb/netlist/{args.level}_netlist_tb.sv"
    status, lines = netlist_sim.simulate(args.sim, args.library_flag, models, [args.package] + netlists + [harness],
                                         ["+test=reset"], out / f"{args.level}_reset.log")

    netlist_ports = set(netlist_sim.module_ports(args.netlist, args.level))
    rtl_ports = rtl_outputs(Path(args.rtl) / f"{args.level}.sv", args.level)
    unknown, notes, findings = judge(lines, netlist_ports, rtl_ports)
    if status != 0:
        findings.append(f"the simulator exited with {status}")
    for name, count in sorted(unknown.items()):
        print(f"{name:14s} {count}")
    for note in notes:
        print("note: " + note)
    for finding in findings:
        print("FAIL " + finding)
    verdict = "fail" if findings else "pass"
    print(f"reset {args.level}: {sum(unknown.values())} unknown bits on {len(unknown)} control outputs "
          f"after reset from all X, {verdict}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
