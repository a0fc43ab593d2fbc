"""Rules for the hand-off views that need no database: the Liberty reader,
the limits and arcs of the timing models, and the stand-alone hand-off SDC.
Used by scripts/check_views.py and by the unit tests in tests/views."""
import gzip
import re


class Miss(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<comment>/\*.*?\*/)"
    r"|(?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)"
    r"|(?P<close>\})"
    r"|(?P<complex>\w+\s*\([^)]*\)\s*;)"
    r"|(?P<simple>(?P<key>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]+?)\s*(?:;|\n|$))"
    r"|(?P<continuation>\\\n)"
    r")", re.S)


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    root = {"group": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise Miss(f"{path}:{line}: not understood: {text[position:position + 60].strip()}")
        position = match.end()
        if match.group("open"):
            node = {"group": match.group("group"), "name": match.group("args").strip().strip('"'),
                    "attributes": {}, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise Miss(f"{path}: unbalanced braces")
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("key")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise Miss(f"{path}: unbalanced braces")
    return root


# TIMING MODEL LIMITS AND ARCS
def model_pins(path, top):
    """{pin bit name: node} of the model's cell, bus members included."""
    root = read_liberty(path)
    libraries = [node for node in root["children"] if node["group"] == "library"]
    if len(libraries) != 1:
        raise Miss(f"{path}: {len(libraries)} library groups")
    cells = [node for node in libraries[0]["children"] if node["group"] == "cell" and node["name"] == top]
    if len(cells) != 1:
        raise Miss(f"{path}: no cell {top}")
    pins = {}
    for node in cells[0]["children"]:
        if node["group"] == "pin":
            pins[node["name"]] = (node, node["attributes"].get("direction", ""))
        elif node["group"] == "bus":
            for child in node["children"]:
                if child["group"] == "pin":
                    direction = child["attributes"].get("direction", node["attributes"].get("direction", ""))
                    pins[child["name"]] = (child, direction)
    return pins


def arcs_of(node):
    return [(child["attributes"].get("related_pin", ""), child["attributes"].get("timing_type", ""))
            for child in node["children"] if child["group"] == "timing"]


def positive(value):
    try:
        return float(value) > 0
    except ValueError:
        return False


def check_model(path, top, asynchronous, scan):
    """Limits on every signal pin, no arc on the asynchronous inputs, and in a
    shift model the scan-in, scan-out and scan-enable arcs."""
    misses = []
    pins = model_pins(path, top)
    signal = {name: item for name, item in pins.items() if name not in ("VDD", "VSS")}
    for name, (node, direction) in sorted(signal.items()):
        attributes = node["attributes"]
        if direction == "input" and not positive(attributes.get("max_transition", "")):
            misses.append(f"{path}: input {name} has no max_transition")
        if direction == "output" and not positive(attributes.get("max_capacitance", "")):
            misses.append(f"{path}: output {name} has no max_capacitance")
    for name in asynchronous:
        if name not in signal:
            misses.append(f"{path}: asynchronous input {name} is missing")
        elif arcs_of(signal[name][0]):
            kinds = sorted({kind for _, kind in arcs_of(signal[name][0])})
            misses.append(f"{path}: asynchronous input {name} has timing arcs ({', '.join(kinds)})")
    if scan:
        scan_in = sorted(name for name in signal if name.startswith("scan_in["))
        scan_out = sorted(name for name in signal if name.startswith("scan_out["))
        if not scan_in or not scan_out or "scan_en" not in signal:
            misses.append(f"{path}: scan_in, scan_out or scan_en is missing")
        for name in scan_in + ["scan_en"]:
            if name not in signal:
                continue
            kinds = {kind for _, kind in arcs_of(signal[name][0])}
            for needed in ("setup_rising", "hold_rising"):
                if needed not in kinds:
                    misses.append(f"{path}: {name} has no {needed} arc")
        for name in scan_out:
            kinds = {kind for _, kind in arcs_of(signal[name][0])}
            if "rising_edge" not in kinds:
                misses.append(f"{path}: {name} has no clock-to-output arc")
    return misses, len(signal)


# HAND-OFF SDC
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}
SDC_GETTERS = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list", "all_inputs",
    "all_outputs", "all_clocks", "all_registers",
}


def sdc_commands(path):
    """Logical lines of an SDC, continuations joined, comments left out."""
    commands = []
    pending = ""
    with open(path) as stream:
        text = stream.read()
    for number, line in enumerate(text.split("\n"), 1):
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text:
            commands.append((number, text))
    if pending:
        raise Miss(f"{path}: ends inside a continued line")
    return commands


def check_sdc_command(text):
    """Problems of one command: commands or getters outside the SDC set, and
    variables, which a file that stands alone cannot have."""
    problems = []
    braces = 0
    word = ""
    expect_command = True
    for character in text + " ":
        if braces:
            if character == "{":
                braces += 1
            elif character == "}":
                braces -= 1
            continue
        if character == "{":
            braces = 1
            continue
        if character == "$":
            problems.append("a variable")
        if character in " \t[]":
            if word and expect_command:
                allowed = SDC_GETTERS if expect_command == "getter" else SDC_COMMANDS
                if word not in allowed:
                    problems.append(f"command {word}")
                expect_command = False
            word = ""
            if character == "[":
                expect_command = "getter"
            continue
        if character == ";":
            problems.append("a second command on the line")
        word += character
    if braces:
        problems.append("unbalanced braces")
    return problems


def check_sdc(path):
    misses = []
    commands = sdc_commands(path)
    clocks = set()
    referenced = set()
    for number, text in commands:
        for problem in check_sdc_command(text):
            misses.append(f"{path}:{number}: {problem} (only SDC commands on the block's own objects may stand)")
        words = text.split()
        if words[0] == "create_clock" and "-name" in words:
            clocks.add(words[words.index("-name") + 1])
        if words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" in words:
            clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", text)
            if clock:
                referenced.add(clock.group(1))
    for clock in sorted(clocks - referenced):
        misses.append(f"{path}: no port delay of {clock} names its reference pin")
    if not clocks:
        misses.append(f"{path}: creates no clock")
    return misses, len(commands)


# LEAKAGE
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
LEAKAGE_TOLERANCE = 0.01
CELL_OPEN = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
LEAKAGE_OPEN = re.compile(r"^\s*leakage_power\s*\(\s*\)\s*\{")
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def power_unit(value, path):
    match = re.fullmatch(r"1(\w+)", value.strip())
    if not match or match.group(1) not in POWER_UNITS:
        raise Miss(f"{path}: leakage_power_unit {value!r} not understood")
    return POWER_UNITS[match.group(1)]


def cell_leakages(path):
    """{cell: leakage in W} of one Liberty file. A cell's leakage is the sum of
    its leakage_power groups without a when condition, which the kit gives as
    the mean over the input states, or else its cell_leakage_power."""
    opener = gzip.open if path.endswith(".gz") else open
    unit = None
    cells = {}
    cell = None
    depth = 0
    cell_depth = None
    group = None
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream, 1):
            simple = SIMPLE.match(line)
            if cell is None:
                match = CELL_OPEN.match(line)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    cells[cell] = {"unconditional": [], "cell": None}
                elif simple and simple.group(1) == "leakage_power_unit":
                    unit = power_unit(simple.group(2), path)
            elif group is not None:
                if simple:
                    group[simple.group(1)] = simple.group(2)
            elif LEAKAGE_OPEN.match(line):
                group = {}
                group_depth = depth
            elif simple and simple.group(1) == "cell_leakage_power":
                cells[cell]["cell"] = float(simple.group(2))
            depth += line.count("{") - line.count("}")
            if group is not None and depth == group_depth:
                if "value" not in group:
                    raise Miss(f"{path}:{number}: leakage_power of {cell} without a value")
                if "when" not in group:
                    cells[cell]["unconditional"].append(float(group["value"]))
                group = None
            if cell is not None and depth == cell_depth:
                cell = None
    if unit is None:
        raise Miss(f"{path}: no leakage_power_unit")
    leakages = {}
    for name, found in cells.items():
        if found["unconditional"]:
            leakages[name] = sum(found["unconditional"]) * unit
        elif found["cell"] is not None:
            leakages[name] = found["cell"] * unit
    return leakages


def block_leakage(counts, physical, leakages):
    """The block's leakage in W from {master: instances} and {cell: W}.
    Masters in physical (fill and taps, which the kit has no Liberty for)
    add nothing; any other master without a leakage is a miss."""
    total = 0.0
    misses = []
    for master, count in sorted(counts.items()):
        if master in leakages:
            total += count * leakages[master]
        elif master not in physical:
            misses.append(f"master {master} ({count} instances) has no leakage in the corner's Liberty")
    return total, misses


def read_leakage_report(path):
    """{key: value} of a leakage report (leakage_w, macros_w, instances)."""
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise Miss(f"{path}:{number}: not understood: {line.strip()}")
            try:
                values[words[0]] = float(words[1])
            except ValueError:
                raise Miss(f"{path}:{number}: not understood: {line.strip()}")
    if "leakage_w" not in values:
        raise Miss(f"{path}: no leakage_w line")
    return values


def check_leakage(path, top, expected, source):
    """cell_leakage_power of the model's cell, in W, against a figure found
    apart from the model's writer (source names it)."""
    root = read_liberty(path)
    libraries = [node for node in root["children"] if node["group"] == "library"]
    if len(libraries) != 1:
        raise Miss(f"{path}: {len(libraries)} library groups")
    cells = [node for node in libraries[0]["children"] if node["group"] == "cell" and node["name"] == top]
    if len(cells) != 1:
        raise Miss(f"{path}: no cell {top}")
    value = cells[0]["attributes"].get("cell_leakage_power")
    if value is None:
        return [f"{path}: cell {top} has no cell_leakage_power"], None
    unit = libraries[0]["attributes"].get("leakage_power_unit")
    if unit is None:
        return [f"{path}: no leakage_power_unit"], None
    try:
        leakage = float(value) * power_unit(unit, path)
    except ValueError:
        return [f"{path}: cell_leakage_power {value!r} is no number"], None
    if not leakage > 0:
        return [f"{path}: cell_leakage_power {value} is not positive"], leakage
    if not expected > 0:
        return [f"{path}: the leakage from {source} is {expected} W"], leakage
    error = leakage / expected - 1.0
    if abs(error) > LEAKAGE_TOLERANCE:
        return [f"{path}: cell_leakage_power {leakage:.4e} W is {100 * error:+.2f}% from {expected:.4e} W "
                f"from {source} (limit {100 * LEAKAGE_TOLERANCE:.0f}%)"], leakage
    return [], leakage
