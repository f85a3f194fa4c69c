# Removes shapes that repeat exactly within one cell and layer.
# The top's merge meets each standard cell and common via in both the kit's GDS and the partition's, and KLayout
# joins the two definitions, so every shape of those cells stands twice. The geometry is unchanged.
import pya

layout = pya.Layout()
layout.read(gds)

removed = 0
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        seen = set()
        repeats = []
        for shape in shapes.each():
            key = str(shape)
            if key in seen:
                repeats.append(shape)
            else:
                seen.add(key)
        for shape in repeats:
            shapes.erase(shape)
        removed += len(repeats)

layout.write(gds)
print(f"{gds}: {removed} repeated shapes removed")
