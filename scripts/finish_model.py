"""Finishes a timing model written by flow/timing_model.tcl.

Reads the two raw models of one mode and corner (inputs at 0 ps and at the
port limit) and the port limits of flow/handoff_sdc.tcl, and writes the
hand-off model:
- every setup and hold value is the larger of its values in the two raw
  models, so that a check holds for any input transition up to the limit
  (the arcs are single values at one transition);
- every other arc is taken from the model at the limit, and the largest
  difference between the two is written to the report;
- max_transition on every input: the transition that the SDC's driver gives
  at the pin, rounded up to 0.1 ps, and never above the Liberty limit of the
  first cells;
- max_capacitance on every output: the Liberty limit of the driving cell less
  the block's own capacitance on the net, and never above the largest load of
  the model's tables;
- no timing arc on the asynchronous inputs (the reset pins);
- VDD and VSS as pg_pins with a voltage map at the corner's voltage;
- cell_leakage_power: the block's leakage that flow/timing_model.tcl
  reported, in the library's leakage_power_unit.
Any line or group it does not expect stops it with an error.
"""
import argparse
import math
import re
import sys


class Fault(Exception):
    pass


PIN_OPEN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')
BUS_OPEN = re.compile(r'^(\s*)bus\("([^"]+)"\) \{$')
TIMING_OPEN = re.compile(r'^(\s*)timing\(\) \{$')
TABLE_OPEN = re.compile(r'^\s*(\w+)\((\w+)\) \{$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?;$')
VALUES = re.compile(r'^\s*values\("([^"]*)"\);$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);$')


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def parse_arcs(lines, path):
    """{(pin, related_pin, timing_type, table): [values]} and the pins with their directions."""
    arcs = {}
    directions = {}
    pin = None
    timing = None
    table = None
    depth_pin = None
    for number, line in enumerate(lines, 1):
        match = PIN_OPEN.match(line)
        if match:
            if pin is not None:
                raise Fault(f"{path}:{number}: pin inside pin {pin}")
            pin = match.group(2)
            depth_pin = len(match.group(1))
            continue
        if pin is None:
            continue
        if TIMING_OPEN.match(line):
            timing = {"related_pin": "", "timing_type": ""}
            continue
        if timing is not None:
            table_match = TABLE_OPEN.match(line)
            if table_match:
                table = table_match.group(1)
                continue
            if table is not None:
                values = VALUES.match(line)
                if values:
                    key = (pin, timing["related_pin"], timing["timing_type"], table)
                    if key in arcs:
                        raise Fault(f"{path}:{number}: arc {key} appears twice")
                    arcs[key] = [float(value) for value in values.group(1).split(",")]
                    continue
                if INDEX.match(line):
                    continue
                if line.strip() == "}":
                    table = None
                    continue
                raise Fault(f"{path}:{number}: not understood in a table: {line.strip()}")
            attribute = ATTRIBUTE.match(line)
            if attribute:
                timing[attribute.group(1)] = attribute.group(2)
                continue
            if line.strip() == "}":
                timing = None
                continue
            raise Fault(f"{path}:{number}: not understood in a timing group: {line.strip()}")
        attribute = ATTRIBUTE.match(line)
        if attribute:
            if attribute.group(1) == "direction":
                directions[pin] = attribute.group(2)
            continue
        if line.strip() == "}" and len(line) - len(line.lstrip()) == depth_pin:
            pin = None
            continue
        raise Fault(f"{path}:{number}: not understood in pin {pin}: {line.strip()}")
    return arcs, directions


def read_limits(path):
    inputs, outputs = {}, {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "input" and len(words) == 4:
            first = None if words[3] == "none" else float(words[3])
            inputs[words[1]] = (float(words[2]), first)
        elif words[0] == "output" and len(words) == 4:
            outputs[words[1]] = (float(words[2]), float(words[3]))
        else:
            raise Fault(f"{path}:{number}: not understood: {line}")
    if not inputs or not outputs:
        raise Fault(f"{path}: no inputs or no outputs")
    return inputs, outputs


def largest_load(lines, path):
    loads = []
    in_template = False
    for line in lines:
        if re.match(r"^\s*lu_table_template\(", line):
            in_template = True
        elif in_template:
            variable = re.match(r"^\s*variable_1\s*:\s*(\w+);$", line)
            if variable and variable.group(1) != "total_output_net_capacitance":
                raise Fault(f"{path}: a table template varies {variable.group(1)}")
            index = INDEX.match(line)
            if index:
                loads.append(max(float(value) for value in index.group(1).split(",")))
            if line.strip() == "}":
                in_template = False
    if not loads:
        raise Fault(f"{path}: no table template")
    return min(loads)


POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
LEAKAGE_UNIT = re.compile(r'^\s*leakage_power_unit\s*:\s*"?1(\w+)"?\s*;$')


def read_leakage(path):
    """The block's leakage in W from the report of flow/timing_model.tcl."""
    values = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("leakage_w", "standard_cells_w", "macros_w"):
            values[words[0]] = float(words[1])
    if "leakage_w" not in values or not values["leakage_w"] > 0:
        raise Fault(f"{path}: no positive leakage_w line")
    return values["leakage_w"]


def finish(args):
    limit_lines = read_lines(args.limit_model)
    sharp_lines = read_lines(args.sharp_model)
    limit_arcs, directions = parse_arcs(limit_lines, args.limit_model)
    sharp_arcs, sharp_directions = parse_arcs(sharp_lines, args.sharp_model)
    if set(limit_arcs) != set(sharp_arcs) or directions != sharp_directions:
        only = sorted(set(limit_arcs) ^ set(sharp_arcs))[:5]
        raise Fault(f"the two raw models have different pins or arcs, e.g. {only}")
    inputs, outputs = read_limits(args.limits)
    pins = {name for name, direction in directions.items() if name not in ("VDD", "VSS")}
    listed = set(inputs) | set(outputs)
    if pins != listed:
        raise Fault(f"the model's pins and the port limits differ: {sorted(pins ^ listed)[:5]}")
    for name in args.asynchronous:
        if name not in inputs:
            raise Fault(f"asynchronous input {name} is no input of the model")
    table_load = largest_load(limit_lines, args.limit_model)
    leakage = read_leakage(args.leakage)

    # Merged values and the differences between the two models.
    merged = {}
    largest = {}
    for key, values in limit_arcs.items():
        other = sharp_arcs[key]
        if len(other) != len(values):
            raise Fault(f"arc {key} has {len(values)} values at the limit and {len(other)} at 0 ps")
        kind = key[2]
        difference = max(abs(a - b) for a, b in zip(values, other))
        group = "check" if kind.startswith(("setup", "hold")) else "delay"
        if difference > largest.get(group, (-1.0, None))[0]:
            largest[group] = (difference, key)
        if group == "check":
            merged[key] = [max(a, b) for a, b in zip(values, other)]

    transition = {}
    for name, (slew, first) in inputs.items():
        value = math.ceil(slew * 10.0 - 1e-9) / 10.0
        if first is not None:
            value = min(value, first)
        transition[name] = value
    capacitance = {}
    for name, (driver, own) in outputs.items():
        value = math.floor((driver - own) * 100.0 + 1e-9) / 100.0
        if value <= 0:
            raise Fault(f"output {name}: the block's own {own} fF exceeds its driver's limit {driver} fF")
        capacitance[name] = min(value, table_load)

    # Rewrite the model at the limit.
    out = []
    pin = None
    timing = None
    table = None
    depth_pin = None
    removed = 0
    voltage = None
    leakage_unit = None
    cells = 0
    for line in limit_lines:
        unit = LEAKAGE_UNIT.match(line)
        if "leakage_power_unit" in line and pin is None:
            if not unit or unit.group(1) not in POWER_UNITS:
                raise Fault(f"not understood: {line.strip()}")
            leakage_unit = POWER_UNITS[unit.group(1)]
        if re.match(r'^  cell\s*\("?[\w$]+"?\)\s*\{$', line):
            cells += 1
            out.append(line)
            out.append("    cell_leakage_power : @LEAKAGE@;")
            continue
        nominal = re.match(r"^  nom_voltage\s*:\s*([0-9.]+);$", line)
        if nominal:
            voltage = nominal.group(1)
            out.append(line)
            out.append(f"  voltage_map (VDD, {voltage});")
            out.append("  voltage_map (VSS, 0.0);")
            continue
        match = PIN_OPEN.match(line)
        if match and pin is None:
            pin = match.group(2)
            depth_pin = len(match.group(1))
            if pin in ("VDD", "VSS"):
                indent = match.group(1)
                kind = "primary_power" if pin == "VDD" else "primary_ground"
                out.append(f'{indent}pg_pin("{pin}") {{')
                out.append(f"{indent}  voltage_name : {pin};")
                out.append(f"{indent}  pg_type : {kind};")
                pin = "supply:" + pin
                continue
            out.append(line)
            continue
        if pin is not None and pin.startswith("supply:"):
            if line.strip() == "}" and len(line) - len(line.lstrip()) == depth_pin:
                out.append(line)
                pin = None
            continue
        if pin is None:
            out.append(line)
            continue
        if TIMING_OPEN.match(line):
            timing = {"lines": [line], "related_pin": "", "timing_type": ""}
            continue
        if timing is not None:
            timing["lines"].append(line)
            table_match = TABLE_OPEN.match(line)
            if table_match:
                table = table_match.group(1)
                continue
            if table is not None:
                values = VALUES.match(line)
                if values:
                    key = (pin, timing["related_pin"], timing["timing_type"], table)
                    if key in merged:
                        indent = line[:len(line) - len(line.lstrip())]
                        text = ",".join(f"{value:.5f}" for value in merged[key])
                        timing["lines"][-1] = f'{indent}values("{text}");'
                elif line.strip() == "}":
                    table = None
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute:
                timing[attribute.group(1)] = attribute.group(2)
            elif line.strip() == "}":
                if pin in args.asynchronous:
                    removed += 1
                else:
                    out.extend(timing["lines"])
                timing = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and attribute.group(1) == "direction":
            out.append(line)
            indent = line[:len(line) - len(line.lstrip())]
            if pin in transition:
                out.append(f"{indent}max_transition : {transition[pin]:.1f};")
            elif pin in capacitance:
                out.append(f"{indent}max_capacitance : {capacitance[pin]:.2f};")
            else:
                raise Fault(f"pin {pin} has no limit")
            continue
        if line.strip() == "}" and len(line) - len(line.lstrip()) == depth_pin:
            pin = None
        out.append(line)
    if voltage is None:
        raise Fault("no nom_voltage in the model")
    if removed == 0:
        raise Fault(f"no timing group on {', '.join(args.asynchronous)} to remove")
    if cells != 1:
        raise Fault(f"{cells} cell groups in the model, expected one")
    text = "\n".join(out)
    # write_timing_model declares the unit; should it not, picowatts are declared.
    if leakage_unit is None:
        leakage_unit = POWER_UNITS["pW"]
        text = re.sub(r"^(  time_unit\s*:.*)$", r'\1\n  leakage_power_unit : 1pW;', text, count=1, flags=re.M)
        if "leakage_power_unit" not in text:
            raise Fault("no time_unit line to put leakage_power_unit after")
    text = text.replace("@LEAKAGE@", f"{leakage / leakage_unit:.1f}")
    for name in ("VDD", "VSS"):
        if f'pg_pin("{name}")' not in text:
            raise Fault(f"no {name} pin in the model")
    header = ("/* Hand-off timing model, written by scripts/finish_model.py from two models of "
              "write_timing_model (flow/timing_model.tcl); make views writes it again. */")
    with open(args.out, "w") as stream:
        stream.write(header + "\n" + text)

    with open(args.report, "w") as stream:
        stream.write(f"# {args.out}: made by scripts/finish_model.py\n")
        for group in ("check", "delay"):
            difference, key = largest.get(group, (0.0, None))
            stream.write(f"largest_{group}_difference_ps {difference:.3f} {' '.join(key) if key else '-'}\n")
        stream.write(f"cell_leakage_power_w {leakage:.6e} from {args.leakage}\n")
        stream.write(f"timing_groups_removed {removed} on {' '.join(args.asynchronous)}\n")
        stream.write(f"max_transition_ps {min(transition.values()):.1f} to {max(transition.values()):.1f} "
                     f"on {len(transition)} inputs\n")
        stream.write(f"max_capacitance_ff {min(capacitance.values()):.2f} to {max(capacitance.values()):.2f} "
                     f"on {len(capacitance)} outputs (table limit {table_load})\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-model", required=True)
    parser.add_argument("--sharp-model", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--asynchronous", nargs="+", required=True)
    parser.add_argument("--leakage", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        finish(args)
    except (Fault, OSError, ValueError) as error:
        print(f"finish_model: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
