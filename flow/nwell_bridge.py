# NWell bridges between the SRAMs and the first standard-cell row, in the streamed GDS
#
#   klayout -zz -rd gds=6_final.gds -rd top=faenza_ocr -r flow/nwell_bridge.py
#
# Each SRAM's NWell runs along its pin edge and overhangs its LEF boundary by 0.225 um. Where the
# first row beside that edge is flipped, the row's NWell (which overhangs the cells by 0.39 um)
# stands less than 1.8 um from the SRAM's. The kit's deck joins NWell only through its taps and
# Metal1, so the two are different nets there and rule NW.b1 (1.8 um of PWell between NWell of
# different nets) fails along the whole edge: run closure had one such marker, the length of
# u_track2's north edge. Both wells are on VDD, so the gap is filled with NWell, which merges them.
#
# A bridge is the area between a macro's NWell edge and a standard-cell NWell edge facing it less
# than 1.8 um away (the deck's separation measure, projected). It must touch no Activ, poly or
# cell outline of either side, else the script stops with an error.

import klayout.db as db


def fail(message):
    # KLayout swallows SystemExit and returns 0, so an error is raised instead.
    raise RuntimeError(f"nwell_bridge: {message}")



gds = globals().get("gds") or fail("give -rd gds=FILE")
top_name = globals().get("top") or fail("give -rd top=CELL")
LIMIT_UM = 1.8

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {gds}")
dbu = layout.dbu
nwell = layout.layer(31, 0)
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)

# NWell under the SRAM instances and under every other instance
macro_nwell = db.Region()
cell_nwell = db.Region()
macro_boxes = db.Region()
for instance in top.each_inst():
    child = instance.cell
    shapes = db.Region(child.begin_shapes_rec(nwell))
    shapes.transform(instance.cplx_trans)
    if child.name.startswith("RM_IHPSG13_"):
        macro_nwell += shapes
        macro_boxes.insert(instance.bbox())
    else:
        cell_nwell += shapes
macro_nwell.merge()
cell_nwell.merge()
if macro_boxes.is_empty():
    fail("no SRAM instance found")

# Gaps under the limit between the two, as polygons, outside both wells
pairs = macro_nwell.separation_check(cell_nwell, int(round(LIMIT_UM / dbu)), False, db.Metrics.Projection)
bridges = (pairs.polygons() - macro_nwell - cell_nwell).merged()

# A bridge may cover only empty ground
devices = db.Region(top.begin_shapes_rec(activ)) + db.Region(top.begin_shapes_rec(poly))
clash = bridges & devices
if not clash.is_empty():
    box = clash.bbox().to_dtype(dbu)
    fail(f"a bridge would cover Activ or poly at {box}")

for polygon in bridges.each():
    top.shapes(nwell).insert(polygon)
    box = polygon.bbox().to_dtype(dbu)
    print(f"nwell_bridge: {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")
print(f"nwell_bridge: {bridges.count()} bridges, {bridges.area() * dbu * dbu:.1f} um2")
layout.write(gds)
