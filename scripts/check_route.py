#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CORNER = re.compile(r"^\s*(slow|typical|fast)\s+setup WNS\s+(-?[0-9.]+) ps .*hold WNS\s+(-?[0-9.]+) ps")
DRC = re.compile(r"check_drc: (\d+) violations")
ROUTER = re.compile(r"Number of violations = (\d+)")
TABLE_CORNER = re.compile(r"^corner (slow|typical|fast)\s*$")
TABLE_ROW = re.compile(r"^\S.*?\s+(-?[0-9]+\.[0-9]+)\s*$")


def read_log(path):
    # per corner either one summary line, or a setup table then a hold table of slack by group
    corners = {}
    drc = None
    corner = None
    tables = []
    in_table = False
    with open(path) as handle:
        for line in handle:
            match = CORNER.match(line)
            if match:
                corners[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = DRC.search(line) or ROUTER.search(line)
            if match:
                drc = int(match.group(1))
            match = TABLE_CORNER.match(line)
            if match:
                corner = match.group(1)
                tables = []
                continue
            if corner and line.startswith("Group") and "Slack" in line:
                tables.append([])
                in_table = True
                continue
            if not line.strip():
                in_table = False
            match = TABLE_ROW.match(line)
            if corner and in_table and match:
                tables[-1].append(float(match.group(1)))
                if len(tables) == 2:
                    corners[corner] = (min(tables[0]), min(tables[1]))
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
    parser.add_argument("--drc-log", help="log with the last router check, if not the main log")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("log")
    args = parser.parse_args()

    corners, drc = read_log(args.log)
    if args.drc_log:
        drc = read_log(args.drc_log)[1]
    failures = []
    if drc is None:
        failures.append("no router check in %s" % args.log)
    wanted = args.corners.split(",")
    if any(corner not in corners for corner in wanted):
        failures.append("slack of the %s corners not all in %s" % (args.corners, args.log))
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
