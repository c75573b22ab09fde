#!/usr/bin/env python3
import argparse
import sys

UNTIMED = 1e20


def read_report(path):
    """Header words and {port: (direction, setup, hold, period)} of one view_timing.tcl report."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("level "):
        raise ValueError("%s: no header line" % path)
    words = lines[0].split()
    header = dict(zip(words[0::2], words[1::2]))
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("input", "output"):
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, line))
        direction, name, setup, hold, period = fields
        ports[name] = (direction, float(setup), float(hold), None if period == "-" else float(period))
    if not ports:
        raise ValueError("%s: no ports" % path)
    return header, ports


def timed(value):
    return abs(value) < UNTIMED


def arc(direction, check, setup, hold, period):
    """Name and value of the view's arc behind a slack, the port being timed from the clock edge with no
    external delay; None where no path gives the clock's period."""
    if check == "hold":
        return ("hold", -hold) if direction == "input" else ("clock to output, min", hold)
    if period is None:
        return None
    return ("setup", period - setup) if direction == "input" else ("clock to output, max", period - setup)


def compare(layout_path, view_path, tolerance):
    layout_header, layout = read_report(layout_path)
    view_header, view = read_report(view_path)
    if (layout_header.get("side"), view_header.get("side")) != ("layout", "model"):
        raise ValueError("%s and %s are not a layout and a model report" % (layout_path, view_path))
    label = "%s %s" % (layout_header.get("level"), layout_header.get("corner"))
    if (view_header.get("level"), view_header.get("corner")) != (layout_header.get("level"), layout_header.get("corner")):
        raise ValueError("%s: the model report is of %s %s" % (label, view_header.get("level"), view_header.get("corner")))

    faults = []
    missing = sorted(set(layout) ^ set(view))
    if missing:
        faults.append("%d ports on one side only, first %s" % (len(missing), missing[0]))

    worst = {}
    spread = {(check, sign): (0.0, None) for check in ("setup", "hold") for sign in ("pessimistic", "optimistic")}
    untimed = 0
    for name in sorted(set(layout) & set(view)):
        direction, layout_setup, layout_hold, period = layout[name]
        _, view_setup, view_hold, _ = view[name]
        for check, layout_slack, view_slack in (("setup", layout_setup, view_setup), ("hold", layout_hold, view_hold)):
            if not timed(layout_slack) and not timed(view_slack):
                untimed += 1
                continue
            if timed(layout_slack) != timed(view_slack):
                faults.append("%s %s timed on one side only" % (name, check))
                continue
            difference = view_slack - layout_slack
            sign = "optimistic" if difference > 0 else "pessimistic"
            if abs(difference) > abs(spread[(check, sign)][0]):
                spread[(check, sign)] = (difference, name)
            key = (direction, check)
            if key not in worst or layout_slack < worst[key][1]:
                worst[key] = (name, layout_slack, view_slack)

    print("%s: %d ports, %d checks untimed on both sides" % (label, len(layout), untimed))
    print("  %-8s %-6s %-28s %10s %10s %8s" % ("boundary", "check", "worst port", "layout", "view", "diff"))
    for (direction, check), (name, layout_slack, view_slack) in sorted(worst.items()):
        print("  %-8s %-6s %-28s %10.2f %10.2f %+8.2f" % (direction, check, name, layout_slack, view_slack,
                                                         view_slack - layout_slack))
    print("  arcs of those ports (ps)")
    for (direction, check), (name, _, _) in sorted(worst.items()):
        layout_arc = arc(direction, check, *layout[name][1:])
        view_arc = arc(direction, check, *view[name][1:])
        if layout_arc and view_arc:
            print("    %-28s %-22s layout %9.2f view %9.2f" % (name, layout_arc[0], layout_arc[1], view_arc[1]))
    for (check, sign), (difference, name) in spread.items():
        if name is None:
            continue
        print("  most %s %s slack of the view %+.2f ps at %s" % (sign, check, difference, name))
        if abs(difference) > tolerance:
            faults.append("%s slack at %s differs by %+.2f ps, over %.2f" % (check, name, difference, tolerance))
    for fault in faults:
        print("FAIL %s: %s" % (label, fault))
    return not faults


def main():
    parser = argparse.ArgumentParser(description="boundary timing of each view against the routed layout that wrote it")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest slack difference allowed, in ps")
    parser.add_argument("pairs", nargs="+", metavar="LAYOUT VIEW", help="layout and model reports, in pairs")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error("reports come in pairs, layout first")

    passed = True
    for layout_path, view_path in zip(args.pairs[0::2], args.pairs[1::2]):
        try:
            passed = compare(layout_path, view_path, args.tolerance) and passed
        except (OSError, ValueError) as error:
            print("FAIL %s" % error)
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
