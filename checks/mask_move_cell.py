import re
import sys

import pya

# one standard cell of the top moved by one site, in a copy of its GDS
try:
    source, target, site = old, moved, float(site_width)
except NameError:
    print("mask_move_cell: give -rd old=FILE -rd moved=FILE -rd site_width=UM")
    sys.exit(1)
pattern = globals().get("cell_pattern", r"^(NAND|NOR|INV|AOI|OAI|XOR|BUF)\w*_ASAP7_75t_[RLS]+$")

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
chosen = None
for instance in top.each_inst():
    if re.match(pattern, instance.cell.name) and not instance.is_regular_array():
        chosen = instance
        break
if chosen is None:
    print(f"mask_move_cell: no instance of a cell matching {pattern} in {source}")
    sys.exit(1)

before = chosen.dcplx_trans
chosen.transform(pya.DTrans(site, 0))
print(f"moved {chosen.cell.name} from {before.disp} to {chosen.dcplx_trans.disp}")
layout.write(target)
