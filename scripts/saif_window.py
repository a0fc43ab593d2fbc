"""Restate a Verilator SAIF file over its recording window, for one instance.

Verilator gives the time from zero as DURATION and counts the time before the
recording began as low, so a file opened late would read as nearly idle. It
also writes every top-level scope, packages included, which OpenSTA does not
read. Only the named instance and the pins of the instances in it are kept,
since OpenSTA takes activity from pins, and the internal nets of the cell
models (_NN_, and IQ for a flop's state) are left out. OpenSTA looks up an
instance by its name as the database holds it, with the brackets of a flat
name such as g_lane[0].u_icg escaped, so they are escaped here.
"""
import re
import sys

source, target, scope, window_ps = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
levels = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\)")
escaped = re.compile(r"(?<!\\)([\[\]])")
path = scope.split("/")

# SCOPE
header = []
body = []
stack = []
bits = 0
with open(source) as reader:
    for line in reader:
        text = line.strip()
        if not stack and not text.startswith("(INSTANCE"):
            if text.startswith("(DURATION "):
                text = f"(DURATION {window_ps})"
            if text != ")":
                header.append(text)
            continue
        inside = stack[: len(path)] == path
        if text.startswith("(INSTANCE "):
            stack.append(text.split()[1])
            if len(stack) > len(path) and stack[: len(path)] == path:
                body.append("(INSTANCE " + escaped.sub(r"\\\1", stack[-1]))
            elif stack == path:
                body.append(text)
        elif text == "(NET":
            stack.append("NET")
            if inside:
                body.append(text)
        elif text == ")":
            if inside:
                body.append(text)
            stack.pop()
        elif inside and stack[-1] == "NET":
            found = levels.search(text)
            if not found:
                sys.exit(f"saif_window: not understood: {text}")
            cell = len(stack) > len(path) + 1
            if cell and (text.startswith("(_") or text.startswith("(IQ")):
                continue
            high = int(found.group(2))
            if high > window_ps:
                sys.exit(f"saif_window: T1 {high} is longer than the window in {text}")
            body.append(text[: found.start()] + f"(T0 {window_ps - high}) (T1 {high})" + text[found.end():])
            bits += 1

if bits == 0:
    sys.exit(f"saif_window: no net of {scope} in {source}")

# RESTATED FILE
with open(target, "w") as writer:
    for text in header:
        writer.write(text + "\n")
    for name in path[:-1]:
        writer.write(f"(INSTANCE {name}\n")
    for text in body:
        writer.write(text + "\n")
    for name in path[:-1]:
        writer.write(")\n")
    writer.write(")\n")
print(f"saif_window: {bits} bits in {scope} over {window_ps} ps")
