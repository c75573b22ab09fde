#!/usr/bin/env python3
"""Switching activity of the top bench's RTL run, carried over to the routed netlists as SAIF."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist  # noqa: E402
import vcd  # noqa: E402

REGISTER_OUTPUTS = {"Q": False, "QN": True}
CLOCK_GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|HB\dx|CKINVDC|INV)")
INVERTING = re.compile(r"^(INV|CKINVDC)")
SRAM = re.compile(r"^fakeram")
LEAST_MAPPED = 0.95


class ActivityError(Exception):
    pass


def figures(log_path):
    values = {}
    try:
        text = Path(log_path).read_text(errors="replace")
    except OSError as error:
        raise ActivityError(f"{log_path}: {error.strerror}") from None
    for match in re.finditer(r"^FIGURE (\w+) (-?[\d.]+)", text, re.M):
        values[match.group(1)] = float(match.group(2))
    return values


def rtl_signal(instance_name):
    """RTL scope path, signal and bit of a register instance such as a.b.count[3]$_DFF_P_."""
    base = instance_name.split("$")[0]
    parts = vcd.split_path(base)
    match = re.fullmatch(r"(.*?)\[(\d+)\]", parts[-1])
    if match:
        return ".".join(parts[:-1] + [match.group(1)]), int(match.group(2))
    return ".".join(parts), None


# Registers, clock gates, SRAM outputs and input ports keep their RTL names in the netlists, so each
# takes the activity of its RTL signal. Buffers and inverters pass it on, because the timer would
# otherwise give every pin of a gated clock tree the full clock rate. The timer propagates the rest.
class Level:
    """One module of the netlist and the VCD scope of one of its instances."""

    def __init__(self, module, scope, dump):
        self.module = module
        self.scope = scope
        self.dump = dump
        self.net_source = {}
        self.counts = {"registers": 0, "registers_mapped": 0, "clock_gates": 0, "clock_gates_mapped": 0,
                       "ports": 0, "ports_mapped": 0, "passed": 0}
        self.unmapped = []

    def bind(self, net, path, bit, invert, driver):
        found = self.dump.find(f"{self.scope}.{path}", bit)
        if found is None:
            return False
        self.net_source.setdefault(net, (found[0], found[1], invert, driver))
        return True

    def map_ports(self):
        for name, bit, direction in netlist.port_bits(self.module):
            net = name if bit is None else f"{name}[{bit}]"
            self.counts["ports"] += 1
            if direction != "input":
                found = self.dump.find(f"{self.scope}.{name}", bit) is not None
            else:
                found = self.bind(net, name, bit, False, None)
            if found:
                self.counts["ports_mapped"] += 1

    def map_cells(self):
        for instance in self.module.instances:
            outputs = [pin for pin in REGISTER_OUTPUTS if pin in instance.pins]
            if CLOCK_GATE.match(instance.cell):
                self.counts["clock_gates"] += 1
                nets = instance.pins.get("GCLK", [])
                path = ".".join(vcd.split_path(instance.name))
                if nets and self.bind(nets[0], f"{path}.GCLK", None, False, (instance.name, "GCLK")):
                    self.counts["clock_gates_mapped"] += 1
                else:
                    self.unmapped.append(instance.name)
            elif SRAM.match(instance.cell):
                path = ".".join(vcd.split_path(instance.name))
                for bit, net in enumerate(reversed(instance.pins.get("rd_out", []))):
                    self.bind(net, f"{path}.rd_out", bit, False, (instance.name, f"rd_out[{bit}]"))
            elif outputs and "CLK" in instance.pins:
                self.counts["registers"] += 1
                path, bit = rtl_signal(instance.name)
                mapped = False
                for pin in outputs:
                    nets = instance.pins[pin]
                    if nets and self.bind(nets[0], path, bit, REGISTER_OUTPUTS[pin], (instance.name, pin)):
                        mapped = True
                if mapped:
                    self.counts["registers_mapped"] += 1
                else:
                    self.unmapped.append(instance.name)

    def pass_through_buffers(self):
        """Carry each net's activity through buffers and inverters, clock trees included."""
        loads = {}
        for instance in self.module.instances:
            if PASSING.match(instance.cell) and "A" in instance.pins and "Y" in instance.pins:
                if instance.pins["A"] and instance.pins["Y"]:
                    loads.setdefault(instance.pins["A"][0], []).append(
                        (instance.pins["Y"][0], bool(INVERTING.match(instance.cell)), instance.name))
        pending = list(self.net_source)
        while pending:
            net = pending.pop()
            code, position, invert, _ = self.net_source[net]
            for output, inverting, name in loads.get(net, []):
                if output not in self.net_source:
                    self.net_source[output] = (code, position, invert != inverting, (name, "Y"))
                    self.counts["passed"] += 1
                    pending.append(output)


def saif_name(name):
    return re.sub(r"([\[\]/\\()])", r"\\\1", name)


def write_saif(path, design, duration_ps, levels, results):
    """The timer takes activity on leaf pins, so each net is written as its driver's output pin."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{design}")',
             '(PROGRAM_NAME "power_activity")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {int(round(duration_ps))})", f"(INSTANCE {design}"]
    span = int(round(duration_ps))

    def entry(name, source):
        code, position, invert, _ = source
        high = int(round(results[0][code][position]))
        unknown = int(round(results[1][code][position]))
        toggles = int(results[2][code][position])
        low = span - high - unknown
        if invert:
            high, low = low, high
        return f"({saif_name(name)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))"

    def body(level, ports):
        by_instance = {}
        for net, source in level.net_source.items():
            driver = source[3]
            if driver is None and ports:
                by_instance.setdefault(None, []).append(entry(net, source))
            elif driver:
                by_instance.setdefault(driver[0], []).append(entry(driver[1], source))
        if None in by_instance:
            lines.extend(["(NET"] + sorted(by_instance.pop(None)) + [")"])
        for instance in sorted(by_instance):
            lines.extend([f"(INSTANCE {saif_name(instance)}", "(NET"] + sorted(by_instance[instance]) + [")", ")"])

    body(levels[0], True)
    for instance_name, level in levels[1:]:
        lines.append(f"(INSTANCE {saif_name(instance_name)}")
        body(level, False)
        lines.append(")")
    lines += [")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")


def window(args, dump):
    values = figures(args.log)
    if args.window == "load":
        for name in ("window_start_ns", "window_end_ns"):
            if name not in values:
                raise ActivityError(f"{args.log}: no FIGURE {name}, so the load window is unknown")
        return values["window_start_ns"] * 1000, values["window_end_ns"] * 1000, "load window"
    # snapshot: the first span in which every SRAM is enabled
    enables = sorted(name for name in dump.variables if re.fullmatch(args.sram_enable, name))
    if len(enables) != args.srams:
        raise ActivityError(f"{args.vcd}: {len(enables)} SRAM enables match, expected {args.srams}")
    codes = [dump.variables[name].code for name in enables]
    state = dict.fromkeys(codes, b"x")
    first = last = None
    for time, code, value in dump.changes(set(codes)):
        all_before = all(level == b"1" for level in state.values())
        state[code] = value[-1:]
        all_now = all(level == b"1" for level in state.values())
        if all_now and not all_before and first is None:
            first = time
        if all_before and not all_now and last is None:
            last = time
    if first is None or last is None:
        raise ActivityError(f"{args.vcd}: the SRAMs are never all enabled together, so there is no snapshot window")
    return first, last, "all SRAMs enabled"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True, help="trace of the bench run")
    parser.add_argument("--log", required=True, help="the run's log, for its window figures")
    parser.add_argument("--window", choices=("load", "snapshot"), default="load")
    parser.add_argument("--scope", default="qdc_top_tb.dut", help="the design in the trace")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--top-module", default="qdc_top")
    parser.add_argument("--block", required=True, help="netlist of the hardened block")
    parser.add_argument("--block-module", default="qdc_tile")
    parser.add_argument("--sram-enable", default=r"qdc_top_tb\.dut\.g_column\[\d+\]\.u_sram_port\.u_sram\.u_ram\.ce_in")
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--saif", required=True, help="SAIF to write")
    args = parser.parse_args()

    try:
        top = netlist.read(args.top).get(args.top_module)
        block = netlist.read(args.block).get(args.block_module)
    except OSError as error:
        print(f"error: {error.filename}: {error.strerror}")
        return 1
    if top is None or block is None:
        print(f"error: the netlists lack module {args.top_module} or {args.block_module}")
        return 1

    try:
        dump = vcd.Dump(args.vcd)
        if not any(name.startswith(args.scope + ".") for name in dump.variables):
            raise ActivityError(f"{args.vcd}: no scope {args.scope}, so the trace is not of this design")
        start, end, kind = window(args, dump)
        if end <= start:
            raise ActivityError(f"window {start / 1000:.1f} to {end / 1000:.1f} ns is empty")
        dump = vcd.Dump(args.vcd)

        levels = [Level(top, args.scope, dump)]
        blocks = [instance.name for instance in top.instances if instance.cell == args.block_module]
        for name in blocks:
            levels.append((name, Level(block, f"{args.scope}.{'.'.join(vcd.split_path(name))}", dump)))
        for level in [levels[0]] + [pair[1] for pair in levels[1:]]:
            level.map_cells()
            level.map_ports()
            level.pass_through_buffers()

        codes = set()
        for level in [levels[0]] + [pair[1] for pair in levels[1:]]:
            codes.update(source[0] for source in level.net_source.values())
        results = vcd.activity(dump, sorted(codes), start, end)
    except (vcd.VcdError, ActivityError) as error:
        print(f"error: {error}")
        return 1

    print(f"activity: RTL simulation trace {args.vcd} (VCD), mapped by name onto the netlists, "
          f"{kind} {start / 1000:.1f} to {end / 1000:.1f} ns")
    print(f"{'level':<24} {'registers':>9} {'mapped':>7} {'gates':>6} {'mapped':>7} {'ports':>6} {'mapped':>7} "
          f"{'passed':>7}")
    failed = False
    for name, level in [(args.top_module, levels[0])] + levels[1:]:
        counts = level.counts
        print(f"{name:<24} {counts['registers']:>9} {counts['registers_mapped']:>7} {counts['clock_gates']:>6} "
              f"{counts['clock_gates_mapped']:>7} {counts['ports']:>6} {counts['ports_mapped']:>7} "
              f"{counts['passed']:>7}")
        for what in ("registers", "clock_gates", "ports"):
            empty = what == "registers" and counts[what] == 0
            if empty or counts[f"{what}_mapped"] < LEAST_MAPPED * counts[what]:
                print(f"error: {name}: {counts[f'{what}_mapped']} of {counts[what]} {what.replace('_', ' ')} "
                      f"found in the trace, at least {LEAST_MAPPED:.0%} needed")
                failed = True
    if failed:
        shown = levels[0].unmapped[:5]
        if shown:
            print("unmapped, for example: " + ", ".join(shown))
        return 1

    write_saif(args.saif, args.top_module, end - start, levels, results)
    print(f"wrote {args.saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
