import re


class LefError(Exception):
    pass


def read_lef(path):
    """The first MACRO of a LEF file: its name, size, pins and obstructions."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    words = text.replace(";", " ; ").split()
    macro = None
    pins = {}
    obstructions = []
    index = 0
    pin = None
    layer = None
    in_obs = False
    while index < len(words):
        word = words[index]
        if word == "MACRO" and macro is None:
            macro = {"name": words[index + 1], "size": None, "foreign": None, "origin": None}
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if word == "SIZE":
            macro["size"] = (float(words[index + 1]), float(words[index + 3]))
            index += 4
        elif word == "ORIGIN":
            macro["origin"] = (float(words[index + 1]), float(words[index + 2]))
            index += 3
        elif word == "FOREIGN":
            macro["foreign"] = words[index + 1]
            index += 2
        elif word == "PIN":
            pin = {"name": words[index + 1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[pin["name"]] = pin
            index += 2
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE" and pin is not None:
            pin["use"] = words[index + 1]
            index += 2
        elif word == "OBS":
            in_obs = True
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
        elif word == "RECT":
            rect = tuple(float(value) for value in words[index + 1:index + 5])
            if in_obs:
                obstructions.append((layer, rect))
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise LefError(f"{path}: RECT outside a pin or OBS")
            index += 5
        elif word == "END":
            following = words[index + 1] if index + 1 < len(words) else ""
            if pin is not None and following == pin["name"]:
                pin = None
                index += 2
            elif in_obs and following not in ("", macro["name"]) and following != "LIBRARY":
                in_obs = False
                index += 1
            elif following == macro["name"]:
                break
            else:
                in_obs = False
                index += 1
        else:
            index += 1
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro
