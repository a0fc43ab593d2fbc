# Reach of release-5's logic cells (CHECK_DB) to the clusters of another floorplan (CLUSTER_DB),
# with spare_reach.py's cell filter and centroid rule.
import collections, os, re, numpy, odb
SPARE = re.compile(r"^spare_c(\d+)_(?:(tielo|tiehi)|([a-z0-9]+)_\d+)$")
OTHER_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
def load(path):
    db = odb.dbDatabase.create(); odb.read_db(db, path); return db.getChip().getBlock()
logic_block = load(os.environ["CHECK_DB"]); cluster_block = load(os.environ["CLUSTER_DB"])
dbu = logic_block.getDbUnitsPerMicron()
def centre(inst):
    b = inst.getBBox(); return ((b.xMin() + b.xMax()) / 2 / dbu, (b.yMin() + b.yMax()) / 2 / dbu)
clusters = collections.defaultdict(list)
for inst in cluster_block.getInsts():
    m = SPARE.match(inst.getName())
    if m:
        clusters[int(m.group(1))].append(centre(inst))
full = numpy.array([numpy.mean(points, axis=0) for _, points in sorted(clusters.items()) if len(points) == 14])
logic = []
for inst in logic_block.getInsts():
    master = inst.getMaster()
    if master.getType() in OTHER_TYPES or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if inst.getName().startswith("spare_") or master.getType() == "BLOCK":
        continue
    logic.append(inst)
pos = numpy.array([centre(i) for i in logic])
dist = numpy.hypot(pos[:, None, 0] - full[None, :, 0], pos[:, None, 1] - full[None, :, 1]).min(axis=1)
print(f"cluster db {os.environ['CLUSTER_DB']}: {len(clusters)} clusters, {len(full)} of 14 cells")
print(f"logic cells {len(logic)}: worst {dist.max():.1f} um, 95th percentile {numpy.percentile(dist, 95):.1f} um, beyond 25 um {int((dist > 25).sum())}")
order = numpy.argsort(-dist)[:8]
for i in order:
    print(f"  {logic[i].getName():60s} ({pos[i,0]:6.1f}, {pos[i,1]:6.1f}) {dist[i]:.1f} um")
