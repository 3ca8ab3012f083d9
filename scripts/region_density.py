# Placement density of the floorplan regions, from the macro positions of a placed database
import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--max-pipeline", type=float, default=0.65)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def box_of(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"REGIONS FAIL no instance {name}")
    return inst.getBBox()


core = block.getCoreArea()
tracks = [box_of(f"u_track{lane}.u_macro") for lane in range(4)]
buffers = [box_of(f"u_buffer{lane}.u_macro") for lane in range(4)]
east = max(box.xMax() for box in tracks)
west = min(box.xMin() for box in tracks)

# Each pipeline's region is its sandwich plus the open strip beside it: east of the track memory
# column, or between the two macro columns when the column stands against the east edge.
if core.xMax() - east > west - max(box.xMax() for box in buffers):
    strip = (east, core.xMax())
else:
    strip = (max(box.xMax() for box in buffers), west)

# regions as (x0, y0, x1, y1) in database units
regions = {
    "pipeline 0 sandwich": (west, tracks[0].yMax(), east, tracks[1].yMin()),
    "pipeline 0 strip": (strip[0], core.yMin(), strip[1], tracks[1].yMax()),
    "middle band": (core.xMin(), tracks[1].yMax(), core.xMax(), tracks[2].yMin()),
    "pipeline 1 sandwich": (west, tracks[2].yMax(), east, tracks[3].yMin()),
    "pipeline 1 strip": (strip[0], tracks[2].yMin(), strip[1], core.yMax()),
}

# macro and blockage area inside each region is not free
obstacles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
obstacles += [blockage.getBBox() for blockage in block.getBlockages()]


def overlap(region, box):
    x0 = max(region[0], box.xMin())
    y0 = max(region[1], box.yMin())
    x1 = min(region[2], box.xMax())
    y1 = min(region[3], box.yMax())
    return max(0, x1 - x0) * max(0, y1 - y0)


cell_area = {name: 0 for name in regions}
pipe_area = {name: [0, 0] for name in regions}
pipe_total = [0, 0]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_decap"):
        continue
    box = inst.getBBox()
    area = box.getDX() * box.getDY()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    owner = None
    for pipe in (0, 1):
        if inst.getName().startswith(f"u_carrier_pipe{pipe}."):
            owner = pipe
            pipe_total[pipe] += area
    for name, region in regions.items():
        if region[0] <= x < region[2] and region[1] <= y < region[3]:
            cell_area[name] += area
            if owner is not None:
                pipe_area[name][owner] += area

failed = False
print(f"{'region':24s} {'free um2':>12s} {'cells um2':>12s} {'density':>8s} {'pipe 0 %':>9s} {'pipe 1 %':>9s}")
for name, region in regions.items():
    total = (region[2] - region[0]) * (region[3] - region[1])
    free = total - sum(overlap(region, box) for box in obstacles)
    if free <= 0:
        print(f"{name:24s} has no free area")
        failed = True
        continue
    density = cell_area[name] / free
    shares = [100.0 * pipe_area[name][pipe] / pipe_total[pipe] if pipe_total[pipe] else 0.0 for pipe in (0, 1)]
    print(f"{name:24s} {free / scale**2:12.0f} {cell_area[name] / scale**2:12.0f} {density:8.3f} {shares[0]:9.1f} {shares[1]:9.1f}")
    if name.startswith("pipeline") and density > args.max_pipeline:
        failed = True

if not all(pipe_total):
    print("REGIONS FAIL no carrier pipeline cells found")
    sys.exit(1)
print("REGIONS FAIL" if failed else "REGIONS PASS")
sys.exit(1 if failed else 0)
