#!/usr/bin/env python3
import argparse
import collections
import sys

SCALE = 10000
CELL = 2 * SCALE
SHOWN = 5


def words_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def coordinate(text):
    return round(float(text) * SCALE)


def read_spacings(path):
    """Minimum spacing of each routing layer, from the plain SPACING statements of a technology LEF."""
    spacings = {}
    layer = None
    for _, words in words_of(path):
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif layer and words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
            value = coordinate(words[1])
            spacings[layer] = min(value, spacings.get(layer, value))
    if not spacings:
        raise ValueError("%s: no layer with a SPACING statement" % path)
    return spacings


def read_macro(path, name=None):
    """Signal pins {name: [(layer, rect)]} and obstructions {layer: [rect]} of one macro."""
    macro = None
    done = False
    pin = None
    use = "SIGNAL"
    shapes = []
    pins = {}
    obstructions = collections.defaultdict(list)
    in_obs = False
    layer = None
    for number, words in words_of(path):
        where = "%s:%d" % (path, number)
        if macro is None:
            if words[0] == "MACRO" and (name is None or words[1:2] == [name]):
                macro = words[1]
            continue
        if words[0] == "END" and words[1:] == [macro] and pin is None and not in_obs:
            done = True
            break
        if pin is None and not in_obs:
            if words[0] == "PIN":
                pin, use, shapes, layer = words[1], "SIGNAL", [], None
            elif words[0] == "OBS":
                in_obs, layer = True, None
            continue
        if words[0] == "END":
            if in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None and words[1:] == [pin]:
                if use not in ("POWER", "GROUND"):
                    pins[pin] = shapes
                pin = None
            continue
        if words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [word for word in words[1:] if word not in ("MASK", ";")]
            if words[1] == "MASK":
                numbers = numbers[1:]
            if len(numbers) != 4 or layer is None:
                raise ValueError("%s: unparsed RECT" % where)
            try:
                x1, y1, x2, y2 = (coordinate(value) for value in numbers)
            except ValueError:
                raise ValueError("%s: unparsed RECT" % where)
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if in_obs:
                obstructions[layer].append(rect)
            else:
                shapes.append((layer, rect))
        elif words[0] in ("POLYGON", "VIA", "PATH") and (in_obs or use not in ("POWER", "GROUND")):
            raise ValueError("%s: %s is not read by this check" % (where, words[0]))
    if macro is None:
        raise ValueError("%s: no MACRO%s" % (path, " " + name if name else ""))
    if not done:
        raise ValueError("%s: MACRO %s has no END" % (path, macro))
    if not pins:
        raise ValueError("%s: MACRO %s has no signal pins" % (path, macro))
    for pin_name, pin_shapes in pins.items():
        if not pin_shapes:
            raise ValueError("%s: signal pin %s of %s has no RECT" % (path, pin_name, macro))
    return macro, pins, obstructions


def index(rects):
    cells = collections.defaultdict(list)
    for rect in rects:
        for column in range(rect[0] // CELL, rect[2] // CELL + 1):
            for row in range(rect[1] // CELL, rect[3] // CELL + 1):
                cells[(column, row)].append(rect)
    return cells


def nearby(cells, rect, reach):
    found = set()
    for column in range((rect[0] - reach) // CELL, (rect[2] + reach) // CELL + 1):
        for row in range((rect[1] - reach) // CELL, (rect[3] + reach) // CELL + 1):
            found.update(cells.get((column, row), ()))
    return found


def gap(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return dx, dy


def microns(rect):
    return " ".join(("%.4f" % (value / SCALE)).rstrip("0").rstrip(".") for value in rect)


def check(macro, pins, obstructions, spacings):
    layers = sorted({layer for shapes in pins.values() for layer, _ in shapes})
    unknown = [layer for layer in layers if layer not in spacings]
    if unknown:
        raise ValueError("no minimum spacing for pin layer %s" % ", ".join(unknown))
    cells = {layer: index(obstructions.get(layer, [])) for layer in layers}

    blocked = []
    counts = collections.Counter()
    for name in sorted(pins):
        fault = None
        for layer, rect in pins[name]:
            counts[layer] += 1
            spacing = spacings[layer]
            for other in sorted(nearby(cells[layer], rect, spacing)):
                dx, dy = gap(rect, other)
                if dx * dx + dy * dy < spacing * spacing:
                    kind = "under" if dx == 0 and dy == 0 else "%g um from" % (((dx * dx + dy * dy) ** 0.5) / SCALE)
                    fault = "%s %s (%s) %s obstruction (%s)" % (name, layer, microns(rect), kind, microns(other))
                    break
            if fault:
                break
        if fault:
            blocked.append(fault)

    rules = ", ".join("%s %g" % (layer, spacings[layer] / SCALE) for layer in layers)
    if blocked:
        print("FAIL %s: %d of %d signal pins under or within spacing of an obstruction on their own layer (%s)"
              % (macro, len(blocked), len(pins), rules))
        for line in blocked[:SHOWN]:
            print("  " + line)
        return False
    shapes = ", ".join("%s %d" % (layer, counts[layer]) for layer in layers)
    print("PASS %s: %d signal pins clear of obstruction by their layer's spacing (%s), pin shapes %s"
          % (macro, len(pins), rules, shapes))
    return True


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a LEF macro against its own obstructions.")
    parser.add_argument("--tech", required=True, help="technology LEF with the layers' SPACING")
    parser.add_argument("--macro", help="macro name, the first in the file by default")
    parser.add_argument("lef")
    args = parser.parse_args()
    try:
        spacings = read_spacings(args.tech)
        macro, pins, obstructions = read_macro(args.lef, args.macro)
        passed = check(macro, pins, obstructions, spacings)
    except (OSError, ValueError) as error:
        print("FAIL %s: %s" % (args.lef, error))
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
