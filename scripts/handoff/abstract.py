import argparse
import sys

import odb

ROUTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["TopMetal1", "TopMetal2"]


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect_text(rect, dbu):
    return " ".join(microns(value, dbu) for value in rect)


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def edge_of(rect, die):
    edges = []
    if rect[0] == die[0]:
        edges.append("west")
    if rect[2] == die[2]:
        edges.append("east")
    if rect[1] == die[1]:
        edges.append("south")
    if rect[3] == die[3]:
        edges.append("north")
    return edges


def antenna(net):
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal():
            model = mterm.getDefaultAntennaModel()
            if model is not None:
                gate += sum(area for area, layer in model.getGateArea())
        diff += sum(area for area, layer in mterm.getDiffArea())
    return gate, diff


def signal_layers(block):
    found = set()
    decoder = odb.dbWireDecoder()
    wired = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
             odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in wired:
                found.add(decoder.getLayer().getName())
    return found


def supply_shapes(block, layer):
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer().getName() == layer:
                            shapes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                elif sbox.getTechLayer().getName() == layer:
                    shapes.append(rect_of(sbox))
    for inst in block.getInsts():
        transform = inst.getTransform()
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                transform.apply(rect)
                shapes.append(rect_of(rect))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def subtract(rects, hole):
    kept = []
    for rect in rects:
        if not overlaps(rect, hole):
            kept.append(rect)
            continue
        x0, y0, x1, y1 = rect
        pieces = [(x0, y0, hole[0], y1), (hole[2], y0, x1, y1),
                  (max(x0, hole[0]), y0, min(x1, hole[2]), hole[1]),
                  (max(x0, hole[0]), hole[3], min(x1, hole[2]), y1)]
        kept.extend(piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3])
    return kept


def without_nested(shapes):
    kept = []
    for shape in sorted(set(shapes), key=lambda r: (r[2] - r[0]) * (r[3] - r[1]), reverse=True):
        if not any(inside(shape, other) for other in kept):
            kept.append(shape)
    return sorted(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = rect_of(block.getDieArea())
    if die[:2] != (0, 0):
        sys.exit(f"abstract: the die starts at {die[:2]}, not at the origin")
    name = block.getName()
    problems = []

    # pins
    pins = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        kind = bterm.getSigType()
        net = bterm.getNet()
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), rect_of(box)))
        if not shapes:
            problems.append(f"{bterm.getName()} has no placed shape")
            continue
        if kind in ("POWER", "GROUND"):
            for layer, rect in shapes:
                if layer != "TopMetal2":
                    problems.append(f"{bterm.getName()} has a shape on {layer}, not TopMetal2")
            use = kind
        else:
            for layer, rect in shapes:
                if not edge_of(rect, die):
                    problems.append(f"{bterm.getName()} at {rect_text(rect, dbu)} on {layer} is not on an edge")
            use = "CLOCK" if net is not None and net.getSigType() == "CLOCK" else "SIGNAL"
        gate, diff = antenna(net) if net is not None and use in ("SIGNAL", "CLOCK") else (0.0, 0.0)
        pins.append((bterm.getName(), bterm.getIoType(), use, shapes, gate, diff))
    if problems:
        sys.exit("abstract: " + "\n  ".join(problems))

    # obstructions
    # Metal1 to Metal5 carry cells and signal wires everywhere, so they are closed
    # but for a spacing-wide opening around each pin. TopMetal1 and TopMetal2 hold
    # only the supply grid, which is obstructed shape by shape, so the top keeps
    # the room between the straps and can reach the taps. A grid layer that signal
    # wires reach is closed like the routed ones.
    wired = signal_layers(block)
    closed = [layer for layer in ROUTED_LAYERS + GRID_LAYERS if layer in ROUTED_LAYERS or layer in wired]
    obstructions = {}
    for layer in ROUTED_LAYERS + GRID_LAYERS:
        if layer in closed:
            spacing = tech.findLayer(layer).getSpacing()
            rects = [die]
            for _, _, _, shapes, _, _ in pins:
                for pin_layer, rect in shapes:
                    if pin_layer == layer:
                        rects = subtract(rects, (max(die[0], rect[0] - spacing), max(die[1], rect[1] - spacing),
                                                 min(die[2], rect[2] + spacing), min(die[3], rect[3] + spacing)))
        else:
            rects = without_nested(supply_shapes(block, layer))
            for _, _, _, shapes, _, _ in pins:
                for pin_layer, rect in shapes:
                    if pin_layer == layer:
                        rects = subtract(rects, rect)
        obstructions[layer] = sorted(rects)

    lines = [
        f"# written by scripts/handoff/abstract.py from {args.odb}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {name} 0 0 ;",
        f"  SIZE {microns(die[2], dbu)} BY {microns(die[3], dbu)} ;",
        "  SYMMETRY X Y ;",
    ]
    for pin_name, direction, use, shapes, gate, diff in pins:
        lines.append(f"  PIN {pin_name}")
        lines.append(f"    DIRECTION {direction} ;")
        lines.append(f"    USE {use} ;")
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diff > 0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        for layer, rect in shapes:
            lines.append("    PORT")
            lines.append(f"      LAYER {layer} ;")
            lines.append(f"        RECT {rect_text(rect, dbu)} ;")
            lines.append("    END")
        lines.append(f"  END {pin_name}")
    lines.append("  OBS")
    for layer in ROUTED_LAYERS + GRID_LAYERS:
        if not obstructions[layer]:
            continue
        lines.append(f"    LAYER {layer} ;")
        for rect in obstructions[layer]:
            lines.append(f"      RECT {rect_text(rect, dbu)} ;")
    lines.append("  END")
    lines.append(f"END {name}")
    lines.append("")
    lines.append("END LIBRARY")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for layer in ROUTED_LAYERS + GRID_LAYERS:
        how = "closed but for the pins" if layer in closed else "grid shapes only"
        print(f"abstract: {layer} {how}, {len(obstructions[layer])} rectangles")
    print(f"abstract: {len(pins)} pins written to {args.out}")


main()
