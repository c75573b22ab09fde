#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist_sim

COLUMNS = 8


def registers(lines):
    found = {"fail": {}}
    for line in lines:
        words = line.split()
        if line.startswith("BIST_RESULT "):
            found["result"] = int(words[1], 16)
        elif line.startswith("BIST_FAIL "):
            found["fail"][int(words[1])] = int(words[2], 16)
        elif line.startswith("STATUS "):
            found["status"] = int(words[1], 16)
    return found


def judge(found, column=None, address=None):
    findings = []
    if "result" not in found or "status" not in found or len(found["fail"]) != COLUMNS:
        return ["the run printed no complete BIST result"]
    if found["status"] & 0xF != 0:
        findings.append(f"the sequencer is in state {found['status'] & 0xF}, not IDLE")
    if not found["result"] & 0x100:
        findings.append(f"BIST_RESULT {found['result']:08x} has no done bit")
    expected = 0 if column is None else 1 << column
    if found["result"] & 0xFF != expected:
        findings.append(f"BIST_RESULT {found['result']:08x}, fail bits expected {expected:02x}")
    for c, word in sorted(found["fail"].items()):
        if c == column:
            if not word >> 31 or (address is not None and word & 0x7FF != address):
                findings.append(f"BIST_FAIL_{c} {word:08x}, expected a fail at address {address}")
        elif word:
            findings.append(f"BIST_FAIL_{c} {word:08x}, expected 0")
    return findings


def main():
    parser = argparse.ArgumentParser(description="March C- BIST on the top's netlist, clean and with one stuck bit")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--sram-model", required=True, help="the SRAM model with fault plusargs")
    parser.add_argument("--package", default="rtl/qdc_pkg.sv")
    parser.add_argument("--sim", required=True, help="the simulator's command line")
    parser.add_argument("--library-flag", required=True, help="the simulator's option for a cell library")
    parser.add_argument("--out", required=True)
    parser.add_argument("--column", type=int, default=5)
    parser.add_argument("--address", type=int, default=700)
    parser.add_argument("--bit", type=int, default=18)
    parser.add_argument("--kind", default="stuck0", choices=["stuck0", "stuck1"])
    args = parser.parse_args()

    out = Path(args.out)
    models = netlist_sim.cell_models(out / "cells")
    sources = [args.package, args.tile_netlist, args.netlist, args.sram_model, "tb/netlist/qdc_top_netlist_tb.sv"]

    def run(name, plusargs):
        return netlist_sim.simulate(args.sim, args.library_flag, models, sources, plusargs, out / f"bist_{name}.log")

    # SRAM instances in column order, as their paths sort
    status, lines = run("list", ["+test=list", "+list_srams"])
    srams = sorted(line.split()[1] for line in lines if re.match(r"^SRAM \S+$", line))
    if status != 0 or len(srams) != COLUMNS:
        print(f"FAIL expected {COLUMNS} SRAM instances, found {len(srams)}")
        print("bist qdc_top: not run, fail")
        return 1

    status, lines = run("clean", ["+test=bist"])
    clean = registers(lines)
    findings = judge(clean)
    if status != 0:
        findings.append(f"the clean run's simulator exited with {status}")
    for finding in findings:
        print("FAIL clean: " + finding)

    fault = [f"+fault_kind={args.kind}", f"+fault_scope={srams[args.column]}", f"+fault_address={args.address}",
             f"+fault_bit={args.bit}"]
    status, lines = run("fault", ["+test=bist"] + fault)
    faulty = registers(lines)
    fault_findings = judge(faulty, args.column, args.address)
    if status != 0:
        fault_findings.append(f"the fault run's simulator exited with {status}")
    for finding in fault_findings:
        print("FAIL fault: " + finding)

    caught = "not caught"
    word = faulty["fail"].get(args.column, 0)
    if word >> 31:
        caught = (f"caught in column {args.column} at address {word & 0x7FF}, element {(word >> 12) & 7}, "
                  f"background {(word >> 15) & 1}")
    verdict = "fail" if findings or fault_findings else "pass"
    clean_text = "clean run passes" if not findings else "clean run fails"
    print(f"bist qdc_top: {clean_text}; {args.kind} at column {args.column}, address {args.address}, bit {args.bit} "
          f"{caught}, {verdict}")
    return 1 if verdict == "fail" else 0


if __name__ == "__main__":
    sys.exit(main())
