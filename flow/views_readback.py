# read-back of the GDS: klayout -zz -rd gds=FILE -rd design_name=NAME -rd die="W H" -r views_readback.py

import sys

import pya

# the kit's layer map: drawing layers of the block's own wiring
LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0), "Via1": (19, 0)}

failures = []
layout = pya.Layout()
try:
    layout.read(gds)  # noqa: F821 - set by klayout -rd
except RuntimeError as error:
    print(f"readback: FAIL, {gds} unreadable: {error}")  # noqa: F821
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [design_name]:  # noqa: F821
    failures.append(f"top cells {tops}, not {design_name}")  # noqa: F821
top = layout.cell(design_name)  # noqa: F821

present = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print(f"readback: {gds}, top cell {tops}, {len(present)} layers: "  # noqa: F821
      + " ".join(f"{layer}/{datatype}" for layer, datatype in present))
for name, number in LAYERS.items():
    if number not in present:
        failures.append(f"no {name} ({number[0]}/{number[1]})")

if top is not None:
    box = top.dbbox()
    width, height = (float(value) for value in die.split())  # noqa: F821
    print(f"readback: bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0, 0, width, height):
        failures.append(f"bounding box {box}, not the die 0 0 {width} {height}")

for failure in failures:
    print(f"readback: FAIL, {failure}")
if failures:
    sys.exit(1)
print("readback gds: pass")
