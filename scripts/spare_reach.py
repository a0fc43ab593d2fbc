import collections
import os
import re
import sys

import numpy
import odb

AIM_UM = 25.0
KINDS = ["inv", "invs", "buf", "bufs", "nand2", "nor2", "aoi21", "oai21", "xnor2", "flop"]
SPARE = re.compile(r"^spare_c(\d+)_(?:(tielo|tiehi)|([a-z0-9]+)_\d+)$")
OTHER_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def fail(message):
    print(f"spare reach: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# SPARES
# A spare is free while every input is on its cluster's low tie and its
# output drives nothing. A spare flop's clock is on the core_clk tree.
clusters = collections.defaultdict(list)
free = collections.defaultdict(list)
spare_count = collections.Counter()
revision_partners = 0
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_revision"):
        revision_partners += 1
        continue
    match = SPARE.match(name)
    if not match:
        if name.startswith("spare_"):
            fail(f"{name} does not follow the spare naming")
        continue
    cluster, kind = int(match.group(1)), match.group(2) or match.group(3)
    clusters[cluster].append(inst)
    spare_count[kind] += 1
    if kind in ("tielo", "tiehi"):
        continue
    low = block.findNet(f"spare_c{cluster:02d}_low")
    is_free = low is not None
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT" and mterm.getName() != "CLK" and iterm.getNet() != low:
            is_free = False
        if mterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            is_free = False
    if is_free:
        free[kind].append(centre(inst))
if not clusters:
    fail("no spare cells in the database")

# SPARES AS PLACED AT THE FLOORPLAN
# Every spare must still stand where the floorplan fixed it, with its master
# and orientation, or the figures below would describe another base.
faults = []
if os.environ.get("FLOORPLAN_DB"):
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, os.environ["FLOORPLAN_DB"])
    start = {}
    for inst in start_db.getChip().getBlock().getInsts():
        if inst.getName().startswith("spare_"):
            start[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
    now = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            now[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
            if inst.getPlacementStatus() != "FIRM":
                faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not FIRM")
    for name in sorted(set(start) | set(now)):
        if name not in now:
            faults.append(f"{name} was removed")
        elif name not in start:
            faults.append(f"{name} was added after the floorplan")
        elif start[name] != now[name]:
            faults.append(f"{name} changed from {start[name]} to {now[name]}")

full_clusters = []
for cluster, insts in sorted(clusters.items()):
    kinds = collections.Counter(SPARE.match(i.getName()).group(2) or SPARE.match(i.getName()).group(3) for i in insts)
    if all(kinds[k] for k in KINDS):
        points = [centre(i) for i in insts]
        full_clusters.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))

# UNITS
# Only registers and macros keep their module's name in the flat netlist, so
# each gate takes the unit of the nearest register or macro input that it
# feeds, by a breadth-first search backwards from those inputs.
def unit_of(name):
    parts = name.replace("\\", "").split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: index + 1])
    return None


def is_sequential(master):
    return master.getType() == "BLOCK" or master.getName().startswith(("SDF", "DFF", "ICG", "DHL", "DLL"))


logic = []
label = {}
queue = collections.deque()
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.getType() in OTHER_TYPES or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if name.startswith("spare_"):
        continue
    if master.getType() != "BLOCK":
        logic.append(inst)
    if is_sequential(master):
        unit = unit_of(name) or "(top)"
        label[name] = unit
        queue.append(inst)

while queue:
    inst = queue.popleft()
    unit = label[inst.getName()]
    for iterm in inst.getITerms():
        if iterm.getMTerm().getIoType() != "INPUT" or iterm.getMTerm().getName() in ("CLK", "GCLK"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for driver in net.getITerms():
            if driver.getMTerm().getIoType() != "OUTPUT":
                continue
            source = driver.getInst()
            if source.getName() in label or is_sequential(source.getMaster()):
                continue
            if source.getName().startswith("spare_"):
                continue
            label[source.getName()] = unit
            queue.append(source)

# DISTANCES
positions = numpy.array([centre(i) for i in logic])
units = [label.get(i.getName(), "(clock tree and ports)") for i in logic]


def nearest(targets):
    if not targets:
        return numpy.full(len(positions), numpy.inf)
    target = numpy.array(targets)
    best = numpy.full(len(positions), numpy.inf)
    for start in range(0, len(target), 64):
        chunk = target[start:start + 64]
        distance = numpy.hypot(positions[:, None, 0] - chunk[None, :, 0], positions[:, None, 1] - chunk[None, :, 1])
        best = numpy.minimum(best, distance.min(axis=1))
    return best


to_cluster = nearest(full_clusters)
to_kind = {kind: nearest(free[kind]) for kind in KINDS}

# REPORT
macros = [i for i in block.getInsts() if i.getMaster().getType() == "BLOCK"]
taps = [i for i in block.getInsts() if i.getMaster().getName().startswith("TAPCELL")]
spares = [i for i in block.getInsts() if i.getName().startswith("spare_")]
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu


def area(insts):
    return sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts) / dbu / dbu


macro_area = area(macros)
placed = len(logic) + len(taps) + len(macros) + len(spares)
lines = []
lines.append(f"database: {os.environ['CHECK_DB']}")
lines.append(f"clusters: {len(clusters)} ({len(full_clusters)} with every kind free)")
lines.append("spares by kind: " + ", ".join(f"{k} {spare_count[k]}" for k in KINDS + ["tielo", "tiehi"])
             + f", revision partners {revision_partners}")
lines.append(f"spare cells: {len(spares)}, {100.0 * len(spares) / (len(logic) + len(spares)):.2f}% of the standard cells"
             f" (taps and fill not counted)")
lines.append(f"placed instances: {placed} with the spares, {placed - len(spares)} without"
             f" ({len(logic)} logic cells, {len(taps)} taps, {len(macros)} macros; fill not counted)")
utilization = 100.0 * (area(logic) + area(spares) + macro_area) / core_area
utilization_bare = 100.0 * (area(logic) + macro_area) / core_area
lines.append(f"utilization: {utilization:.2f}% with the spares, {utilization_bare:.2f}% without"
             f" (logic cells and macros over the core, taps and fill not counted)")
lines.append("")
lines.append(f"distance from each logic cell to the nearest cluster with every kind free, and to the nearest free"
             f" spare of each kind (um, centre to centre; worst and 95th percentile)")
header = f"{'unit':34s} {'cells':>6s} {'cluster':>13s}" + "".join(f" {k:>11s}" for k in KINDS)
lines.append(header)
groups = collections.defaultdict(list)
for index, unit in enumerate(units):
    groups[unit].append(index)
groups["(all)"] = list(range(len(units)))


def figure(values):
    return f"{values.max():5.1f}/{numpy.percentile(values, 95):5.1f}"


for unit in sorted(groups, key=lambda u: (u == "(all)", u)):
    index = numpy.array(groups[unit])
    row = f"{unit:34s} {len(index):6d} {figure(to_cluster[index]):>13s}"
    row += "".join(f" {figure(to_kind[k][index]):>11s}" for k in KINDS)
    lines.append(row)

lines.append("")
beyond = numpy.nonzero(to_cluster > AIM_UM)[0]
if len(beyond):
    xs = positions[beyond, 0]
    ys = positions[beyond, 1]
    lines.append(f"cells beyond {AIM_UM:.0f} um of a full cluster: {len(beyond)}, worst {to_cluster[beyond].max():.1f} um")
    cells = collections.Counter((int(x // 20) * 20, int(y // 20) * 20) for x, y in zip(xs, ys))
    for (x, y), count in sorted(cells.items()):
        worst = to_cluster[beyond][(xs // 20 * 20 == x) & (ys // 20 * 20 == y)].max()
        lines.append(f"  x {x:3d}-{x + 20:3d} um, y {y:3d}-{y + 20:3d} um: {count} cells, worst {worst:.1f} um")
if os.environ.get("FLOORPLAN_DB"):
    lines.append(f"spares against {os.environ['FLOORPLAN_DB']}: {len(faults)} moved, resized, turned or removed")
    lines.extend(f"  {fault}" for fault in faults[:20])
verdict = "PASS" if len(beyond) == 0 else "MISS"
lines.append(f"{verdict} reach: worst {to_cluster.max():.1f} um, 95th percentile {numpy.percentile(to_cluster, 95):.1f} um,"
             f" aim {AIM_UM:.0f} um")

text = "\n".join(lines) + "\n"
with open(os.environ["REACH_REPORT"], "w") as handle:
    handle.write(text)
print(text, end="")
if faults:
    fail(f"{len(faults)} spares differ from the floorplan")
