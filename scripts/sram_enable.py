#!/usr/bin/env python3
"""Cycles in which each SRAM's chip enable is asserted, from the top bench's traces."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vcd  # noqa: E402

DEFAULT_ENABLE = r"qdc_top_tb\.dut\.g_column\[(\d+)\]\.u_sram_port\.u_sram\.u_ram\.ce_in"


# The enable is sampled before each rising core clock edge, as the SRAM samples it, from the first
# edge after the core reset is released. An unknown enable is never taken as low.
def count(path, enable_pattern, srams, clock, reset):
    dump = vcd.Dump(path)
    enables = sorted((name for name in dump.variables if re.fullmatch(enable_pattern, name)),
                     key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    if len(enables) != srams:
        raise vcd.VcdError(f"{path}: {len(enables)} signals match the SRAM enable, expected {srams}")
    for name in (clock, reset):
        if name not in dump.variables:
            raise vcd.VcdError(f"{path}: no signal {name}")
    enable_codes = [dump.variables[name].code for name in enables]
    clock_code = dump.variables[clock].code
    reset_code = dump.variables[reset].code

    state = {code: b"x" for code in enable_codes + [clock_code, reset_code]}
    seen_low = False
    released = False
    judged = 0
    in_reset = 0
    asserted = [0] * srams
    unknown = [0] * srams
    pending = []
    now = None

    def settle():
        nonlocal seen_low, released, judged, in_reset
        rising = state[clock_code] == b"0" and any(code == clock_code and value == b"1" for code, value in pending)
        if rising:
            if state[reset_code] == b"0":
                seen_low = True
            elif seen_low and state[reset_code] == b"1":
                released = True
            if released:
                judged += 1
                for index, code in enumerate(enable_codes):
                    if state[code] == b"1":
                        asserted[index] += 1
                    elif state[code] != b"0":
                        unknown[index] += 1
            else:
                in_reset += 1
        for code, value in pending:
            state[code] = value
        pending.clear()

    for time, code, value in dump.changes(set(state)):
        if time != now:
            settle()
            now = time
        pending.append((code, value[-1:].lower()))
    settle()
    if judged == 0:
        raise vcd.VcdError(f"{path}: no clock cycle after the reset's release")
    return enables, judged, in_reset, asserted, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--judged", nargs="+", default=[], help="runs in which no SRAM may be enabled")
    parser.add_argument("--shown", nargs="*", default=[], help="runs that are only reported")
    parser.add_argument("--enable", default=DEFAULT_ENABLE, help="regular expression of the enables' names")
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--clock", default="qdc_top_tb.dut.core_clk")
    parser.add_argument("--reset", default="qdc_top_tb.dut.core_rst_n")
    args = parser.parse_args()

    failed = False
    rows = []
    for path, judged_run in [(path, True) for path in args.judged] + [(path, False) for path in args.shown]:
        run = Path(path).stem
        try:
            enables, cycles, in_reset, asserted, unknown = count(path, args.enable, args.srams, args.clock, args.reset)
        except vcd.VcdError as error:
            print(f"error: {error}")
            failed = True
            continue
        for name, high, unsure in zip(enables, asserted, unknown):
            sram = re.search(r"g_column\[\d+\]", name)
            rows.append((run, sram.group(0) if sram else name, cycles, high, unsure, judged_run))
        if judged_run and (sum(asserted) or sum(unknown)):
            failed = True
        # a run that should enable the SRAMs guards against tracing the wrong signal
        if not judged_run and sum(asserted) == 0:
            print(f"error: {run}: no SRAM is ever enabled, so the traced signal is not the chip enable")
            failed = True

    print(f"{'run':<10} {'SRAM':<12} {'cycles':>7} {'enabled':>8} {'unknown':>8}  verdict")
    for run, sram, cycles, high, unsure, judged_run in rows:
        verdict = ("fail" if high or unsure else "pass") if judged_run else "shown"
        print(f"{run:<10} {sram:<12} {cycles:>7} {high:>8} {unsure:>8}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
