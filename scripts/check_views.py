# Runs in OpenROAD's Python (openroad -python), which provides odb.
import argparse
import os
import re
import sys

import odb

PG_TYPE = {"POWER": "primary_power", "GROUND": "primary_ground"}
BIT_NAME = re.compile(r"^(.+)\[(\d+)\]$")
STACK = [f"M{number}" for number in range(1, 8)]


sys.path.insert(0, os.path.dirname(os.path.abspath(globals().get("__file__", sys.argv[0]))))
from view_rules import (LEAKAGE_TOLERANCE, Miss, block_leakage, cell_leakages, check_leakage, check_model, check_sdc,  # noqa: E402
                        read_leakage_report, read_liberty)

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
KIT_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
SRAMS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256")


def split_bit(name):
    match = BIT_NAME.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_ports(bits):
    """Scalar ports and buses from {name: direction} of single bits."""
    scalars, buses = {}, {}
    for name, direction in bits.items():
        base, index = split_bit(name)
        if index is None:
            scalars[base] = direction
        else:
            buses.setdefault(base, {})[index] = direction
    return scalars, buses


# ROUTED DATABASE
def read_block(path):
    # odb aborts the interpreter on a missing file.
    if not os.path.isfile(path):
        raise Miss(f"{path}: no such file")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise Miss(f"{path}: cannot be read")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ports = {}
    supplies = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        kind = bterm.getSigType()
        if kind in PG_TYPE:
            supplies[name] = kind
            continue
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        ports[name] = {"direction": bterm.getIoType(), "shapes": shapes}

    straps = {}
    routed = {layer: [] for layer in STACK}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if layer in routed:
                    routed[layer].append(rect)
                if net.getName() in supplies and layer in ("M6", "M7") and box.getWireShapeType() == "STRIPE":
                    straps.setdefault(net.getName(), set()).add((layer,) + rect)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer in routed:
                    routed[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    # Cell and SRAM shapes are taken as their outlines, the SRAMs' on M1 to M4.
    counts = {}
    physical = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        counts[master.getName()] = counts.get(master.getName(), 0) + 1
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            physical.add(master.getName())
        box = inst.getBBox()
        layers = STACK[:4] if inst.getMaster().isBlock() else STACK[:1]
        for layer in layers:
            routed[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return {
        "dbu": dbu,
        "die": (die.xMin(), die.yMin(), die.xMax(), die.yMax()),
        "ports": ports,
        "supplies": supplies,
        "straps": straps,
        "routed": routed,
        "counts": counts,
        "physical": physical,
    }


def edges(rect, die):
    sides = []
    if rect[0] == die[0]:
        sides.append("west")
    if rect[2] == die[2]:
        sides.append("east")
    if rect[1] == die[1]:
        sides.append("south")
    if rect[3] == die[3]:
        sides.append("north")
    return "/".join(sides) or "inside"


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Miss(f"{path}: no module {top}")
    bits = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", match.group(1), re.M):
        direction = direction.upper()
        if msb:
            step = 1 if int(lsb) <= int(msb) else -1
            for index in range(int(lsb), int(msb) + step, step):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    if not bits:
        raise Miss(f"{path}: module {top} declares no ports")
    return bits


# LEF
def read_lef(path, top):
    text = open(path).read()
    match = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        raise Miss(f"{path}: no MACRO {top}")
    body = match.group(1)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not units or not size:
        raise Miss(f"{path}: no units or no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": read_shapes(pin_body, path, f"PIN {name}"),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = read_shapes(obstruction.group(1), path, "OBS") if obstruction else []
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obs": blocked}


def read_shapes(text, path, where):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            shapes.append((layer,) + tuple(float(value) for value in words[1:]))
        else:
            raise Miss(f"{path}: {where}: line not understood: {line.strip()}")
    return shapes


def liberty_ports(path, top):
    root = read_liberty(path)
    libraries = [node for node in root["children"] if node["group"] == "library"]
    if len(libraries) != 1:
        raise Miss(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {node["name"]: node["attributes"] for node in library["children"] if node["group"] == "type"}
    cells = [node for node in library["children"] if node["group"] == "cell" and node["name"] == top]
    if len(cells) != 1:
        raise Miss(f"{path}: no cell {top}")
    scalars, buses, pg_pins = {}, {}, {}
    for node in cells[0]["children"]:
        if node["group"] == "pin":
            scalars[node["name"]] = node["attributes"].get("direction", "").upper()
        elif node["group"] == "pg_pin":
            pg_pins[node["name"]] = node["attributes"].get("pg_type", "")
        elif node["group"] == "bus":
            type_name = node["attributes"].get("bus_type", "")
            if type_name not in types:
                raise Miss(f"{path}: bus {node['name']} has no type {type_name!r}")
            bus_type = types[type_name]
            bits = {}
            for child in node["children"]:
                if child["group"] == "pin":
                    base, index = split_bit(child["name"])
                    if base != node["name"] or index is None:
                        raise Miss(f"{path}: pin {child['name']} inside bus {node['name']}")
                    bits[index] = child["attributes"].get("direction", node["attributes"].get("direction", "")).upper()
            buses[node["name"]] = {
                "direction": node["attributes"].get("direction", "").upper(),
                "width": int(bus_type.get("bit_width", -1)),
                "from": int(bus_type.get("bit_from", -1)),
                "to": int(bus_type.get("bit_to", -1)),
                "bits": bits,
            }
    return scalars, buses, pg_pins


# LEAKAGE FROM THE KIT'S LIBERTY
def corner_libraries(folder, corner):
    """The Liberty files that the flow reads at a corner: the standard cells of
    the three flavours and the SRAM macros."""
    tag = CORNER_TAGS[corner]
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, release in KIT_GROUPS.items():
            stem = f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{release}.lib"
            found = [name for name in (stem, stem + ".gz") if os.path.isfile(os.path.join(folder, name))]
            if len(found) != 1:
                raise Miss(f"{folder}: {len(found)} Liberty files for {group} {vt} {tag}")
            paths.append(os.path.join(folder, found[0]))
    paths += [os.path.join(folder, f"{master}.lib") for master in SRAMS]
    return paths


def corner_leakage(folder, corner, block):
    """The block's leakage with every cell at the kit's state-averaged value,
    and that of the SRAM macros alone, in W."""
    leakages = {}
    for path in corner_libraries(folder, corner):
        for cell, value in cell_leakages(path).items():
            if cell in leakages:
                raise Miss(f"{path}: cell {cell} is in two Liberty files")
            leakages[cell] = value
    total, misses = block_leakage(block["counts"], block["physical"], leakages)
    macros = sum(count * leakages.get(master, 0.0) for master, count in block["counts"].items() if master in SRAMS)
    return total, macros, misses


def model_view(path):
    match = re.search(r"gherla_epq(_shift)?_(slow|typical|fast)\.lib$", path)
    if not match:
        raise Miss(f"{path}: no mode and corner in the file name")
    return "shift" if match.group(1) else "func", match.group(2)


def check_model_leakage(path, top, block, reports, averages):
    """The model's cell_leakage_power against the leakage that sta found on
    the hand-off netlist at the same mode and corner, within 1%. The kit's
    state-averaged sum bounds it as a sanity check: OpenSTA weights each
    leakage state by its probability and takes the cell's pins as
    independent, so it finds less than that sum, and never less than the
    macros alone."""
    mode, corner = model_view(path)
    report_path = reports.get((mode, corner))
    if report_path is None:
        raise Miss(f"{path}: no hand-off leakage report of {mode} at {corner}")
    report = read_leakage_report(report_path)
    misses, leakage = check_leakage(path, top, report["leakage_w"], report_path)
    placed = sum(count for master, count in block["counts"].items() if master not in block["physical"])
    if report.get("instances") != placed:
        misses.append(f"{report_path}: {report.get('instances')} instances, the database places {placed} "
                      f"besides fill and taps")
    average, macros, average_misses = averages[corner]
    if leakage is not None and not macros <= leakage <= average * (1 + LEAKAGE_TOLERANCE):
        misses.append(f"{path}: cell_leakage_power {leakage:.4e} W lies outside {macros:.4e} W (macros) "
                      f"to {average:.4e} W (every cell at its state-averaged leakage)")
    if leakage is not None:
        print(f"{path}: cell_leakage_power {leakage:.4e} W, hand-off sta {report['leakage_w']:.4e} W "
              f"({100 * (leakage / report['leakage_w'] - 1):+.3f}%), state-averaged {average:.4e} W "
              f"({100 * (leakage / average - 1):+.1f}%), macros {macros:.4e} W")
    return misses, leakage


# COMPARISONS
def compare_netlist(block, bits, path):
    misses = []
    expected = {name: port["direction"] for name, port in block["ports"].items()}
    for name in sorted(set(expected) - set(bits)):
        misses.append(f"{path}: port {name} of the database is missing")
    for name in sorted(set(bits) - set(expected)):
        misses.append(f"{path}: port {name} is not in the database")
    for name in sorted(set(bits) & set(expected)):
        if bits[name] != expected[name]:
            misses.append(f"{path}: port {name} is {bits[name]}, the database has {expected[name]}")
    return misses


def compare_lef(block, lef, path, feed_points):
    misses = []
    scale = block["dbu"]
    die = block["die"]
    size = (round(lef["size"][0] * scale), round(lef["size"][1] * scale))
    if size != (die[2] - die[0], die[3] - die[1]):
        misses.append(f"{path}: SIZE {lef['size'][0]} BY {lef['size'][1]} differs from the die")

    def to_dbu(shape):
        return (shape[0],) + tuple(round(value * scale) for value in shape[1:])

    pins = lef["pins"]
    expected = set(block["ports"]) | set(block["supplies"])
    for name in sorted(expected - set(pins)):
        misses.append(f"{path}: pin {name} is missing")
    for name in sorted(set(pins) - expected):
        misses.append(f"{path}: pin {name} is not a port of the database")

    for name in sorted(set(block["ports"]) & set(pins)):
        port, pin = block["ports"][name], pins[name]
        if pin["direction"] != port["direction"]:
            misses.append(f"{path}: pin {name} is {pin['direction']}, the database has {port['direction']}")
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            misses.append(f"{path}: pin {name} has USE {pin['use']}")
        lef_shapes = {to_dbu(shape) for shape in pin["shapes"]}
        db_layers = sorted({shape[0] for shape in port["shapes"]})
        lef_layers = sorted({shape[0] for shape in lef_shapes})
        db_sides = sorted({edges(shape[1:], die) for shape in port["shapes"]})
        lef_sides = sorted({edges(shape[1:], die) for shape in lef_shapes})
        if lef_layers != db_layers:
            misses.append(f"{path}: pin {name} on {','.join(lef_layers) or 'no layer'}, the database has {','.join(db_layers)}")
        if lef_sides != db_sides:
            misses.append(f"{path}: pin {name} on the {','.join(lef_sides) or 'no'} edge, the database has {','.join(db_sides)}")
        if lef_layers == db_layers and lef_sides == db_sides and lef_shapes != port["shapes"]:
            misses.append(f"{path}: pin {name} shapes differ from the database")

    for name in sorted(set(block["supplies"]) & set(pins)):
        kind, pin = block["supplies"][name], pins[name]
        if pin["use"] != kind or pin["direction"] != "INOUT":
            misses.append(f"{path}: pin {name} is {pin['direction']} USE {pin['use']}, expected INOUT USE {kind}")
        lef_shapes = {to_dbu(shape) for shape in pin["shapes"]}
        straps = block["straps"].get(name, set())
        for layer in ("M6", "M7"):
            on_layer = {shape for shape in straps if shape[0] == layer}
            if not on_layer:
                misses.append(f"{path}: the database has no {layer} strap of {name}")
            missing = on_layer - lef_shapes
            if missing:
                misses.append(f"{path}: pin {name} lacks {len(missing)} of {len(on_layer)} {layer} straps")
        extra = lef_shapes - straps
        if extra:
            misses.append(f"{path}: pin {name} has {len(extra)} shapes that are no M6 or M7 strap")
        for rail, layer, x, y in feed_points:
            if rail != name:
                continue
            point = (round(float(x) * scale), round(float(y) * scale))
            if not any(shape[0] == layer and shape[1] <= point[0] <= shape[3] and shape[2] <= point[1] <= shape[4]
                       for shape in lef_shapes):
                misses.append(f"{path}: feed point {rail} {layer} ({x}, {y}) is on no pin shape of {name}")

    blocked = {}
    for shape in lef["obs"]:
        blocked.setdefault(shape[0], []).append(to_dbu(shape)[1:])
    for layer in STACK:
        rects = blocked.get(layer, [])
        shapes = block["routed"][layer]
        outside = [shape for shape in shapes
                   if not any(rect[0] <= shape[0] and rect[1] <= shape[1] and shape[2] <= rect[2] and shape[3] <= rect[3]
                              for rect in rects)]
        if outside:
            misses.append(f"{path}: {len(outside)} of {len(shapes)} shapes on {layer} lie outside its obstructions")
    return misses


def compare_liberty(block, path, top):
    misses = []
    scalars, buses, pg_pins = liberty_ports(path, top)
    expected_scalars, expected_buses = group_ports(
        {name: port["direction"] for name, port in block["ports"].items()})
    supplies = block["supplies"]
    for name in sorted(set(expected_scalars) - set(scalars)):
        misses.append(f"{path}: pin {name} is missing")
    for name in sorted(set(scalars) - set(expected_scalars)):
        if name in supplies:
            misses.append(f"{path}: supply {name} is a signal pin, not a pg_pin")
        else:
            misses.append(f"{path}: pin {name} is not a port of the database")
    for name in sorted(set(scalars) & set(expected_scalars)):
        if scalars[name] != expected_scalars[name]:
            misses.append(f"{path}: pin {name} is {scalars[name]}, the database has {expected_scalars[name]}")
    for name in sorted(set(expected_buses) - set(buses)):
        misses.append(f"{path}: bus {name} is missing")
    for name in sorted(set(buses) - set(expected_buses)):
        misses.append(f"{path}: bus {name} is not a port of the database")
    for name in sorted(set(buses) & set(expected_buses)):
        bus, indexes = buses[name], expected_buses[name]
        high, low = max(indexes), min(indexes)
        if (bus["width"], bus["from"], bus["to"]) != (len(indexes), high, low):
            misses.append(f"{path}: bus {name} is [{bus['from']}:{bus['to']}] of width {bus['width']}, "
                          f"the database has [{high}:{low}] of width {len(indexes)}")
        directions = set(indexes.values())
        if len(directions) != 1 or bus["direction"] != directions.pop():
            misses.append(f"{path}: bus {name} is {bus['direction']}, the database differs")
        if set(bus["bits"]) != set(indexes):
            misses.append(f"{path}: bus {name} has bits {len(bus['bits'])}, the database {len(indexes)}")
        for index in sorted(set(bus["bits"]) & set(indexes)):
            if bus["bits"][index] != indexes[index]:
                misses.append(f"{path}: pin {name}[{index}] is {bus['bits'][index]}, the database has {indexes[index]}")
    for name, kind in sorted(supplies.items()):
        if name in pg_pins and pg_pins[name] != PG_TYPE[kind]:
            misses.append(f"{path}: pg_pin {name} is {pg_pins[name]}, expected {PG_TYPE[kind]}")
        elif name not in pg_pins and name not in scalars:
            misses.append(f"{path}: supply {name} is missing")
    for name in sorted(set(pg_pins) - set(supplies)):
        misses.append(f"{path}: pg_pin {name} is not a supply of the database")
    signal_pins = set(scalars) - set(supplies)
    return misses, len(signal_pins) + sum(len(bus["bits"]) for bus in buses.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--feed-points", required=True)
    parser.add_argument("--top", default="gherla_epq")
    parser.add_argument("--shift-liberty", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--asynchronous", nargs="+", required=True)
    parser.add_argument("--kit-liberty", required=True)
    parser.add_argument("--leakage-reports", nargs="+", required=True)
    args = parser.parse_args()

    misses = []
    try:
        block = read_block(args.db)
        signal_bits = len(block["ports"])
        supplies = ",".join(sorted(block["supplies"]))
        print(f"{args.db}: {signal_bits} signal bits, supplies {supplies}")
        if not block["ports"] or sorted(block["supplies"].values()) != ["GROUND", "POWER"]:
            misses.append(f"{args.db}: expected signal ports and one power and one ground port")

        bits = read_netlist(args.netlist, args.top)
        print(f"{args.netlist}: {len(bits)} port bits")
        misses += compare_netlist(block, bits, args.netlist)

        feed_points = [line.split() for line in open(args.feed_points) if line.strip()]
        if not feed_points or any(len(point) != 4 for point in feed_points):
            raise Miss(f"{args.feed_points}: no feed points or a line not understood")
        lef = read_lef(args.lef, args.top)
        print(f"{args.lef}: {len(lef['pins'])} pins, {len(lef['obs'])} obstruction rectangles, "
              f"{len(feed_points)} feed points")
        misses += compare_lef(block, lef, args.lef, feed_points)

        for path in args.liberty + args.shift_liberty:
            liberty_misses, count = compare_liberty(block, path, args.top)
            print(f"{path}: {count} signal pin bits")
            misses += liberty_misses
            model_misses, count = check_model(path, args.top, args.asynchronous, path in args.shift_liberty)
            print(f"{path}: limits on {count} signal pins, no arc on {', '.join(args.asynchronous)}"
                  + (", scan arcs" if path in args.shift_liberty else ""))
            misses += model_misses

        reports = {}
        for path in args.leakage_reports:
            match = re.search(r"handoff_leakage_(func|shift)_(slow|typical|fast)\.txt$", path)
            if not match:
                raise Miss(f"{path}: no mode and corner in the file name")
            reports[(match.group(1), match.group(2))] = path
        averages = {}
        physical = sum(block["counts"][master] for master in block["physical"])
        leakages = {}
        for path in args.liberty + args.shift_liberty:
            mode, corner = model_view(path)
            if corner not in averages:
                averages[corner] = corner_leakage(args.kit_liberty, corner, block)
                misses += [f"{corner}: {miss}" for miss in averages[corner][2]]
                print(f"{corner}: {averages[corner][0]:.4e} W state-averaged from the Liberty over "
                      f"{sum(block['counts'].values()) - physical} instances, {averages[corner][1]:.4e} W of it "
                      f"in the macros ({physical} fill and tap cells have no Liberty)")
            model_misses, leakage = check_model_leakage(path, args.top, block, reports, averages)
            misses += model_misses
            leakages[(mode, corner)] = leakage
        for corner in sorted(averages):
            func, shift = leakages.get(("func", corner)), leakages.get(("shift", corner))
            if func and shift and abs(shift / func - 1) > LEAKAGE_TOLERANCE:
                misses.append(f"{corner}: the func and shift models differ in leakage by more than 1% "
                              f"({func:.4e} W, {shift:.4e} W)")
    except (Miss, OSError) as error:
        misses.append(str(error))

    for path in args.sdc:
        try:
            sdc_misses, count = check_sdc(path)
            print(f"{path}: {count} commands")
            misses += sdc_misses
        except (Miss, OSError) as error:
            misses.append(str(error))

    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_views: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
