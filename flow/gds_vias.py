# vias of a DEF in its stream: klayout -zz -rd in_def=FILE -rd gds=FILE -r gds_vias.py

import re
import sys

import pya

# via names in the wiring of the DEF
used = set()
section = None
with open(in_def) as lines:  # noqa: F821 - set by klayout -rd
    for line in lines:
        if line.startswith(("NETS", "SPECIALNETS")):
            section = line
        elif line.startswith("END "):
            section = None
        elif section:
            used.update(re.findall(r"\) ([A-Za-z_]\w*)", line))
used -= {"MASK", "RECT", "VIRTUAL"}

layout = pya.Layout()
layout.read(gds)  # noqa: F821 - set by klayout -rd
top = layout.top_cell()

# Every via of the DEF becomes a VIA_ cell. A LEF via whose LEF was not found is left out with a
# warning only, while the grid's vias, defined in the DEF itself, still come through.
missing = sorted(name for name in used if layout.cell("VIA_" + name) is None)
for name in missing:
    print(f"missing via {name}")

# Via1 is layer 19/0 in the kit's layer map. Vias inside the standard cells and SRAMs do not count.
via1 = layout.find_layer(19, 0)
shapes = 0
if via1 is not None:
    shapes = top.shapes(via1).size()
    for inst in top.each_inst():
        if inst.cell.name.startswith("VIA_"):
            shapes += inst.cell.shapes(via1).size() * inst.cell_inst.size()

print(f"{gds}: {len(used)} vias used in the DEF, {len(missing)} missing, "  # noqa: F821
      f"{shapes} Via1 shapes in {top.name}")
if missing or shapes == 0:
    sys.exit(1)
