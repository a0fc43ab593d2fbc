#!/usr/bin/env python3

import argparse
import json
import re
import sys

DUT_SCOPE = "epq_tb.dut"
CLOCK_PORTS = ("core_clk", "apb_clk")
INDEX_SUFFIX = re.compile(r"(\[\d+\])+$")


class DutyError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="yosys JSON of the flattened RTL after proc")
    parser.add_argument("--log", required=True, help="log of the dump run")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True, help="register table (TSV)")
    parser.add_argument("--gates", required=True, help="clock gate table (TSV)")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--low-share", type=float, default=0.2)
    return parser.parse_args()


def bare(name):
    return name[1:] if name.startswith("\\") else name


def int_param(value):
    return int(value, 2) if isinstance(value, str) else int(value)


# WINDOW FROM THE LOG
def read_window(path):
    figures = {}
    last = ""
    try:
        with open(path) as log:
            for line in log:
                line = line.strip()
                match = re.match(r"FIGURE (traffic_start_ns|traffic_end_ns) (\d+)$", line)
                if match:
                    figures[match.group(1)] = int(match.group(2))
                if line and not line.startswith("- "):
                    last = line
    except OSError as error:
        raise DutyError(f"cannot read the log {path}: {error}")
    for key in ("traffic_start_ns", "traffic_end_ns"):
        if key not in figures:
            raise DutyError(f"{path} has no 'FIGURE {key}' line")
    if last != "BENCH PASS":
        raise DutyError(f"{path} does not end in BENCH PASS (last line: {last!r})")
    if figures["traffic_end_ns"] <= figures["traffic_start_ns"]:
        raise DutyError(f"{path}: traffic window is empty")
    return figures["traffic_start_ns"], figures["traffic_end_ns"]


# REGISTERS AND GATES FROM THE NETLIST
def read_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise DutyError(f"cannot read the netlist {path}: {error}")
    tops = [name for name, module in design["modules"].items()
            if int_param(module.get("attributes", {}).get("top", "0"))]
    if len(tops) != 1:
        raise DutyError(f"{path}: expected one top module, found {tops}")
    module = design["modules"][tops[0]]

    # Clock roots: the ports and the outputs of the gate wrappers.
    driver = {}
    for port in CLOCK_PORTS:
        if port not in module["ports"]:
            raise DutyError(f"{path}: no port {port}")
        driver[module["ports"][port]["bits"][0]] = ("port", port)
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "epq_clock_gate":
            continue
        name = bare(name)
        gates[name] = {"clk": cell["connections"]["clk"][0]}
        driver[cell["connections"]["gated_clk"][0]] = ("gate", name)

    def resolve(bit, seen=()):
        if bit not in driver:
            raise DutyError(f"{path}: a clock net is driven by neither a clock port nor a clock gate")
        kind, name = driver[bit]
        if kind == "port":
            return name, []
        if name in seen:
            raise DutyError(f"{path}: clock gate loop through {name}")
        port, chain = resolve(gates[name]["clk"], seen + (name,))
        return port, [name] + chain

    for name, gate in gates.items():
        gate["domain"], gate["chain"] = resolve(gate["clk"])
        if gate["domain"] != "core_clk":
            raise DutyError(f"{path}: clock gate {name} is on {gate['domain']}, only core_clk gates are counted")

    groups = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$mem_v2":
            group = bare(cell["parameters"]["MEMID"])
            bits = int_param(cell["parameters"]["WIDTH"]) * int_param(cell["parameters"]["SIZE"])
            ports = int_param(cell["parameters"]["WR_PORTS"])
            clocks = set(cell["connections"]["WR_CLK"][:ports])
        elif kind in ("$dff", "$dffe"):
            if not name.startswith("$driver$"):
                raise DutyError(f"{path}: register cell {name} is not named after its variable")
            group = INDEX_SUFFIX.sub("", name[len("$driver$"):])
            bits = len(cell["connections"]["Q"])
            clocks = {cell["connections"]["CLK"][0]}
        elif "dff" in kind or "latch" in kind or kind.startswith("$mem"):
            raise DutyError(f"{path}: storage cell {name} of type {kind} is not handled")
        else:
            continue
        if len(clocks) != 1:
            raise DutyError(f"{path}: {group} is written on more than one clock")
        domain, chain = resolve(clocks.pop())
        entry = groups.setdefault(group, {"bits": 0, "domain": domain, "chain": chain})
        if (entry["domain"], entry["chain"]) != (domain, chain):
            raise DutyError(f"{path}: parts of {group} sit on different clocks")
        entry["bits"] += bits
    if not groups:
        raise DutyError(f"{path}: no registers found")
    return groups, gates


# VCD HEADER
def read_header(handle, path):
    scopes = []
    variables = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, reference = int(words[2]), words[3], words[4]
            scope = ".".join(scopes)
            base = INDEX_SUFFIX.sub("", reference)
            variables.setdefault((scope, base), []).append((code, width))
        elif words[0] == "$timescale":
            unit = words[1] if len(words) > 2 else next(handle).split()[0]
            if unit != "1ps":
                raise DutyError(f"{path}: timescale {unit}, expected 1ps")
        elif words[0] == "$enddefinitions":
            return variables
    raise DutyError(f"{path}: no $enddefinitions, the dump is cut short or empty")


def lookup(variables, name, path):
    scope, _, base = name.rpartition(".")
    scope = DUT_SCOPE + ("." + scope if scope else "")
    found = variables.get((scope, base))
    if not found:
        raise DutyError(f"{path}: {name} is not in the dump")
    return found


# ACTIVITY
def measure(vcd_path, window, groups, gates):
    start_ps, end_ps = window[0] * 1000, window[1] * 1000
    try:
        handle = open(vcd_path)
    except OSError as error:
        raise DutyError(f"cannot read the dump {vcd_path}: {error}")
    with handle:
        variables = read_header(handle, vcd_path)

        clock_code = {port: lookup(variables, port, vcd_path)[0][0] for port in CLOCK_PORTS}
        for name, gate in gates.items():
            gate["enable_codes"] = [lookup(variables, f"{name}.{pin}", vcd_path)[0][0] for pin in ("enable", "scan_en")]
            gate["clock_code"] = lookup(variables, f"{name}.gated_clk", vcd_path)[0][0]
            gate.update(enabled=0, gated_edges=0)
        group_of_code = {}
        for name, group in groups.items():
            found = lookup(variables, name, vcd_path)
            group["dump_bits"] = sum(width for _, width in found)
            group["clock_code"] = gates[group["chain"][0]]["clock_code"] if group["chain"] else clock_code[group["domain"]]
            group.update(loads=0, changes_off_edge=0)
            for code, _ in found:
                group_of_code.setdefault(code, []).append(name)

        watched = set(group_of_code) | set(clock_code.values())
        for gate in gates.values():
            watched.update(gate["enable_codes"])
            watched.add(gate["clock_code"])
        value = {}
        edges = {port: 0 for port in CLOCK_PORTS}
        first_time = None
        last_time = None

        def settle(time, changes):
            rising = {code for code, new in changes.items() if new == "1" and value.get(code) == "0"}
            inside = start_ps <= time <= end_ps
            if inside:
                for port in CLOCK_PORTS:
                    if clock_code[port] in rising:
                        edges[port] += 1
                if clock_code["core_clk"] in rising:
                    for gate in gates.values():
                        if any(value.get(code) == "1" for code in gate["enable_codes"]):
                            gate["enabled"] += 1
                        if gate["clock_code"] in rising:
                            gate["gated_edges"] += 1
                touched = set()
                for code, new in changes.items():
                    if code in group_of_code and value.get(code) != new:
                        touched.update(group_of_code[code])
                for name in touched:
                    group = groups[name]
                    if group["clock_code"] in rising:
                        group["loads"] += 1
                    else:
                        group["changes_off_edge"] += 1
            value.update(changes)

        time = None
        changes = {}
        for line in handle:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                if time is not None:
                    settle(time, changes)
                time = int(line[1:])
                changes = {}
                if first_time is None:
                    first_time = time
                last_time = time
                continue
            words = line[1:].split()
            if head in "01xzXZ" and len(words) == 1:
                code, new = words[0], head
            elif head in "bBrR" and len(words) == 2:
                new, code = words
            else:
                raise DutyError(f"{vcd_path}: unparsed line {line.strip()!r}")
            if code in watched:
                changes[code] = new
        if time is not None:
            settle(time, changes)

    if first_time is None or first_time > start_ps or last_time < end_ps:
        raise DutyError(f"{vcd_path}: dump covers {first_time} to {last_time} ps, "
                        f"not the window {start_ps} to {end_ps} ps")
    if edges["core_clk"] == 0:
        raise DutyError(f"{vcd_path}: no core_clk edge in the window")
    return edges


# TABLES
def write_tables(args, window, edges, groups, gates):
    core_edges = edges["core_clk"]
    for name, group in groups.items():
        group["edges"] = edges[group["domain"]]
        group["share"] = group["loads"] / group["edges"] if group["edges"] else 0.0
        group["idle_bits"] = group["bits"] * (1.0 - group["share"])
    for name, gate in gates.items():
        gate["share"] = gate["enabled"] / core_edges
        gate["bits"] = sum(group["bits"] for group in groups.values() if name in group["chain"])

    order = sorted(groups, key=lambda name: (groups[name]["domain"] != "core_clk", bool(groups[name]["chain"]),
                                            -groups[name]["idle_bits"], name))
    with open(args.out, "w") as table:
        table.write("group\tbits\tclock\tgate\tedges\tloads\tload_share\tidle_bits\tgate_enable_share\n")
        for name in order:
            group = groups[name]
            gate = group["chain"][0] if group["chain"] else "-"
            gate_share = f"{gates[gate]['share']:.4f}" if group["chain"] else "-"
            table.write(f"{name}\t{group['bits']}\t{group['domain']}\t{gate}\t{group['edges']}\t{group['loads']}\t"
                        f"{group['share']:.4f}\t{group['idle_bits']:.1f}\t{gate_share}\n")
    with open(args.gates, "w") as table:
        table.write("gate\tclock\tupstream_gate\tedges\tenabled_edges\tenable_share\tregister_bits\n")
        for name in sorted(gates, key=lambda name: (gates[name]["share"], name)):
            gate = gates[name]
            upstream = gate["chain"][1] if len(gate["chain"]) > 1 else "-"
            table.write(f"{name}\t{gate['domain']}\t{upstream}\t{core_edges}\t{gate['enabled']}\t"
                        f"{gate['share']:.4f}\t{gate['bits']}\n")

    bare_core = [name for name in order if groups[name]["domain"] == "core_clk" and not groups[name]["chain"]]
    gated_core = [name for name in order if groups[name]["domain"] == "core_clk" and groups[name]["chain"]]
    apb = [name for name in order if groups[name]["domain"] == "apb_clk"]
    low = [name for name in bare_core if groups[name]["share"] < args.low_share]
    lines = [
        f"Workload window {window[0]} to {window[1]} ns: {edges['core_clk']} core_clk edges, {edges['apb_clk']} apb_clk edges.",
        f"{len(groups)} register groups, {sum(g['bits'] for g in groups.values())} bits: "
        f"{len(bare_core)} groups ({sum(groups[n]['bits'] for n in bare_core)} bits) on the bare core_clk, "
        f"{len(gated_core)} ({sum(groups[n]['bits'] for n in gated_core)} bits) behind a clock gate, "
        f"{len(apb)} ({sum(groups[n]['bits'] for n in apb)} bits) on apb_clk.",
        f"Bare core_clk bits loading in under {args.low_share:.0%} of edges: "
        f"{sum(groups[n]['bits'] for n in low)} in {len(low)} groups.",
        "",
        f"Candidates on the bare core_clk, by bits x (1 - load share), top {args.top}:",
        f"{'group':48} {'bits':>5} {'loads':>6} {'share':>7} {'idle bits':>9}",
    ]
    for name in bare_core[:args.top]:
        group = groups[name]
        lines.append(f"{name:48} {group['bits']:5} {group['loads']:6} {group['share']:7.4f} {group['idle_bits']:9.1f}")
    lines += ["", "Clock gates, by enable share:",
              f"{'gate':56} {'enabled':>7} {'share':>7} {'bits':>5}"]
    for name in sorted(gates, key=lambda name: (gates[name]["share"], name)):
        gate = gates[name]
        lines.append(f"{name:56} {gate['enabled']:7} {gate['share']:7.4f} {gate['bits']:5}")
    lines += ["", "apb_clk registers:", f"{'group':48} {'bits':>5} {'loads':>6} {'share':>7}"]
    for name in apb:
        group = groups[name]
        lines.append(f"{name:48} {group['bits']:5} {group['loads']:6} {group['share']:7.4f}")
    wider = [name for name in order if groups[name]["dump_bits"] != groups[name]["bits"]]
    if wider:
        lines += ["", "Groups whose dumped variable is wider than its register bits (only the register bits are counted):"]
        lines += [f"  {name}: {groups[name]['bits']} of {groups[name]['dump_bits']}" for name in wider]
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))


def main():
    args = parse_args()
    try:
        window = read_window(args.log)
        groups, gates = read_netlist(args.netlist)
        edges = measure(args.vcd, window, groups, gates)

        # Consistency of the dump with the netlist
        problems = []
        for name, gate in gates.items():
            if gate["enabled"] != gate["gated_edges"]:
                problems.append(f"gate {name}: enable high before {gate['enabled']} edges, "
                                f"but {gate['gated_edges']} gated edges")
        for name, group in groups.items():
            if group["changes_off_edge"]:
                problems.append(f"{name} changed {group['changes_off_edge']} times away from an edge of its clock")
            if group["dump_bits"] < group["bits"]:
                problems.append(f"{name}: {group['dump_bits']} bits in the dump, {group['bits']} register bits")
        if problems:
            raise DutyError("dump does not match the netlist:\n  " + "\n  ".join(problems))

        write_tables(args, window, edges, groups, gates)
    except DutyError as error:
        print(f"register_duty: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
