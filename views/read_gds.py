import os
import re
import sys

import klayout.db as db

views_dir = sys.argv[1]
technology = f"{os.environ['FLOW_HOME']}/platforms/asap7/KLayout/asap7.lyt"
work_dir = f"{views_dir}/work"

with open(f"{work_dir}/outline.txt") as handle:
    outline = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in handle}

layout = db.Layout()
layout.read(f"{views_dir}/lpcb.gds")
tops = [cell.name for cell in layout.top_cells()]
failures = []
lines = []

if tops != ["lpcb"]:
    failures.append(f"top cells {tops}, lpcb expected")
top = layout.cell("lpcb")
box = top.dbbox() if top else db.DBox()
layers = [layout.get_info(index) for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

lines.append(f"lpcb.gds: top cell {', '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu} um")
lines.append(f"  bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
lines.append(f"  {len(layers)} layers drawn: {' '.join(str(info) for info in sorted(layers, key=lambda info: (info.layer, info.datatype)))}")
lines.append(f"  empty cells: {' '.join(empty) if empty else 'none'}")

# metal and cut shapes in the notch, by the kit's layer map
with open(technology) as handle:
    wiring = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"'[MV]\d(?:\.PIN)? : (\d+)/(\d+)'", handle.read())}
notch = db.DBox(*outline["notch"]).enlarged(-layout.dbu)
in_notch = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in wiring:
        continue
    shapes = top.begin_shapes_rec_overlapping(index, notch)
    while not shapes.at_end():
        in_notch[str(info)] = in_notch.get(str(info), 0) + 1
        shapes.next()
lines.append(f"  notch {' '.join(f'{value:g}' for value in outline['notch'])}: {sum(in_notch.values())} metal and cut shapes of {len(wiring)} layers")
if in_notch:
    failures.append(f"shapes in the notch {in_notch}")

die = outline["die"]
if any(abs(value - bound) > 1e-6 for value, bound in zip([box.left, box.bottom, box.right, box.top], die)):
    failures.append(f"bounding box is not the die {die}")
if not layers:
    failures.append("no layer is drawn")

with open(f"{work_dir}/read_back_gds.rpt", "w") as report:
    for line in lines + [f"FAIL {failure}" for failure in failures]:
        print(line)
        report.write(line + "\n")
sys.exit(1 if failures else 0)
