import argparse
import csv
import json
import os
import re
import sys
import tomllib

import klayout.lay as lay
import odb

import current_density
from current_density import InputError

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
PICTURE_LIMIT = 150 * 1024
PICTURE_WIDTH = 360

# SG13G2 Process Specification Rev. 1.2, section 2.15 (note A.v) states the contact and via limits in mA per
# via. The technology LEF's DCCURRENTDENSITY of each cut layer carries the same numbers, although LEF reads a
# cut layer's value as mA per um2, so the limit is taken per cut and the LEF must agree with this table.
PER_VIA_MA = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}


def read_run(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if "power_mw" not in report.get("figures", {}):
        raise InputError(f"{path}: no power_mw figure, so the power check did not run")
    return report


def read_setup(ir_dir, net):
    path = os.path.join(ir_dir, f"{net}.tcl")
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    volts = re.search(r'set ::so::volts "([\d.]+)"', text)
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)
    if not volts or not sources:
        raise InputError(f"{path}: no supply voltage or sources")
    return float(volts.group(1)), [(layer, tuple(int(value) for value in box)) for layer, *box in sources]


def physical_instances(block):
    physical = set()
    for instance in block.getInsts():
        if all(term.getSigType() in ("POWER", "GROUND") for term in instance.getMaster().getMTerms()):
            physical.add(instance.getName())
    return physical


def worst_instance(ir_dir, net, volts, ground, physical):
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    points = []
    worst = None
    worst_pin = 0.0
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            for row in reader:
                voltage = float(row["Voltage"])
                drop = voltage if ground else volts - voltage
                point = (float(row["X location"]), float(row["Y location"]), drop)
                points.append(point)
                worst_pin = max(worst_pin, drop)
                if row["Instance"] not in physical and (worst is None or drop > worst[0]):
                    worst = (drop, row["Instance"], row["Terminal"], point[0], point[1])
    except (OSError, KeyError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if worst is None:
        raise InputError(f"{path}: no pins")
    return worst_pin, worst, points


def tap_currents(ir_dir, net, sources, units):
    path = os.path.join(ir_dir, f"{net}.current.csv")
    currents = [0.0] * len(sources)

    def tap_of(layer, x, y):
        for index, (source_layer, box) in enumerate(sources):
            if layer == source_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return index
        return None

    # The solver holds every node inside a source box at the supply, so the current of a tap is the sum over
    # the segments that leave its box.
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            next(reader)
            for line in reader:
                start = tap_of(line[0], round(float(line[1]) * units), round(float(line[2]) * units))
                end = tap_of(line[3], round(float(line[4]) * units), round(float(line[5]) * units))
                if start != end:
                    for index in (start, end):
                        if index is not None:
                            currents[index] += abs(float(line[6]))
    except (OSError, IndexError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    return currents


def drop_colour(fraction):
    # green through yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    red = int(255 * min(1.0, 2 * fraction))
    green = int(255 * min(1.0, 2 * (1 - fraction)))
    return 0xFF000000 | red << 16 | green << 8 | 40


def draw_map(path, die, rails, scale_drop, units):
    width = PICTURE_WIDTH
    height = max(1, round(width * die.dy() / die.dx()))
    gap = 12
    picture = lay.PixelBuffer(len(rails) * width + (len(rails) - 1) * gap, height)
    picture.fill(0xFFFFFFFF)
    for panel, (points, sources) in enumerate(rails):
        offset = panel * (width + gap)
        worst = {}
        for x, y, drop in points:
            column = min(width - 1, int((x * units - die.xMin()) / die.dx() * width))
            row = min(height - 1, int((die.yMax() - y * units) / die.dy() * height))
            worst[column, row] = max(drop, worst.get((column, row), 0.0))
        for column in range(width):
            for row in range(height):
                picture.set_pixel(offset + column, row, 0xFFD8D8D8)
        for (column, row), drop in worst.items():
            picture.set_pixel(offset + column, row, drop_colour(drop / scale_drop))
        for _, box in sources:
            column = int(((box[0] + box[2]) / 2 - die.xMin()) / die.dx() * width)
            row = int((die.yMax() - (box[1] + box[3]) / 2) / die.dy() * height)
            for step_column in range(-3, 4):
                for step_row in range(-3, 4):
                    x = min(width - 1, max(0, column + step_column))
                    y = min(height - 1, max(0, row + step_row))
                    picture.set_pixel(offset + x, y, 0xFF000000)
    picture.write_png(path)
    size = os.path.getsize(path)
    if size > PICTURE_LIMIT:
        raise InputError(f"{path}: {size} bytes, over {PICTURE_LIMIT}")
    return size


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def write_doc(path, run, report, variant, figure_rows, tap_rows, scale):
    label = f"sign-off run {report.get('name') or os.path.basename(os.path.normpath(run))}"
    if variant:
        label += f", variant {variant}"
    lines = [f".. written by scripts/power_report.py from {label} (folder {run}); make power-doc renews it", ""]
    lines += list_table(f"Supply figures ({label})", ["Figure", "Value", "Limit"], figure_rows)
    lines += list_table(f"Current and voltage at each tap ({label})",
                        ["Tap", "x (um)", "y (um)", "Current (mA)", f"At {scale:g} times (mA)",
                         f"Voltage at the tap, {scale:g} times", "Drop left to the chip grid"], tap_rows)
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop per rail, tap currents and supply current density "
                                                 "from a sign-off run")
    parser.add_argument("run", help="sign-off run folder with report.json, ir/, power/ and layout/")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's power")
    parser.add_argument("--target", type=float, default=0.70, help="allowed fraction of the DC limit")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/usrx.limits.toml"))
    parser.add_argument("--lef", default=KIT_LEF)
    parser.add_argument("--picture", help="write the drop map to this PNG")
    parser.add_argument("--listing", help="write every supply segment and via to this CSV")
    parser.add_argument("--doc-out", help="write the supply tables of the integration manual to this file")
    arguments = parser.parse_args()

    ir_dir = os.path.join(arguments.run, "ir")
    failed = []
    try:
        report = read_run(arguments.run)
        try:
            with open(arguments.limits, "rb") as stream:
                drop_limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{arguments.limits}: no [limits] ir_drop_pct ({error})")
        layers = current_density.read_limits(arguments.lef)
        for layer, limit in PER_VIA_MA.items():
            if layer not in layers or layers[layer]["limit"] != limit:
                raise InputError(f"{arguments.lef}: DCCURRENTDENSITY of {layer} is not the {limit} mA per via "
                                 f"of the process specification")
        odb_path = os.path.join(arguments.run, "layout/final.odb")
        if not os.path.isfile(odb_path):
            raise InputError(f"{odb_path}: no such file")
        database = odb.dbDatabase.create()
        odb.read_db(database, odb_path)
        block = database.getChip().getBlock()
        units = block.getDefUnits()
        power_mw = report["figures"]["power_mw"]
        inputs = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
        variant = os.path.basename(os.path.dirname(inputs[0])) if len(inputs) == 1 else None
        print(f"run {arguments.run}: verdict {report.get('verdict')}, layout {', '.join(inputs) or 'not listed'}")
        print(f"workload power {power_mw:.1f} mW, judged at {arguments.scale:g} times: "
              f"{power_mw * arguments.scale:.1f} mW")
        figure_rows = [["power on the workload", f"{power_mw:.1f} mW", ""],
                       [f"power at {arguments.scale:g} times the workload", f"{power_mw * arguments.scale:.1f} mW", ""]]
        share_rows = []
        tap_rows = []

        # static drop per rail
        rails = []
        physical = physical_instances(block)
        print(f"\n{'rail':<5} {'supply':>7} {'drop':>9} {'share':>6} {'at x' + format(arguments.scale, 'g'):>9}  "
              f"worst instance with a signal pin")
        for net in arguments.nets:
            volts, sources = read_setup(ir_dir, net)
            ground = block.findNet(net) is not None and block.findNet(net).getSigType() == "GROUND"
            _, solver_drop = current_density.read_power(os.path.join(ir_dir, f"{net}.log"))
            drop, instance, points = worst_instance(ir_dir, net, volts, ground, physical)
            budget = volts * drop_limit_pct / 100
            share = drop / budget
            print(f"{net:<5} {volts:>6.2f}V {drop * 1e3:>6.2f} mV {share:>6.1%} {drop * arguments.scale * 1e3:>6.2f} mV"
                  f"  {instance[1]}/{instance[2]} ({instance[3]:.2f}, {instance[4]:.2f}) {instance[0] * 1e3:.2f} mV")
            if abs(solver_drop - drop) > 0.0005 + 0.02 * solver_drop:
                raise InputError(f"{net}: worst pin drop {drop * 1e3:.2f} mV, the solver's log says "
                                 f"{solver_drop * 1e3:.2f} mV")
            if share > 1:
                failed.append(f"{net} drop")
            figure_rows.append([f"static drop on {net}, worst pin", f"{drop / volts:.2%} ({drop * 1e3:.2f} mV)",
                                f"{drop_limit_pct}% ({budget * 1e3:.1f} mV)"])
            share_rows.append([f"block's share of the chip's drop budget, {net}",
                               f"{share:.1%} ({drop * 1e3:.2f} of {budget * 1e3:.1f} mV)", ""])
            rails.append((net, volts, sources, points, drop, ground, budget))

        # taps
        print(f"\n{'tap':<10} {'layer':<10} {'x, y (um)':>18} {'current':>10} {'at x' + format(arguments.scale, 'g'):>10}  "
              f"{'chip grid must hold it':>24}")
        for net, volts, sources, points, drop, ground, budget in rails:
            currents = tap_currents(ir_dir, net, sources, units)
            expected = power_mw / 1e3 / volts
            if abs(sum(currents) - expected) > 0.01 * expected:
                raise InputError(f"{net}: the taps carry {sum(currents) * 1e3:.2f} mA, the power gives "
                                 f"{expected * 1e3:.2f} mA")
            # The chip grid may use the part of the budget that the block leaves, so its taps must hold
            # the supply within that part at the judged power.
            spare = (budget - drop) * arguments.scale
            needed = f"at most {spare * 1e3:.2f} mV" if ground else f"at least {volts - spare:.4f} V"
            share_rows.append([f"drop left to the chip grid on {net} at {arguments.scale:g} times",
                               f"{spare * 1e3:.2f} mV", ""])
            for index, ((layer, box), current) in enumerate(zip(sources, currents), 1):
                where = f"{(box[0] + box[2]) / 2 / units:.2f}, {(box[1] + box[3]) / 2 / units:.2f}"
                print(f"{net + ' ' + str(index):<10} {layer:<10} {where:>18} {current * 1e3:>7.2f} mA "
                      f"{current * arguments.scale * 1e3:>7.2f} mA  {needed:>24}")
                tap_rows.append([f"``{net}`` {index}", f"{(box[0] + box[2]) / 2 / units:,.2f}",
                                 f"{(box[1] + box[3]) / 2 / units:,.2f}", f"{current * 1e3:.2f}",
                                 f"{current * arguments.scale * 1e3:.2f}", needed, f"at most {spare * 1e3:.2f} mV"])
        for net, volts, sources, points, drop, ground, budget in rails:
            print(f"{net}: the block takes {drop * 1e3:.2f} of the {budget * 1e3:.1f} mV budget "
                  f"({drop_limit_pct}% at the workload's power, {drop_limit_pct * arguments.scale:g}% at "
                  f"{arguments.scale:g} times), leaving {(budget - drop) * arguments.scale * 1e3:.2f} mV to the "
                  f"chip grid at {arguments.scale:g} times")

        if arguments.picture:
            scale_drop = max(drop for _, _, _, _, drop, _, _ in rails)
            size = draw_map(arguments.picture, block.getDieArea(),
                            [(points, sources) for _, _, sources, points, _, _, _ in rails], scale_drop, units)
            print(f"\nwrote {arguments.picture} ({size} bytes): {', '.join(arguments.nets)} side by side, green at "
                  f"no drop to red at {scale_drop * 1e3:.2f} mV, taps black, grey where no pin lies")

        # current density of every segment and via
        print()
        listing = []
        for net in arguments.nets:
            over, problems, _ = current_density.check_net(net, block, layers, ir_dir, arguments.scale,
                                                          arguments.target, units, listing)
            failed += [f"{net} {layer}" for layer in over] + [f"{net} input" for _ in problems[:1]]

        if arguments.doc_out:
            write_doc(arguments.doc_out, arguments.run, report, variant, figure_rows + share_rows, tap_rows,
                      arguments.scale)
            print(f"wrote {arguments.doc_out}")
    except InputError as error:
        print(f"power report: error: {error}")
        return 2

    # counts over the target, and the vias under the reading that the process specification rejects
    print(f"\n{'layer':<10} {'judged':>8} {'over':>6}  {'worst if the LEF value were mA per um2 of cut'}")
    by_layer = {}
    for net, layer, place, current, size, density, limit, ratio in listing:
        entry = by_layer.setdefault(layer, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += ratio > 1
        if isinstance(size, tuple):
            entry[2] = max(entry[2], ratio / size[1])
    for layer in sorted(by_layer, key=lambda name: layers[name]["order"]):
        count, over, area_ratio = by_layer[layer]
        note = f"{area_ratio:.2f} of the target" if layers[layer]["type"] == "CUT" else ""
        print(f"{layer:<10} {count:>8} {over:>6}  {note}")
    if arguments.listing:
        with open(arguments.listing, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "layer", "place", "current_ma", "width_um_or_cuts", "density", "limit", "ratio"])
            for net, layer, place, current, size, density, limit, ratio in listing:
                size = f"{size[0]} cuts of {size[1]:.4f} um2" if isinstance(size, tuple) else f"{size:.3f}"
                writer.writerow([net, layer, place, f"{current:.5f}", size, f"{density:.5f}", f"{limit:.4f}",
                                 f"{ratio:.4f}"])

    if failed:
        print(f"power report: FAIL ({', '.join(failed)})")
        return 1
    print(f"power report: pass; drop and current density within their limits at {arguments.scale:g} times the "
          f"workload's power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
