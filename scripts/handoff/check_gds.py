import argparse
import os
import sys
import tomllib

import klayout.db as kdb

from lef import LefError, read_lef

MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.map")


def read_map(path):
    pins = {}
    labels = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, kinds, layer, datatype = words
            if name == "NAME" and kinds.endswith("/PIN"):
                labels[kinds[:-4]] = (int(layer), int(datatype))
            elif kinds == "PIN,LEFPIN":
                pins[name] = (int(layer), int(datatype))
    return pins, labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--limits", required=True, help="TOML with the [power] sources")
    parser.add_argument("--map", default=MAP)
    args = parser.parse_args()
    problems = []

    try:
        macro = read_lef(args.lef)
    except (OSError, LefError) as error:
        sys.exit(f"check_gds: {error}")
    pin_layers, label_layers = read_map(args.map)
    if not pin_layers or not label_layers:
        sys.exit(f"check_gds: no pin or label layers in {args.map}")

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_gds: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    def box(rect):
        return kdb.Box(*(round(value / dbu) for value in rect))

    # outline
    if top.name != macro["name"] or (macro["foreign"] or macro["name"]) != top.name:
        problems.append(f"top cell {top.name}, LEF macro {macro['name']} with FOREIGN {macro['foreign']}")
    if macro["origin"] not in (None, (0.0, 0.0)):
        problems.append(f"LEF ORIGIN {macro['origin']} is not 0 0")
    outline = box((0.0, 0.0) + macro["size"])
    if top.bbox() != outline:
        problems.append(f"GDS bounding box {top.dbbox()}, LEF SIZE {macro['size'][0]} BY {macro['size'][1]}")

    # every LEF pin on its layer's pin shape and label in the GDS
    regions = {}
    texts = {}
    for layer in set(pin_layers) | set(label_layers):
        if layer in pin_layers:
            index = layout.find_layer(*pin_layers[layer])
            regions[layer] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
        if layer in label_layers:
            index = layout.find_layer(*label_layers[layer])
            texts[layer] = []
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        texts[layer].append((shape.text.string, shape.text.x, shape.text.y))
    shapes = 0
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            problems.append(f"LEF pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            shapes += 1
            if layer not in regions or layer not in texts:
                problems.append(f"{name}: layer {layer} has no pin or label layer in the map")
                continue
            area = kdb.Region(box(rect))
            if not (area - regions[layer]).is_empty():
                problems.append(f"{name}: {layer} {rect} is not covered by {layer} pin shapes in the GDS")
            if not any(text == name and area.bbox().contains(kdb.Point(x, y)) for text, x, y in texts[layer]):
                problems.append(f"{name}: no label {name} on {layer} inside {rect} in the GDS")

    # every GDS label on a LEF pin of its name and layer
    labels = 0
    for layer, found in sorted(texts.items()):
        for text, x, y in found:
            labels += 1
            pin = macro["pins"].get(text)
            if pin is None:
                problems.append(f"GDS label {text} on {layer} at ({x * dbu:.3f}, {y * dbu:.3f}) has no LEF pin")
            elif not any(shape_layer == layer and box(rect).contains(kdb.Point(x, y))
                         for shape_layer, rect in pin["shapes"]):
                problems.append(f"GDS label {text} on {layer} at ({x * dbu:.3f}, {y * dbu:.3f}) lies on no LEF shape of it")

    # supply taps
    with open(args.limits, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if not sources:
        problems.append(f"{args.limits} lists no [power] sources")
    taps = 0
    for net, points in sorted(sources.items()):
        pin = macro["pins"].get(net)
        for layer, x, y in points:
            taps += 1
            if pin is None or not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                                      for shape_layer, rect in pin["shapes"]):
                problems.append(f"{net} tap at ({x}, {y}) on {layer} lies on no LEF pin of {net}")

    print(f"check_gds: {top.name} {top.dbbox()}, LEF SIZE {macro['size'][0]} BY {macro['size'][1]}")
    print(f"check_gds: {len(macro['pins'])} LEF pins with {shapes} shapes, {labels} GDS labels, {taps} supply taps")
    if problems:
        print(f"check_gds: FAIL, {len(problems)} problems")
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  and {len(problems) - 40} more")
        sys.exit(1)
    print("check_gds: pass")


main()
