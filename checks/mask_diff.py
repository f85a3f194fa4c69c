import re
import sys
import time
import xml.etree.ElementTree

import pya


def fail(message):
    print(f"MASK CHECK FAIL: {message}")
    sys.exit(1)


# layer names
# The kit's layer properties name each layer and datatype as "19 / 0 M1 drawing". Metal and via layers are
# M1 to M9 and V0 to V9 with any purpose. A layer that the kit does not name counts as a base layer.
try:
    names = {}
    for entry in xml.etree.ElementTree.parse(layer_properties).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*)", entry.findtext("name") or "")
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}".strip()
except (NameError, OSError, xml.etree.ElementTree.ParseError) as error:
    fail(f"no layer names: {error}")
if not names:
    fail(f"no layer names in {layer_properties}")


def is_metal_or_via(key):
    return key in names and re.fullmatch(r"[MV]\d", names[key].split()[0]) is not None


# both layouts, flattened by deep regions
try:
    paths = [old, new]
except NameError:
    fail("give the two GDS files as -rd old=FILE -rd new=FILE")
start = time.time()
layouts = []
for path in paths:
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
old_layout, new_layout = layouts
if old_layout.dbu != new_layout.dbu:
    fail(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")
print(f"old {old}: top {old_layout.top_cell().name}, {old_layout.cells()} cells")
print(f"new {new}: top {new_layout.top_cell().name}, {new_layout.cells()} cells")

store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", 4))


def region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index), store)


def label_set(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return set()
    texts = pya.Texts(layout.top_cell().begin_shapes_rec(index))
    return {str(text) for text in texts.each()}


# xor by layer and datatype
keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

changed = []
for key in sorted(keys):
    difference = region(old_layout, key) ^ region(new_layout, key)
    polygons = difference.count()
    labels = len(label_set(old_layout, key) ^ label_set(new_layout, key))
    if polygons or labels:
        name = names.get(key, "not named by the kit")
        area = difference.area() * old_layout.dbu * old_layout.dbu
        kind = "metal or via" if is_metal_or_via(key) else "base"
        print(f"CHANGED {key[0]}/{key[1]} {name}: {polygons} polygons, {area:.4f} um2, {labels} labels, {kind}")
        changed.append(key)
print(f"{len(keys)} layers compared in {time.time() - start:.0f} s")

base = [key for key in changed if not is_metal_or_via(key)]
if base:
    fail(f"{len(base)} layers outside metal and via changed: "
         + ", ".join(f"{key[0]}/{key[1]} {names.get(key, 'not named')}" for key in base))
masks = sorted({names[key].split()[0] for key in changed}, key=lambda name: (name[0], int(name[1:])))
print(f"MASK CHECK PASS: {len(changed)} layers changed, masks {' '.join(masks) if masks else 'none'}")
