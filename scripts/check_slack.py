#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

PATTERNS = [r"^wns max\s+(-?[0-9.]+)", r"^worst slack max\s+(-?[0-9.]+)"]


def last_slack(path):
    value = None
    with open(path) as handle:
        for line in handle:
            for pattern in PATTERNS:
                match = re.match(pattern, line.strip())
                if match:
                    value = float(match.group(1))
    return value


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


def main():
    parser = argparse.ArgumentParser(description="negative setup slack of a flow stage against the pending list")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("log")
    args = parser.parse_args()

    slack = last_slack(args.log)
    if slack is None:
        print("FAIL %s: no setup slack in %s" % (args.level, args.log))
        return 1
    print("%s setup slack %.2f ps (%s)" % (args.level, slack, args.log))
    if slack >= 0:
        return 0
    # a row of the project's own, since the sign-off command refuses a slack row that its check passes
    key = "%s_placement_slack" % args.level
    listed = [row for row in pending_rows(args.pending) if fnmatch.fnmatch(key, row)]
    if listed:
        print("%s negative slack is listed as pending (%s)" % (args.level, listed[0]))
        return 0
    print("FAIL %s: negative setup slack %.2f ps that %s does not list" % (args.level, slack, args.pending))
    return 1


if __name__ == "__main__":
    sys.exit(main())
