"""Rules for the hand-off views that need no database: the Liberty reader,
the limits and arcs of the timing models, and the stand-alone hand-off SDC.
Used by scripts/check_views.py and by the unit tests in tests/views."""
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
