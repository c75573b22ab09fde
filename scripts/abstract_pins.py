#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = max(float(words[1]), float(words[3]))
    return sizes


def records(handle, first):
    """Records of a DEF section, each ending with a semicolon, up to the section's END line."""
    lines = [first] if first else []
    for line in handle:
        if not lines and line.split()[:1] == ["END"]:
            return
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(lines)
            lines = []


def edge_def(source, target, sizes, margin):
    """Writes a copy of the DEF with every net and special net and only the components near the die
    edges, and returns the die, the DEF's units, the net of each pin and the counts kept."""
    die = None
    units = 1000
    pin_nets = {}
    kept = collections.Counter()
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DIEAREA":
                numbers = [int(value) for value in NUMBER.findall(line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                out.write(line)
            elif keyword == "UNITS":
                units = int(words[3])
                out.write(line)
            elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN") and len(words) > 1 and words[1] != ";":
                out.write(line)
            elif keyword in ("VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS"):
                body = list(records(handle, None))
                out.write("%s %d ;\n%sEND %s\n" % (keyword, len(body), "".join(body), keyword))
                kept[keyword] = len(body)
            elif keyword == "COMPONENTS":
                reach = margin * units
                body = []
                for record in records(handle, None):
                    fields = record.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
                    if not place:
                        continue
                    x, y = int(place.group(1)), int(place.group(2))
                    extent = sizes.get(fields[2], 0.0) * units + reach
                    if x < die.left + reach or y < die.bottom + reach or x + extent > die.right or y + extent > die.top:
                        body.append(record)
                out.write("COMPONENTS %d ;\n%sEND COMPONENTS\n" % (len(body), "".join(body)))
                kept[keyword] = len(body)
            elif keyword == "PINS":
                for record in records(handle, None):
                    fields = record.split()
                    pin_nets[fields[1]] = fields[fields.index("NET") + 1] if "NET" in fields else fields[1]
            elif keyword in ("REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "STYLES", "PROPERTYDEFINITIONS"):
                for _ in records(handle, None):
                    pass
        out.write("END DESIGN\n")
    if die is None:
        raise ValueError("%s: no DIEAREA" % source)
    return die, units, pin_nets, kept


def read_abstract(path):
    """The LEF's lines, the macro's signal pin shapes as (name, layer, box) and its obstruction
    rectangles per layer as (line index, box), in nanometres."""
    with open(path) as handle:
        lines = handle.readlines()
    pins = []
    obstructions = collections.defaultdict(list)
    pin = None
    use = None
    layer = None
    shapes = []
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and pin is None and not in_obs:
            pin, use, shapes = words[1], "SIGNAL", []
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            if use not in ("POWER", "GROUND"):
                pins.extend((pin, shape_layer, box) for shape_layer, box in shapes)
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and (in_obs or pin is not None):
            values = [round(float(value) * 1000) for value in words[1:5]]
            box = db.Box(*values)
            if in_obs:
                obstructions[layer].append((number, box))
            else:
                shapes.append((layer, box))
    if not pins or not obstructions:
        raise ValueError("%s: no signal pins or no obstructions" % path)
    return lines, pins, obstructions


def layer_shapes(layout, top, layer, box):
    """Polygons of one layer touching the box, each with the net of its wire or None."""
    found = []
    iterator = top.begin_shapes_rec_touching(layer, box)
    while not iterator.at_end():
        shape = iterator.shape()
        polygon = shape.polygon
        if polygon is not None:
            found.append((polygon.transformed(iterator.trans()), shape.property("net")))
        iterator.next()
    return found


def pin_opening(layout, top, layer, pin_box, net, die, clearance, reach):
    """The window opened at one pin and the pin's own metal in it. The window runs from the die edge
    inward past the pin and is cut back by every shape of another net. The reader gives vias and cell
    metal no net, so such a shape is taken as the pin's own only where it touches the pin's metal."""
    window = pin_box.enlarged(clearance, clearance)
    if pin_box.left <= die.left or pin_box.right >= die.right:
        window = window.enlarged(reach, 0)
    else:
        window = window.enlarged(0, reach)
    window = window & die

    own = db.Region(pin_box)
    unlabelled = db.Region()
    others = db.Region()
    for polygon, shape_net in layer_shapes(layout, top, layer, window):
        if shape_net == net:
            own.insert(polygon)
        elif shape_net is None:
            unlabelled.insert(polygon)
        else:
            others.insert(polygon)

    while True:
        joined = unlabelled.interacting(own)
        if joined.is_empty():
            break
        own += joined
        unlabelled -= joined
    others += unlabelled
    return db.Region(window) - others, own & db.Region(window)


def grid(box, cell=2000):
    for column in range(box.left // cell, box.right // cell + 1):
        for row in range(box.bottom // cell, box.top // cell + 1):
            yield column, row


def microns(value):
    text = "%.3f" % (value / 1000.0)
    return text.rstrip("0").rstrip(".")


def rect_lines(region, indent):
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            raise ValueError("a non-rectangular piece %s left in the obstruction" % polygon)
        boxes.append(polygon.bbox())
    boxes.sort(key=lambda box: (box.bottom, box.left))
    return ["%sRECT  %s %s %s %s ;\n" % (indent, microns(box.left), microns(box.bottom), microns(box.right),
                                         microns(box.top)) for box in boxes]


def main():
    parser = argparse.ArgumentParser(description="Open the top's abstract over its signal pins.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--abstract", required=True, help="the abstract as the layout tool wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clearance", type=float, default=0.048, help="um opened beside the pin")
    parser.add_argument("--reach", type=float, default=0.2, help="um opened inward of the pin")
    parser.add_argument("--margin", type=float, default=2.0, help="um from the die edge where cells are read")
    args = parser.parse_args()
    started = time.time()

    lines, pins, obstructions = read_abstract(args.abstract)

    # routed metal near the die edges
    with tempfile.TemporaryDirectory() as folder:
        edge = os.path.join(folder, "edge.def")
        die, units, pin_nets, kept = edge_def(args.def_path, edge, macro_sizes(args.lef[1:]), args.margin)
        if units != 1000:
            raise ValueError("%s: %d units a micron where 1000 are read" % (args.def_path, units))
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        config.read_lef_with_def = False
        config.net_property_name = "net"
        config.produce_cell_outlines = False
        layout = db.Layout()
        layout.read(edge, options)
    top = layout.top_cell()
    print("read %d nets, %d special nets, %d components near the edges"
          % (kept["NETS"], kept["SPECIALNETS"], kept["COMPONENTS"]))

    # opening per pin
    opened = collections.defaultdict(db.Region)
    own_metal = collections.defaultdict(db.Region)
    layers = {}
    for name, layer_name, box in pins:
        if name not in pin_nets:
            raise ValueError("pin %s is not in %s" % (name, args.def_path))
        if layer_name not in layers:
            layers[layer_name] = layout.find_layer(layer_name)
            if layers[layer_name] is None:
                raise ValueError("no layer %s in the routed layout" % layer_name)
        opening, own = pin_opening(layout, top, layers[layer_name], box, pin_nets[name], die,
                                   round(args.clearance * 1000), round(args.reach * 1000))
        opened[layer_name] += opening
        own_metal[layer_name] += own

    # obstruction rewritten where it meets an opening
    replaced = {}
    for layer_name, region in opened.items():
        cells = collections.defaultdict(list)
        for piece in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            for column, row in grid(piece.bbox()):
                cells[(column, row)].append(piece)
        removed = 0
        for number, box in obstructions.get(layer_name, []):
            near = db.Region()
            for column, row in grid(box):
                for piece in cells.get((column, row), ()):
                    near.insert(piece)
            rest = db.Region(box) - near
            if rest.area() < box.area():
                indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
                replaced[number] = rect_lines(rest, indent)
                removed += box.area() - rest.area()
        obs_area = sum(box.area() for _, box in obstructions.get(layer_name, []))
        own_area = own_metal[layer_name].merged().area()
        print("%s: %d pins, obstruction %s um2, removed %s um2 (%s um2 of it the pins' own metal), %d rectangles rewritten"
              % (layer_name, sum(1 for pin in pins if pin[1] == layer_name), microns(obs_area / 1000.0),
                 microns(removed / 1000.0), microns(own_area / 1000.0),
                 sum(1 for number, _ in obstructions[layer_name] if number in replaced)))

    with open(args.out, "w") as out:
        for number, line in enumerate(lines):
            out.writelines(replaced.get(number, [line]))
    print("wrote %s in %.1f s" % (args.out, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
