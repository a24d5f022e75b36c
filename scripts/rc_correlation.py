#!/usr/bin/env python3
"""Net-by-net correlation of the flow's parasitics with sign-off's extraction."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
UNIT = 1e-3
SMALLEST_C = 0.5e-3
SMALLEST_R = 1.0


class InputError(Exception):
    pass


def default_liberty():
    files = [os.path.join(PLATFORM_DIR, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    files += [os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", f"{name}_slow_1p08V_125C.lib")
              for name in SRAMS]
    return files


def run_openroad(script, environment, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    env = dict(os.environ, **environment)
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", handle.name],
                                    env=env, stdout=output, stderr=subprocess.STDOUT, timeout=7200)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        raise InputError(f"openroad failed, see {log}")


# routed wires of each net

def write_lengths(odb_path, out_path):
    import odb

    if not os.path.isfile(odb_path):
        raise InputError(f"{odb_path}: no such file")
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None:
        raise InputError(f"{odb_path}: not readable")
    block = db.getChip().getBlock()
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    count = 0
    with open(out_path, "w") as out:
        out.write("\t".join(["net", "type"] + LAYERS + VIAS) + "\n")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            totals = dict.fromkeys(LAYERS + VIAS, 0)
            paths.begin(net.getWire())
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        name = via.getBottomLayer().getUpperLayer().getName()
                        totals[name] = totals.get(name, 0) + 1
                    else:
                        # a segment's rectangle runs half a width past each end
                        name = shape.getTechLayer().getName()
                        totals[name] = totals.get(name, 0) + abs(shape.getDX() - shape.getDY())
            units = block.getDbUnitsPerMicron()
            row = [f"{totals[name] / units:.3f}" for name in LAYERS] + [str(totals[name]) for name in VIAS]
            out.write("\t".join([net.getName(), net.getSigType()] + row) + "\n")
            count += 1
    if count == 0:
        raise InputError(f"{odb_path}: no routed nets")
    print(f"{count} routed nets written to {out_path}")


def read_lengths(path):
    lengths = {}
    types = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "type"]:
            raise InputError(f"{path}: not a table of routed lengths")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            lengths[name] = dict(zip(header[2:], map(float, fields[2:])))
            types[name] = fields[1]
    return lengths, types


# estimates

ESTIMATE_TCL = r"""
foreach lib [split $::env(RC_LIBS)] { read_liberty $lib }
read_db $::env(RC_ODB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
source $::env(RC_FILE)
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/grt.spef
estimate_parasitics -placement -spef_file $::env(RC_OUT)/placement.spef

# one layer at a time at 1 fF and 1 ohm per um, then 1 ohm per via, for the fit
if {$::env(RC_LAYERS)} {
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set vias {Via1 Via2 Via3 Via4}
  foreach probe [concat $layers vias] {
    foreach layer $layers {
      set value [expr {$layer eq $probe ? 1e-3 : 0}]
      set_layer_rc -layer $layer -capacitance $value -resistance $value
    }
    foreach via $vias {
      set_layer_rc -via $via -resistance [expr {$probe eq "vias" ? 1e-3 : 0}]
    }
    estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/unit_$probe.spef
  }
}
"""


def estimate(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    environment = {
        "RC_LIBS": " ".join(arguments.liberty or default_liberty()),
        "RC_ODB": os.path.abspath(arguments.odb),
        "RC_SDC": os.path.abspath(arguments.sdc),
        "RC_FILE": os.path.abspath(arguments.rc),
        "RC_OUT": os.path.abspath(arguments.out),
        "RC_LAYERS": "1" if arguments.layers else "0",
        "USRX_CONSTRAINTS": os.path.join(ROOT, "flow", "constraints"),
    }
    run_openroad(ESTIMATE_TCL, environment, os.path.join(arguments.out, "estimate.log"))
    for name in ["grt.spef", "placement.spef"]:
        if not os.path.exists(os.path.join(arguments.out, name)):
            raise InputError(f"{arguments.out}/{name} was not written")


# SPEF totals

def scale(field, unit):
    factors = {"FF": 1e-3, "PF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    if unit not in factors:
        raise InputError(f"unit {unit} not known")
    return float(field) * factors[unit]


def read_spef(path):
    """{net: (total capacitance in pF, sum of resistances in ohm)}"""
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                fields = line.split()
                key = fields[0]
                if key == "*D_NET":
                    if capacitance_unit is None or resistance_unit is None:
                        raise InputError(f"{path}: no C_UNIT or R_UNIT ahead of the nets")
                    name = names.get(fields[1], fields[1]).replace("\\", "")
                    net = [float(fields[2]) * capacitance_unit, 0.0]
                    nets[name] = net
                    section = None
                elif key == "*RES":
                    section = "res"
                elif key in ("*CONN", "*CAP", "*END"):
                    section = None
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*C_UNIT":
                    capacitance_unit = scale(fields[1], fields[2])
                elif key == "*R_UNIT":
                    resistance_unit = scale(fields[1], fields[2])
                elif section == "map" and key[1:].isdigit():
                    names[key] = fields[1]
                elif section == "map":
                    section = None
                continue
            if section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net[1] += float(fields[3]) * resistance_unit
    if not nets:
        raise InputError(f"{path}: no nets")
    return {name: tuple(values) for name, values in nets.items()}


# statistics and fit

def statistics(reference, test, smallest):
    import numpy

    pairs = [(reference[name], test[name]) for name in reference
             if name in test and reference[name] > smallest and test[name] > smallest]
    if len(pairs) < 100:
        raise InputError(f"only {len(pairs)} nets in common")
    y = numpy.array([pair[0] for pair in pairs])
    x = numpy.array([pair[1] for pair in pairs])
    ratio = y / x
    return {
        "nets": len(pairs),
        "slope": float(numpy.dot(x, y) / numpy.dot(x, x)),
        "total": float(y.sum() / x.sum()),
        "mean": float(ratio.mean()),
        "median": float(numpy.median(ratio)),
        "spread": float(ratio.std()),
        "r": float(numpy.corrcoef(x, y)[0, 1]),
    }


def fit(reference, columns, names, smallest):
    """Least squares through the origin, with negative terms dropped."""
    import numpy

    rows = [name for name in reference if name in columns and reference[name] > smallest]
    y = numpy.array([reference[name] for name in rows])
    matrix = numpy.array([[columns[name].get(column, 0.0) for column in names] for name in rows])
    active = [index for index in range(len(names)) if matrix[:, index].any()]
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], y, rcond=None)
        if (solution >= 0).all():
            break
        active = [index for index, value in zip(active, solution) if value >= 0]
    values = dict.fromkeys(names, 0.0)
    values.update({names[index]: float(value) for index, value in zip(active, solution)})
    return values, len(rows)


def print_table(rows):
    header = ["source", "nets", "slope", "sum ratio", "mean ratio", "median", "spread", "r"]
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for label, figures in rows:
        print(f"| {label} | {figures['nets']} | {figures['slope']:.3f} | {figures['total']:.3f} | "
              f"{figures['mean']:.3f} | {figures['median']:.3f} | {figures['spread']:.3f} | {figures['r']:.3f} |")


def compare(arguments):
    reference = read_spef(arguments.reference)
    reference_c = {name: values[0] for name, values in reference.items()}
    reference_r = {name: values[1] for name, values in reference.items()}
    types = {}
    if arguments.lengths:
        lengths, types = read_lengths(arguments.lengths)
    selected = None
    if arguments.nets != "all":
        if not types:
            raise InputError("--nets needs --lengths for the net types")
        clock = arguments.nets == "clock"
        selected = {name for name, kind in types.items() if (kind == "CLOCK") == clock}

    def keep(values):
        return values if selected is None else {name: value for name, value in values.items() if name in selected}

    rows_c, rows_r = [], []
    for item in arguments.spef:
        label, path = item.split("=", 1)
        test = read_spef(path)
        rows_c.append((label, statistics(keep(reference_c), {name: v[0] for name, v in test.items()}, SMALLEST_C)))
        rows_r.append((label, statistics(keep(reference_r), {name: v[1] for name, v in test.items()}, SMALLEST_R)))
    print(f"capacitance, sign-off over flow ({arguments.nets} nets above {SMALLEST_C * 1e3:g} fF)")
    print_table(rows_c)
    print(f"\nresistance, sign-off over flow ({arguments.nets} nets above {SMALLEST_R:g} ohm)")
    print_table(rows_r)

    if arguments.lengths:
        routed_c, count = fit(keep(reference_c), lengths, LAYERS + VIAS, SMALLEST_C)
        routed_r, _ = fit(keep(reference_r), lengths, LAYERS + VIAS, SMALLEST_R)
        print(f"\nsign-off per routed um and per via ({count} nets)")
        for name in LAYERS + VIAS:
            print(f"  {name:7s} C {routed_c[name] * 1e3:8.4f} fF   R {routed_r[name]:8.4f} ohm")

    if arguments.unit:
        # the estimate's own length of each layer, from the probe runs
        probe = {}
        for name in LAYERS:
            for net, (capacitance, _) in read_spef(os.path.join(arguments.unit, f"unit_{name}.spef")).items():
                probe.setdefault(net, {})[name] = capacitance / UNIT
        for net, (_, resistance) in read_spef(os.path.join(arguments.unit, "unit_vias.spef")).items():
            probe.setdefault(net, {})["vias"] = resistance / (UNIT * 1e3)
        resistance_probe = {}
        for name in LAYERS:
            for net, (_, resistance) in read_spef(os.path.join(arguments.unit, f"unit_{name}.spef")).items():
                resistance_probe.setdefault(net, {})[name] = resistance / (UNIT * 1e3)
        for net, values in resistance_probe.items():
            values["vias"] = probe.get(net, {}).get("vias", 0.0)
        estimate_c, count = fit(keep(reference_c), probe, LAYERS, SMALLEST_C)
        estimate_r, _ = fit(keep(reference_r), resistance_probe, LAYERS + ["vias"], SMALLEST_R)
        totals = {name: sum(values.get(name, 0.0) for values in probe.values()) for name in LAYERS}
        print(f"\nfit of the global-route estimate ({count} nets); estimated length by layer in mm")
        for name in LAYERS:
            print(f"  {name:7s} {totals[name] / 1e3:9.1f} mm  set_layer_rc -layer {name} "
                  f"-resistance {estimate_r[name] / 1e3:.5E} -capacitance {estimate_c[name]:.5E}")
        print(f"  vias    {estimate_r['vias']:.2f} ohm each")


# timing

TIMING_TCL = r"""
foreach lib [split $::env(RC_LIBS)] { read_liberty $lib }
read_db $::env(RC_ODB)
set ::clock_tree_built 1
if {$::env(RC_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RC_SPEF)] 1]
  read_spef $::env(RC_SPEF)
  sta::set_path_divider /
  read_sdc $::env(RC_SDC)
} else {
  # The SDC sets the port budgets from the clock arrivals, so it is read again once
  # the estimate stands.
  read_sdc $::env(RC_SDC)
  source $::env(RC_FILE)
  estimate_parasitics $::env(RC_ESTIMATE)
  read_sdc $::env(RC_SDC)
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -fields {slew cap} -digits 3
report_checks -path_delay max -group_path_count 100000 -format end -digits 4 > $::env(RC_ENDS)
"""


def read_ends(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
                slacks.setdefault(fields[0], float(fields[-2]))
    if not slacks:
        raise InputError(f"{path}: no endpoints")
    return slacks


def timing(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    print(f"| parasitics | setup WNS (ns) | TNS (ns) | slack against the first, {arguments.worst} worst endpoints (ns) |")
    print("|---|---|---|---|")
    reference = None
    for item in arguments.source:
        label, spec = item.split("=", 1)
        environment = {
            "RC_LIBS": " ".join(arguments.liberty or default_liberty()),
            "RC_ODB": os.path.abspath(arguments.odb),
            "RC_SDC": os.path.abspath(arguments.sdc),
            "RC_SPEF": "", "RC_FILE": "", "RC_ESTIMATE": "",
            "USRX_CONSTRAINTS": os.path.join(ROOT, "flow", "constraints"),
        }
        if spec.endswith(".spef"):
            environment["RC_SPEF"] = os.path.abspath(spec)
        else:
            mode, rc_file = spec.split(":", 1)
            if mode not in ("placement", "global_routing"):
                raise InputError(f"{item}: expected placement:RC or global_routing:RC")
            environment["RC_ESTIMATE"] = f"-{mode}"
            environment["RC_FILE"] = os.path.abspath(rc_file)
        log = os.path.join(arguments.out, f"timing_{label}.log")
        environment["RC_ENDS"] = os.path.join(arguments.out, f"ends_{label}.txt")
        run_openroad(TIMING_TCL, environment, log)
        with open(log) as handle:
            text = handle.read()
            found = re.search(r"^worst slack max (\S+)\n(?:.*\n)*?tns max (\S+)", text, re.M)
        if not found:
            raise InputError(f"{log}: no slack reported")
        ends = read_ends(environment["RC_ENDS"])
        if reference is None:
            reference = ends
            worst = sorted(ends, key=ends.get)[:arguments.worst]
            print(f"| {label} | {found.group(1)} | {found.group(2)} | |")
            continue
        differences = [ends[name] - reference[name] for name in worst if name in ends]
        mean = sum(differences) / len(differences)
        spread = (sum((value - mean) ** 2 for value in differences) / len(differences)) ** 0.5
        print(f"| {label} | {found.group(1)} | {found.group(2)} | {mean:+.3f} mean, {spread:.3f} spread "
              f"({len(differences)} endpoints) |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lengths", help="routed length per layer and vias per net (under openroad -python)")
    command.add_argument("--odb", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("estimate", help="the flow's estimates of a routed layout as SPEF")
    command.add_argument("--odb", required=True)
    command.add_argument("--sdc", default=os.path.join(ROOT, "flow", "constraints", "usrx_func.sdc"))
    command.add_argument("--rc", default=os.path.join(PLATFORM_DIR, "setRC.tcl"))
    command.add_argument("--liberty", nargs="*")
    command.add_argument("--layers", action="store_true", help="also the probe runs for the fit")
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare", help="each SPEF against sign-off's, and the fit of layer values")
    command.add_argument("--reference", required=True, help="sign-off's SPEF")
    command.add_argument("--spef", nargs="+", required=True, metavar="LABEL=PATH")
    command.add_argument("--lengths", help="table of routed lengths of the same layout")
    command.add_argument("--unit", help="folder of the probe runs")
    command.add_argument("--nets", choices=["all", "signal", "clock"], default="all")

    command = commands.add_parser("timing", help="setup at slow on each set of parasitics")
    command.add_argument("--odb", required=True)
    command.add_argument("--sdc", default=os.path.join(ROOT, "flow", "constraints", "usrx_func.sdc"))
    command.add_argument("--liberty", nargs="*")
    command.add_argument("--source", nargs="+", required=True,
                         metavar="LABEL=SPEF|LABEL=placement:RC|LABEL=global_routing:RC")
    command.add_argument("--worst", type=int, default=1000, help="endpoints compared, worst first")
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "lengths":
            write_lengths(arguments.odb, arguments.out)
        elif arguments.command == "estimate":
            estimate(arguments)
        elif arguments.command == "compare":
            compare(arguments)
        else:
            timing(arguments)
    except (InputError, OSError) as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
