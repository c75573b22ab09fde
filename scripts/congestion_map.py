#!/usr/bin/env python3
"""Draw the global router's congested gcells over the die, its macros and their names, as SVG."""
import argparse
import re
import sys


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = pattern.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units, width, height))
    if die is None:
        sys.exit("no DIEAREA in %s" % path)
    return die, macros


def read_report(path):
    edges = []
    kind = None
    capacity = usage = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("comment:"):
            match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if not match:
                sys.exit("unreadable line in %s: %s" % (path, line))
            capacity, usage = int(match.group(1)), int(match.group(2))
        elif line.startswith("bbox"):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
            if len(numbers) < 4 or kind is None or capacity is None:
                sys.exit("unreadable entry in %s: %s" % (path, line))
            edges.append((kind, capacity, usage, numbers[:4]))
            kind = capacity = usage = None
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    die, macros = read_def(args.def_path, macro_sizes(args.lef))
    edges = read_report(args.report)
    scale = 1.0
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    margin = 10
    shapes = []
    for name, master, x, y, w, h in macros:
        colour = "#9ecae1" if master.startswith("qdc_tile") else "#d9d9d9"
        shapes.append('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s" stroke="#555" stroke-width="0.3"/>'
                      % (x * scale, height - (y + h) * scale, w * scale, h * scale, colour))
    for kind, capacity, usage, (x0, y0, x1, y1) in edges:
        # a gcell is under a micron wide, so each is drawn as a ring that stays visible at this scale
        cx = (x0 + x1) / 2 * scale
        cy = height - (y0 + y1) / 2 * scale
        colour = "#d62728" if kind.startswith("Horizontal") else "#ff7f0e"
        shapes.append('<circle cx="%.2f" cy="%.2f" r="%.1f" fill="%s" fill-opacity="0.7" stroke="none"/>'
                      % (cx, cy, 3.0 + 2 * (usage - capacity), colour))
    svg = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" viewBox="%d %d %d %d">'
           % (int(width + 2 * margin) * 2, int(height + 2 * margin) * 2, -margin, -margin,
              int(width + 2 * margin), int(height + 2 * margin)),
           '<rect x="0" y="0" width="%.2f" height="%.2f" fill="white" stroke="black" stroke-width="1"/>'
           % (width, height)] + shapes + ['</svg>']
    with open(args.out, "w") as handle:
        handle.write("\n".join(svg) + "\n")

    over = sum(usage - capacity for _, capacity, usage, _ in edges)
    horizontal = sum(1 for kind, _, _, _ in edges if kind.startswith("Horizontal"))
    print("%d congested gcell edges (%d horizontal, %d vertical), %d tracks over the adjusted capacity"
          % (len(edges), horizontal, len(edges) - horizontal, over))
    if edges:
        xs = sorted((box[0] + box[2]) / 2 for _, _, _, box in edges)
        print("x from %.1f to %.1f um, median %.1f um" % (xs[0], xs[-1], xs[len(xs) // 2]))


if __name__ == "__main__":
    main()
