#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, Lef, platform_lefs  # noqa: E402

PITCH = 180.0
COLUMNS = 8
STRIP = 5.0
CHANNEL = 10.0
TILE_OFFSET = 4.835
TILE_WIDTH = 140.0
SRAM = "fakeram7_2048x39"
SRAM_OFFSET = TILE_OFFSET + TILE_WIDTH + CHANNEL
LOGIC_BAND = 55.0
CHAIN_LIMIT = 2000
TILE_UTILIZATION = 0.62
PLACED_UTILIZATION = (0.55, 0.75)
TILE_HEIGHT = (20.0, PITCH - 2 * STRIP - 2 * LOGIC_BAND)
TOLERANCE = 0.01
SNAP = 0.1

# timing repair may put a clock inverter (CKINVDC) on a data path, a chain's among them
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
# DEF names of R0, R180, MX and MY; a FinFET macro may not be turned by 90 degrees
UPRIGHT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}
TURNED = {"W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.figures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def figure(self, key, value):
        self.figures.append((key, value))


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def base_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def tile_chains(path="rtl/qdc_pkg.sv"):
    value = setting(path, r"TILE_CHAINS\s*=\s*(\d+)")
    if value is None:
        raise ValueError("no TILE_CHAINS in %s" % path)
    return int(value)


def setting(path, pattern):
    with open(path) as handle:
        match = re.search(pattern, handle.read(), re.M)
    return match.group(1) if match else None


def layer_number(name):
    return int(name.lstrip("M"))


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def placement(check, design, lef):
    unplaced = [name for name, comp in design.components.items() if comp["status"] not in ("PLACED", "FIXED", "COVER")]
    check.expect(not unplaced, "%d components unplaced (first %s)" % (len(unplaced), unplaced[:3]))
    unknown = sorted({comp["master"] for comp in design.components.values() if comp["master"] not in lef.sizes})
    check.expect(not unknown, "masters without a LEF size: %s" % unknown[:5])


def core_area(design, lef):
    return len(design.rows), design.row_area()


def utilization(check, design, lef):
    cell_area = 0.0
    for comp in design.components.values():
        master = comp["master"]
        if lef.classes.get(master, "").startswith("CORE") and master in lef.sizes:
            width, height = lef.sizes[master]
            cell_area += width * height
    rows, area = core_area(design, lef)
    check.expect(area > 0, "no rows in the placed design")
    if area > 0:
        value = cell_area / area
        check.figure("utilization_pct", round(100 * value, 1))
        low, high = PLACED_UTILIZATION
        check.expect(low <= value <= high, "placed utilization %.1f%% outside %.0f%% to %.0f%%" % (100 * value, 100 * low, 100 * high))


def trace_chains(check, design, lef, scan_ports):
    drivers = {}
    loads = {}
    pins_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = design.components.get(inst, {}).get("master")
            direction = lef.directions.get(master, {}).get(pin)
            pins_of.setdefault(inst, {})[pin] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def follow(net, seen):
        # breadth first through buffers and inverters, to the one scan input or scan output
        frontier = [net]
        visited = set()
        found = []
        outputs = []
        for _ in range(64):
            next_frontier = []
            for current in frontier:
                if current in visited or current is None:
                    continue
                visited.add(current)
                for inst, pin in design.nets.get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            outputs.append(current)
                        continue
                    if pin == "SI":
                        found.append((inst, current))
                    elif BUFFERS.match(design.components[inst]["master"]) and (inst, pin) in loads.get(current, []):
                        master = design.components[inst]["master"]
                        next_frontier += [n for p, n in pins_of[inst].items() if lef.directions[master].get(p) == "OUTPUT"]
            frontier = next_frontier
        fresh = [(inst, current) for inst, current in found if inst not in seen]
        if len(fresh) == 1 and not outputs:
            seen.add(fresh[0][0])
            return fresh[0]
        if outputs and not fresh:
            return None, outputs[0]
        return None, net

    port_nets = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_nets[pin] = net

    chains = []
    on_chain = set()
    for port in scan_ports:
        net = port_nets.get(port)
        check.expect(net is not None, "scan input %s drives no net" % port)
        if net is None:
            continue
        flops = []
        seen = set(on_chain)
        flop, net = follow(net, seen)
        while flop is not None:
            if flop in on_chain:
                check.failures.append("flop %s on two chains" % flop)
                break
            flops.append(flop)
            on_chain.add(flop)
            out = pins_of[flop].get("QN") or pins_of[flop].get("Q")
            flop, net = follow(out, seen)
        ends = [pin for inst, pin in design.nets.get(net, []) if inst == "PIN"]
        chain_out = [pin for pin in ends if pin.startswith("scan_out")]
        check.expect(bool(chain_out), "chain from %s does not reach a scan output (ends at net %s)" % (port, net))
        chains.append((port, flops))
    return chains, on_chain


def clock_source(design, lef, flop, pins_cache):
    net = pins_cache[flop].get("CLK")
    for _ in range(64):
        if net is None:
            return None
        terms = design.nets.get(net, [])
        ports = [pin for inst, pin in terms if inst == "PIN"]
        if ports:
            return ports[0]
        driver = None
        for inst, pin in terms:
            master = design.components.get(inst, {}).get("master")
            if lef.directions.get(master, {}).get(pin) == "OUTPUT":
                driver = inst
        if driver is None:
            return None
        master = design.components[driver]["master"]
        inputs = [n for p, n in pins_cache[driver].items() if p in ("A", "CLK")]
        net = inputs[0] if inputs else None
    return None


def scan(check, design, lef, flop_filter, scan_ports, domains):
    flops = [name for name, comp in design.components.items() if SCAN_FLOP.match(comp["master"]) and flop_filter(name)]
    plain = [name for name, comp in design.components.items() if PLAIN_FLOP.match(comp["master"]) and flop_filter(name)]
    check.expect(not plain, "%d flops were not swapped to scan flops (first %s)" % (len(plain), plain[:3]))
    chains, on_chain = trace_chains(check, design, lef, scan_ports)
    check.figure("scan_flops", len(flops))
    check.figure("chains", len(chains))
    needed = math.ceil(len(flops) / CHAIN_LIMIT) if flops else 0
    check.expect(len(chains) >= needed, "%d chains for %d flops, %d needed" % (len(chains), len(flops), needed))
    missing = [name for name in flops if name not in on_chain]
    check.expect(not missing, "%d scan flops on no chain (first %s)" % (len(missing), missing[:3]))
    pins_cache = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst != "PIN":
                pins_cache.setdefault(inst, {})[pin] = net
    for port, members in chains:
        check.figure("chain_%s" % port, len(members))
        check.expect(len(members) <= CHAIN_LIMIT, "chain %s holds %d flops" % (port, len(members)))
        if members:
            first_stage = re.search(r"(^|[./])meta(_reg)?(\[|$)", members[-1])
            check.expect(not first_stage, "chain %s ends on a synchronizer's first stage %s" % (port, members[-1]))
        if domains:
            sources = {clock_source(design, lef, flop, pins_cache) for flop in members}
            check.expect(len(sources) <= 1 and None not in sources, "chain %s mixes clock sources %s" % (port, sorted(map(str, sources))))


def pins_on_edges(check, design, rules):
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            check.failures.append("pin %s is not placed" % name)
            continue
        base = base_of(name)
        for pattern, edge, layers in rules:
            if re.match(pattern, base):
                seen = edge_of(pin, design.die)
                check.expect(seen == edge, "pin %s on the %s edge, not %s" % (name, seen, edge))
                if layers:
                    check.expect(pin["layer"] in layers, "pin %s on %s, not %s" % (name, pin["layer"], "/".join(layers)))
                break
        else:
            check.failures.append("pin %s has no side rule" % name)


def lane_groups(prefix_bits):
    groups = []
    for lane in range(8):
        direction = "sb" if lane < 4 else "nb"
        bit = lane % 4
        groups.append([("%s_valid" % direction, bit, 1), ("%s_side" % direction, 8 * bit, 8),
                       ("%s_data" % direction, 64 * bit, 64), ("%s_credit" % direction, bit, 1)])
    groups.append([("snap_valid", 0, 1), ("snap_data", 0, 64), ("snap_ready", 0, 1)])
    return groups


def lane_order(check, design, edge, column, width_bits):
    last = None
    for index, group in enumerate(lane_groups(width_bits)):
        xs = []
        for port, first, count in group:
            scale = {"snap_data": 64, "snap_valid": 1, "snap_ready": 1}.get(port, None)
            for bit in range(first, first + count):
                if scale:
                    full = bit + column * scale
                else:
                    per = {"valid": 4, "credit": 4, "side": 32, "data": 256}[port.split("_")[1]]
                    full = bit + column * per
                name = "%s_%s[%d]" % (edge, port, full)
                pin = design.pins.get(name)
                if pin is None and count == 1 and column == 0:
                    name = "%s_%s" % (edge, port)
                    pin = design.pins.get(name)
                check.expect(pin is not None, "missing pin %s" % name)
                if pin and pin["x"] is not None:
                    xs.append(pin["x"])
        if xs:
            if last is not None:
                check.expect(min(xs) >= last, "%s edge column %d: group %d starts west of the group before it" % (edge, column, index))
            last = max(xs)
            yield min(xs), max(xs)


def check_tile(check, design, lef, args):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    check.figure("die_um", "%.2f x %.2f" % (width, height))
    check.expect(abs(width - TILE_WIDTH) < TOLERANCE, "tile width %.3f um, not %.1f" % (width, TILE_WIDTH))
    check.expect(TILE_HEIGHT[0] <= height <= TILE_HEIGHT[1], "tile height %.2f um outside %s" % (height, TILE_HEIGHT))
    planned = setting(args.floorplan, r"^set utilization\s+([0-9.]+)")
    check.expect(planned is not None and abs(float(planned) - TILE_UTILIZATION) < 1e-6, "floorplan utilization setting %s, not %.2f" % (planned, TILE_UTILIZATION))
    top_layer = setting(args.layers, r"set_routing_layers\s+-signal\s+M\d-(M\d)")
    check.expect(top_layer is not None and layer_number(top_layer) <= 6, "tile signal routing up to %s, limit M6" % top_layer)
    placement(check, design, lef)
    utilization(check, design, lef)
    south_logic = r"^(cmd_|drained|tokens_due|sram_|snap_|late|scan_|rst_n|core_clk)"
    pins_on_edges(check, design, [(r"^n_", "north", ["M5"]), (r"^s_", "south", ["M5"]), (south_logic, "south", None)])
    for edge in ("n", "s"):
        list(lane_order(check, design, edge, 0, None))
    clock = design.pins.get("core_clk")
    if clock and clock["x"] is not None:
        check.expect(abs(clock["x"] - (x0 + x1) / 2) <= 5.0, "core_clk at x = %.2f, not within 5 um of the south centre" % clock["x"])
    scan_ports = sorted((name for name in design.pins if name.startswith("scan_in")), key=bit_of)
    scan(check, design, lef, lambda name: True, scan_ports, domains=False)


def check_top(check, design, lef, args):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    check.figure("die_um", "%.2f x %.2f" % (width, height))
    check.expect(abs(width - COLUMNS * PITCH) < TOLERANCE and abs(height - PITCH) < TOLERANCE, "outline %.2f x %.2f um, not %.0f x %.0f" % (width, height, COLUMNS * PITCH, PITCH))
    top_layer = setting(args.layers, r"set_routing_layers\s+-signal\s+M\d-(M\d)")
    check.expect(top_layer is not None and layer_number(top_layer) <= 7, "top signal routing up to %s, limit M7" % top_layer)
    placement(check, design, lef)

    tile_width, tile_height = lef.sizes.get("qdc_tile", (0, 0))
    ram_width, ram_height = lef.sizes.get(SRAM, (0, 0))
    check.expect(tile_width > 0 and ram_width > 0, "no LEF size for qdc_tile or %s" % SRAM)
    tiles = sorted((comp["x"], name) for name, comp in design.components.items() if comp["master"] == "qdc_tile")
    check.expect(len(tiles) == COLUMNS, "%d tiles, not %d" % (len(tiles), COLUMNS))
    for column, (x, name) in enumerate(tiles):
        comp = design.components[name]
        check.expect(comp["orient"] == "N", "tile %s orientation %s, not R0" % (name, comp["orient"]))
        wanted = column * PITCH + TILE_OFFSET
        check.expect(abs(x - wanted) <= 0.5, "tile %s at x = %.2f, not %.3f" % (name, x, wanted))
        centre = comp["y"] + tile_height / 2
        check.expect(abs(centre - height / 2) <= 0.5, "tile %s centred at y = %.2f, not %.1f" % (name, centre, height / 2))
        check.expect(comp["y"] >= STRIP + LOGIC_BAND - SNAP and comp["y"] + tile_height <= height - STRIP - LOGIC_BAND + SNAP,
                     "tile %s leaves less than %.0f um for the top logic above or below it" % (name, LOGIC_BAND))

    rams = [(name, comp) for name, comp in design.components.items() if comp["master"] == SRAM]
    check.expect(len(rams) == COLUMNS, "%d SRAMs, not %d" % (len(rams), COLUMNS))
    for name, comp in rams:
        orient = comp["orient"]
        check.expect(orient in UPRIGHT, "SRAM %s placed %s (DEF %s); only R0, R180, MX or MY are allowed"
                     % (name, TURNED.get(orient, orient), orient))
        match = re.search(r"\[(\d+)\]", name)
        if match and orient in UPRIGHT:
            column = int(match.group(1))
            wanted = column * PITCH + SRAM_OFFSET
            check.expect(abs(comp["x"] - wanted) <= 0.5, "SRAM %s at x = %.2f, not %.3f" % (name, comp["x"], wanted))
            centre = comp["y"] + ram_height / 2
            check.expect(abs(centre - height / 2) <= 0.5, "SRAM %s centred at y = %.2f, not %.1f" % (name, centre, height / 2))
        if orient in UPRIGHT:
            check.expect(comp["y"] >= STRIP - TOLERANCE and comp["y"] + ram_height <= height - STRIP + TOLERANCE,
                         "SRAM %s enters a port strip" % name)

    # Channels: each macro and its east neighbour in the row of tiles and SRAMs stand at most 10 um apart.
    row = []
    for name, comp in design.components.items():
        if comp["master"] == "qdc_tile":
            size = (tile_width, tile_height)
        elif comp["master"] == SRAM:
            size = (ram_width, ram_height) if comp["orient"] in UPRIGHT else (ram_height, ram_width)
        else:
            continue
        if comp["x"] is not None:
            row.append((comp["x"], comp["x"] + size[0], comp["y"], comp["y"] + size[1], name, comp["master"]))
    row.sort()
    channels = []
    for west, east in zip(row, row[1:]):
        if east[2] >= west[3] or west[2] >= east[3]:
            continue
        gap = east[0] - west[1]
        channels.append(gap)
        kinds = "tiles" if west[5] == east[5] == "qdc_tile" else "tile and SRAM"
        if west[5] == east[5] == SRAM:
            kinds = "SRAMs"
        check.expect(gap <= CHANNEL + SNAP, "channel of %.2f um between %s and %s (%s), over %.0f um" % (gap, west[4], east[4], kinds, CHANNEL))
    if channels:
        check.figure("widest_channel_um", round(max(channels), 3))

    def column_of(name):
        base = base_of(name)
        bit = bit_of(name)
        per = 4
        if base.endswith("_side"):
            per = 32
        elif base.endswith("snap_data"):
            per = 64
        elif base.endswith("_data"):
            per = 256
        elif "snap_" in base:
            per = 1
        return bit // per

    rules = [(r"^n_", "north", ["M5", "M7"]), (r"^s_", "south", ["M5", "M7"]), (r"^e_", "east", None),
             (r"^(w_|reg_clk|reg_rst_n|scan_en)", "west", None), (r"^(core_clk|core_rst_n)", "south", None)]
    chains = tile_chains()
    tile_scan = chains * COLUMNS
    for name, pin in design.pins.items():
        base = base_of(name)
        if base in ("scan_in", "scan_out"):
            edge = "south" if bit_of(name) < tile_scan else "west"
            if pin["x"] is not None:
                check.expect(edge_of(pin, design.die) == edge, "pin %s not on the %s edge" % (name, edge))
                if edge == "south":
                    column = bit_of(name) // chains
                    check.expect(column * PITCH <= pin["x"] <= (column + 1) * PITCH, "pin %s outside column %d" % (name, column))
    for name, pin in design.pins.items():
        base = base_of(name)
        if base in ("scan_in", "scan_out") or pin["use"] in ("POWER", "GROUND"):
            continue
        for pattern, edge, layers in rules:
            if re.match(pattern, base):
                if pin["x"] is None:
                    check.failures.append("pin %s is not placed" % name)
                    break
                seen = edge_of(pin, design.die)
                check.expect(seen == edge, "pin %s on the %s edge, not %s" % (name, seen, edge))
                if layers:
                    check.expect(pin["layer"] in layers, "pin %s on %s" % (name, pin["layer"]))
                if edge in ("north", "south") and re.match(r"^[ns]_", base):
                    column = column_of(name)
                    check.expect(column * PITCH <= pin["x"] <= (column + 1) * PITCH, "pin %s outside column %d" % (name, column))
                break
        else:
            check.failures.append("pin %s has no side rule" % name)
    for name in ("core_clk", "core_rst_n"):
        pin = design.pins.get(name)
        if pin and pin["x"] is not None:
            check.expect(abs(pin["x"] - width / 2) <= 20.0, "%s at x = %.2f, not at the south centre" % (name, pin["x"]))
    for edge in ("n", "s"):
        for column in range(COLUMNS):
            list(lane_order(check, design, edge, column, None))

    port_cells = 0
    for net, terms in design.nets.items():
        ports = [pin for inst, pin in terms if inst == "PIN" and re.match(r"^[ns]_", pin)]
        if not ports:
            continue
        for inst, pin in terms:
            if inst == "PIN":
                continue
            comp = design.components.get(inst)
            if comp is None:
                continue
            check.expect(comp["master"] != "qdc_tile", "port %s reaches tile %s with no buffer" % (ports[0], inst))
            if comp["master"] != "qdc_tile" and comp["y"] is not None:
                port_cells += 1
                in_strip = comp["y"] < STRIP or comp["y"] > height - STRIP - 0.27
                check.expect(in_strip, "port buffer %s of %s outside the port strips" % (inst, ports[0]))
    check.figure("port_buffers", port_cells)

    scan_ports = sorted((name for name in design.pins if name.startswith("scan_in") and bit_of(name) >= tile_scan), key=bit_of)
    scan(check, design, lef, lambda name: True, scan_ports, domains=True)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=["qdc_tile", "qdc_top"])
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (the tile abstract)")
    parser.add_argument("--floorplan", help="floorplan script holding the utilization setting")
    parser.add_argument("--layers", help="script holding the routing layer setting")
    parser.add_argument("def_file")
    args = parser.parse_args()
    if args.level == "qdc_tile":
        args.floorplan = args.floorplan or "flow/tile/floorplan.tcl"
        args.layers = args.layers or "flow/tile/floorplan.tcl"
    else:
        args.layers = args.layers or "flow/top/floorplan.tcl"

    check = Checker(args.level)
    try:
        lef = Lef(platform_lefs() + args.lef)
        design = Def(args.def_file)
        if design.die is None:
            raise ValueError("no DIEAREA in %s" % args.def_file)
        if args.level == "qdc_tile":
            check_tile(check, design, lef, args)
        else:
            check_top(check, design, lef, args)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        check.failures.append("check could not run: %s" % error)

    for key, value in check.figures:
        print("%s %s %s" % (args.level, key, value))
    for failure in check.failures:
        print("FAIL %s: %s" % (args.level, failure))
    print("%s floorplan check: %s (%d failures)" % (args.level, "FAIL" if check.failures else "PASS", len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
