#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CORNER = re.compile(r"^\s*(slow|typical|fast)\s+setup WNS\s+(-?[0-9.]+) ps .*hold WNS\s+(-?[0-9.]+) ps")
DRC = re.compile(r"check_drc: (\d+) violations")


def read_log(path):
    corners = {}
    drc = None
    with open(path) as handle:
        for line in handle:
            match = CORNER.match(line)
            if match:
                corners[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = DRC.search(line)
            if match:
                drc = int(match.group(1))
    return corners, drc


def unrouted_nets(path):
    # a net with two or more connections and no routed wire
    names = []
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_nets:
                if words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    continue
                connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
                if connections >= 2 and "ROUTED" not in text:
                    names.append(match.group(1))
    if not in_nets:
        raise ValueError("no NETS section in %s" % path)
    return names


def pending_rows(path):
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows.append(words[0])
    except FileNotFoundError:
        pass
    return rows


def listed(key, rows):
    return any(fnmatch.fnmatch(key, row) or row.startswith(key + ":") for row in rows)


def main():
    parser = argparse.ArgumentParser(description="router violations, unrouted nets and routed slack of a level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("log")
    args = parser.parse_args()

    corners, drc = read_log(args.log)
    failures = []
    if drc is None:
        failures.append("no router check in %s" % args.log)
    if sorted(corners) != ["fast", "slow", "typical"]:
        failures.append("slack of the slow, typical and fast corners not all in %s" % args.log)
    try:
        unrouted = unrouted_nets(args.def_path)
    except (OSError, ValueError) as error:
        failures.append(str(error))
        unrouted = []
    if failures:
        for failure in failures:
            print("FAIL %s: %s" % (args.level, failure))
        return 1

    rows = pending_rows(args.pending)
    setup = min(value[0] for value in corners.values())
    hold = min(value[1] for value in corners.values())
    print("%s routed: %d router violations, %d unrouted nets, setup WNS %.1f ps, hold WNS %.1f ps"
          % (args.level, drc, len(unrouted), setup, hold))

    status = 0
    if drc and not listed("%s_router_drc" % args.level, rows):
        print("FAIL %s: %d router violations that %s does not list" % (args.level, drc, args.pending))
        status = 1
    if unrouted:
        print("FAIL %s: unrouted nets, first %s" % (args.level, ", ".join(unrouted[:5])))
        status = 1
    if (setup < 0 or hold < 0) and not listed("%s:slack" % args.level, rows):
        print("FAIL %s: negative routed slack that %s does not list" % (args.level, args.pending))
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
