#!/usr/bin/env python3
"""Usage: decode_nets.py NETLIST [LIBERTY_DIR]

Prints the register-file nets that eco/trial/changes.txt names. Net names
change with every build, so each net is found by its response to random
register values, biased towards accesses to EVENTS.
"""
import gzip
import os
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
ADDR_EVENTS = 0x005
MAPPED = [0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x007, 0x008, 0x010, 0x014, 0x015, 0x016, 0x017,
          0x020] + list(range(0x028, 0x030))
FLOP_PREFIXES = ("SDFH", "DFFH")
BLACK_BOXES = ("fakeram", "ICG")


# LIBERTY FUNCTIONS
def liberty_functions(folder):
    functions = {}
    for name in sorted(os.listdir(folder)):
        if "_TT_" not in name or "SRAM" in name or not re.search(r"\.lib(\.gz)?$", name):
            continue
        path = os.path.join(folder, name)
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    function = function.strip()
    if function == "1":
        return "MASK"
    if function == "0":
        return "0"
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# NETLIST
def read_netlist(path):
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read(), flags=re.S)
    body = text[text.index(");") + 2:]
    instances = {}
    inputs = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "output")):
            continue
        if statement.startswith("endmodule"):
            break
        match = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if match:
            name = match.group(4)
            if match.group(1):
                inputs += [f"{name}[{bit}]" for bit in range(int(match.group(3)), int(match.group(2)) + 1)]
            else:
                inputs.append(name)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"unparsed netlist statement: {statement[:120]}")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), connections)
    return instances, inputs


# SIMULATION
def simulate(instances, functions, values):
    gates = {}
    for name, (cell, connections) in instances.items():
        if cell.startswith(FLOP_PREFIXES + BLACK_BOXES):
            continue
        cell_functions = functions.get(cell)
        if not cell_functions:
            raise SystemExit(f"no Liberty function for {cell} ({name})")
        for pin, function in cell_functions.items():
            if pin in connections:
                inputs = {p: n for p, n in connections.items() if p not in cell_functions}
                gates[connections[pin]] = (name, pin, compile(python_expression(function), cell, "eval"), inputs)

    done = set(values)
    order = []
    for net in gates:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if expanded:
                done.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            for source in gates[current][3].values():
                if source in gates and source not in done:
                    stack.append((source, False))

    for net in order:
        environment = {"MASK": MASK}
        for pin, source in gates[net][3].items():
            if source == "1'b0":
                environment[pin] = 0
            elif source == "1'b1":
                environment[pin] = MASK
            else:
                environment[pin] = values.setdefault(source, random.getrandbits(WIDTH))
        values[net] = eval(gates[net][2], {}, environment) & MASK
    return gates


def biased(probability):
    word = 0
    for bit in range(WIDTH):
        if random.random() < probability:
            word |= 1 << bit
    return word


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    netlist = sys.argv[1]
    folder = sys.argv[2] if len(sys.argv) > 2 else os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    random.seed(1)
    functions = liberty_functions(folder)
    instances, inputs = read_netlist(netlist)

    registers = {}
    for name, (cell, connections) in instances.items():
        if cell.startswith(FLOP_PREFIXES) and "QN" in connections:
            registers[name.split("$")[0]] = (name, connections)

    # STIMULUS
    values = {}
    state = {}

    def set_register(register, word):
        if register not in registers:
            raise SystemExit(f"no register {register} in {netlist}")
        state[register] = word & MASK
        values[registers[register][1]["QN"]] = ~word & MASK

    for register in registers:
        set_register(register, random.getrandbits(WIDTH))
    for port in inputs:
        values[port] = random.getrandbits(WIDTH)

    address_bits = [0] * 10
    for bit in range(WIDTH):
        draw = random.random()
        if draw < 0.4:
            address = ADDR_EVENTS
        elif draw < 0.85:
            address = random.choice(MAPPED)
        else:
            address = random.getrandbits(10)
        for index in range(10):
            if address >> index & 1:
                address_bits[index] |= 1 << bit
    for index in range(10):
        set_register(f"u_regfile.access_addr_q[{index}]", address_bits[index])
    set_register("u_core_reset.u_sync.q", biased(0.9))
    set_register("u_core_reset.rst_logic", biased(0.1))
    set_register("u_core_reset.port_hold_q", biased(0.1))
    set_register("u_regfile.access_stale_q", biased(0.2))
    set_register("u_regfile.access_write_q", biased(0.5))

    gates = simulate(instances, functions, values)

    # WANTED FUNCTIONS
    hit_events = MASK
    for index in range(10):
        word = state[f"u_regfile.access_addr_q[{index}]"]
        hit_events &= word if ADDR_EVENTS >> index & 1 else ~word
    rst_port = ~state["u_core_reset.u_sync.q"] | state["u_core_reset.rst_logic"] | state["u_core_reset.port_hold_q"]
    execute = state["u_regfile.state_q[2]"] & ~rst_port
    events_write = execute & ~state["u_regfile.access_stale_q"] & state["u_regfile.access_write_q"] & hit_events
    events_page = MASK
    for index in range(2, 10):
        word = state[f"u_regfile.access_addr_q[{index}]"]
        events_page &= word if ADDR_EVENTS >> index & 1 else ~word
    events_word = state["u_regfile.access_addr_q[0]"] & ~state["u_regfile.access_addr_q[1]"]
    wanted = {
        "events_write_n": ~events_write & MASK,
        "events_page": events_page & MASK,
        "events_word": events_word & MASK,
        "rst_port": rst_port & MASK,
    }

    by_response = {}
    for net in gates:
        by_response.setdefault(values[net], []).append(net)
    failed = False
    for label, response in wanted.items():
        found = [(net, "") for net in by_response.get(response, [])]
        found += [(net, "inverted") for net in by_response.get(~response & MASK, [])]
        if not found:
            print(f"{label}: no net found")
            failed = True
        for net, polarity in found:
            driver = gates[net]
            print(f"{label}: {net} {polarity}".rstrip() + f"  ({instances[driver[0]][0]} {driver[0]}/{driver[1]})")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
