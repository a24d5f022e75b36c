import argparse
import csv
import math
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20000
REACH = 10


class InputError(Exception):
    pass


def read_limits(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    layers = {}
    name = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if name is None:
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {"type": None, "limit": None, "order": len(layers)}
            continue
        if words[:2] == ["END", name]:
            name = None
        elif words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise InputError(f"{path}:{number}: DCCURRENTDENSITY of {name} is not a single average value")
            layers[name]["limit"] = float(words[2])
    if name is not None:
        raise InputError(f"{path}: LAYER {name} has no END")
    if not any(layer["limit"] for layer in layers.values()):
        raise InputError(f"{path}: no DCCURRENTDENSITY found")
    return layers


class ShapeIndex:
    def __init__(self):
        self.bins = {}

    def add(self, key, rect, item):
        for column in range(rect[0] // BIN, rect[2] // BIN + 1):
            for row in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins.setdefault((key, column, row), []).append((rect, item))

    def at(self, key, x, y):
        found = self.bins.get((key, x // BIN, y // BIN), ())
        return [item for rect, item in found if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]

    def near(self, key, points, reach):
        found = {}
        for x, y in points:
            for column in range((x - reach) // BIN, (x + reach) // BIN + 1):
                for row in range((y - reach) // BIN, (y + reach) // BIN + 1):
                    for rect, item in self.bins.get((key, column, row), ()):
                        found[item] = max(distance(rect, point) for point in points)
        return found


def distance(rect, point):
    return math.hypot(max(rect[0] - point[0], 0, point[0] - rect[2]), max(rect[1] - point[1], 0, point[1] - rect[3]))


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def supply_shapes(block, net):
    wires = ShapeIndex()
    vias = ShapeIndex()
    listed = []

    def add_wire(layer, rect):
        wires.add(layer, rect, min(rect[2] - rect[0], rect[3] - rect[1]))

    # special wires, and vias with their metal enclosures
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                add_wire(box.getTechLayer().getName(), rect_of(box))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = 0
            cut_area = 0
            for shape in via.getBoxes():
                if shape.getTechLayer().getType() == "CUT":
                    cuts += 1
                    cut_area = shape.getDX() * shape.getDY()
                else:
                    add_wire(shape.getTechLayer().getName(),
                             (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y))
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            entry = {"rect": rect_of(box), "cuts": cuts, "cut_area": cut_area, "pair": pair, "rows": 0, "current": 0.0}
            vias.add(pair, entry["rect"], len(listed))
            listed.append(entry)

    # block pins
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                add_wire(box.getTechLayer().getName(), rect_of(box))

    # supply pins of macros and cells
    for term in net.getITerms():
        for layer, shape in term.getGeometries():
            add_wire(layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return wires, vias, listed


def read_power(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    power = re.search(r"Total power\s*:\s*(\S+)\s*W", text)
    drop = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
    if not power or not drop:
        raise InputError(f"{path}: no total power or worst drop")
    return float(power.group(1)), float(drop.group(1))


def check_net(name, block, layers, ir_dir, scale, target, units, listing=None):
    net = block.findNet(name)
    if net is None:
        raise InputError(f"net {name} is not in the database")
    power, drop = read_power(os.path.join(ir_dir, f"{name}.log"))
    wires, vias, listed = supply_shapes(block, net)
    worst = {}
    problems = []

    def note(layer, ratio, record):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, record)

    def limit_of(layer):
        if layer not in layers or layers[layer]["limit"] is None:
            problems.append(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
            return None
        return layers[layer]["limit"] * target

    def cut_layer(pair):
        bottom, top = layers[pair[0]]["order"], layers[pair[1]]["order"]
        between = [layer for layer, entry in layers.items()
                   if entry["type"] == "CUT" and bottom < entry["order"] < top]
        if len(between) != 1:
            raise InputError(f"no single cut layer between {pair[0]} and {pair[1]}")
        return between[0]

    path = os.path.join(ir_dir, f"{name}.current.csv")
    rows = 0
    segments = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise InputError(f"{path}: header is not {','.join(HEADER)}")
        for line in reader:
            where = f"{path}:{reader.line_num}"
            if len(line) != 7 or line[0] not in layers or line[3] not in layers:
                raise InputError(f"{where}: cannot parse {','.join(line)}")
            try:
                x0, y0, x1, y1, current = (float(line[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise InputError(f"{where}: cannot parse {','.join(line)}")
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                raise InputError(f"{where}: cannot parse {','.join(line)}")
            rows += 1
            start = (round(x0 * units), round(y0 * units))
            end = (round(x1 * units), round(y1 * units))
            amperes = abs(current) * scale
            place = f"({x0:.2f}, {y0:.2f}) {line[0]} to ({x1:.2f}, {y1:.2f}) {line[3]}"

            # wire segments
            if line[0] == line[3]:
                layer = line[0]
                # The narrower end decides, so a segment from a strap onto a via enclosure or a cell pin
                # is judged on the smaller shape.
                widths = [max(wires.at(layer, *point), default=0) for point in (start, end)]
                if not all(widths):
                    problems.append(f"{where}: no {layer} shape of {name} under {place}")
                    continue
                width = min(widths) / units
                limit = limit_of(layer)
                if limit is None:
                    continue
                density = amperes * 1e3 / width
                segments[layer] = segments.get(layer, 0) + 1
                if listing is not None:
                    listing.append((name, layer, place, amperes * 1e3, width, density, limit, density / limit))
                note(layer, density / limit,
                     (place, f"{amperes * 1e3:.3f} mA", f"{width:.2f} um", f"{density:.3f} mA/um", f"{limit:.3f} mA/um"))
                continue

            # The solver splits a large via array into several rows, joined to nodes up to a few um
            # outside it. Their currents are summed on the nearest array and shared by its cuts.
            if layers[line[0]]["order"] > layers[line[3]]["order"]:
                start, end = end, start
                pair = (line[3], line[0])
            else:
                pair = (line[0], line[3])
            found = vias.at(pair, *start) or vias.at(pair, *end)
            if not found:
                nearby = vias.near(pair, (start, end), REACH * units)
                found = [index for index in sorted(nearby, key=nearby.get) if nearby[index] <= REACH * units]
            if not found:
                problems.append(f"{where}: no {pair[0]}-{pair[1]} via of {name} within {REACH} um of {place}")
                continue
            via = listed[found[0]]
            via["rows"] += 1
            via["current"] += amperes
    if rows == 0:
        raise InputError(f"{path}: no segments")

    for via in listed:
        if not via["rows"]:
            continue
        layer = cut_layer(via["pair"])
        limit = limit_of(layer)
        if limit is None:
            continue
        per_cut = via["current"] * 1e3 / via["cuts"]
        segments[layer] = segments.get(layer, 0) + 1
        rect = [value / units for value in via["rect"]]
        place = f"({(rect[0] + rect[2]) / 2:.2f}, {(rect[1] + rect[3]) / 2:.2f}) {via['rows']} rows"
        if listing is not None:
            listing.append((name, layer, place, via["current"] * 1e3, (via["cuts"], via["cut_area"] / units ** 2),
                            per_cut, limit, per_cut / limit))
        note(layer, per_cut / limit,
             (place, f"{via['current'] * 1e3:.3f} mA", f"{via['cuts']} cuts", f"{per_cut:.3f} mA/cut", f"{limit:.3f} mA/cut"))

    print(f"{name}: {rows} segments and vias at {power * 1e3:.1f} mW (worst drop {drop * 1e3:.2f} mV), "
          f"currents times {scale:g} against {target * 100:g}% of the DC limit")
    print(f"  {'layer':<10} {'count':>7}  {'ratio':>6}  {'current':>10}  {'width':>9}  {'density':>13}  {'limit':>13}  place")
    for layer in sorted(worst, key=lambda layer: layers[layer]["order"]):
        ratio, (place, current, width, density, limit) = worst[layer]
        verdict = "over" if ratio > 1 else "ok"
        print(f"  {layer:<10} {segments[layer]:>7}  {ratio:>6.3f}  {current:>10}  {width:>9}  {density:>13}  {limit:>13}  {place}  {verdict}")
    for problem in dict.fromkeys(problems):
        print(f"  error: {problem}")
    over = [layer for layer in worst if worst[layer][0] > 1]
    return over, problems, worst


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid from the sign-off IR currents")
    parser.add_argument("--ir", default=os.path.join(ROOT, "build/signoff/usrx/ir"),
                        help="folder with NET.current.csv and NET.log")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/usrx/base/6_final.odb"))
    parser.add_argument("--lef", default=os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's current")
    parser.add_argument("--target", type=float, default=0.70, help="allowed fraction of the DC limit")
    arguments = parser.parse_args()

    try:
        layers = read_limits(arguments.lef)
        if not os.path.isfile(arguments.odb):
            raise InputError(f"{arguments.odb}: no such file")
        database = odb.dbDatabase.create()
        try:
            odb.read_db(database, arguments.odb)
            block = database.getChip().getBlock()
        except Exception as error:
            raise InputError(f"{arguments.odb}: {error}")
        units = block.getDefUnits()
        failed = []
        worst_ratio = {}
        for name in arguments.nets:
            over, problems, worst = check_net(name, block, layers, arguments.ir, arguments.scale, arguments.target, units)
            failed += [f"{name} {layer}" for layer in over] + [f"{name} input" for _ in problems[:1]]
            for layer, (ratio, _) in worst.items():
                worst_ratio[layer] = max(ratio, worst_ratio.get(layer, 0))
    except InputError as error:
        print(f"current density: error: {error}")
        return 2

    summary = ", ".join(f"{layer} {ratio:.3f}" for layer, ratio in sorted(worst_ratio.items(), key=lambda item: layers[item[0]]["order"]))
    if failed:
        print(f"current density: FAIL ({', '.join(failed)}); worst ratio {summary}")
        return 1
    print(f"current density: pass; worst ratio {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
