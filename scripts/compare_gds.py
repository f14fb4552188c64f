# Layer-by-layer comparison of two layouts
#
# Run by KLayout: klayout -zz -r compare_gds.py -rd first=A.gds -rd second=B.gds
#   -rd layer_names=sg13g2.lyp -rd report=FILE

import re
import sys
from collections import Counter

import pya


def fail(message):
    print(f"compare gds: FAIL {message}")
    sys.exit(1)


# Name the layers after the kit's layer properties
names = {}
try:
    text = open(layer_names).read()
except OSError as error:
    fail(f"cannot read {layer_names}: {error.strerror}")
for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
    layer, datatype = (int(value) for value in source.split("/"))
    names.setdefault((layer, datatype), name)
if not names:
    fail(f"{layer_names} names no layer")


def layer_name(info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


print(f"compare gds: reading {first}")
layout_a, top_a = read(first)
print(f"compare gds: reading {second}")
layout_b, top_b = read(second)
if top_a.name != top_b.name:
    fail(f"the top cells differ: {top_a.name} and {top_b.name}")

# Shapes of every cell but the top, per layer, as sorted polygon texts
def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        items = sorted(str(shape.polygon) for shape in cell.shapes(index).each() if shape.polygon is not None)
        items += sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text())
        if items:
            shapes[(layout.get_info(index).layer, layout.get_info(index).datatype)] = items
    return shapes


def cell_layers(layout, cell):
    """Layers that a cell and its children draw on."""
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            found.add((layout.get_info(index).layer, layout.get_info(index).datatype))
    return found


changed = Counter()
notes = []

# Cells below the top: the kit's cells, SRAMs and the router's vias
cells_a = {cell.name: cell for cell in layout_a.each_cell() if cell.cell_index() != top_a.cell_index()}
cells_b = {cell.name: cell for cell in layout_b.each_cell() if cell.cell_index() != top_b.cell_index()}
for name in sorted(set(cells_a) & set(cells_b)):
    shapes_a = cell_shapes(layout_a, cells_a[name])
    shapes_b = cell_shapes(layout_b, cells_b[name])
    for key in set(shapes_a) | set(shapes_b):
        if shapes_a.get(key) != shapes_b.get(key):
            changed[key] += 1
            notes.append(f"cell {name} differs on {layer_name(pya.LayerInfo(*key))}")

# Instances of the top: cells, macros and vias, by cell and place
def instances(layout, top):
    found = Counter()
    for instance in top.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())] += 1
    return found


instances_a = instances(layout_a, top_a)
instances_b = instances(layout_b, top_b)
moved_cells = Counter()
for key, count in ((instances_a - instances_b) + (instances_b - instances_a)).items():
    name = key[0]
    cell = cells_a.get(name) or cells_b.get(name)
    layout = layout_a if name in cells_a else layout_b
    for layer in cell_layers(layout, cell):
        changed[layer] += count
    moved_cells[name] += count

# Shapes drawn in the top itself: wires, pins and labels
shapes_a = cell_shapes(layout_a, top_a)
shapes_b = cell_shapes(layout_b, top_b)
for key in set(shapes_a) | set(shapes_b):
    difference = Counter(shapes_a.get(key, [])) - Counter(shapes_b.get(key, []))
    difference += Counter(shapes_b.get(key, [])) - Counter(shapes_a.get(key, []))
    if difference:
        changed[key] += sum(difference.values())

# Report every layer that either layout draws on
layers = set()
for layout, top in ((layout_a, top_a), (layout_b, top_b)):
    layers |= cell_layers(layout, top)
lines = [f"Layers of {first} against {second}", ""]
lines.append(f"{'layer':24s} {'GDS':>7s}  {'differing shapes and instances':>30s}")
for key in sorted(layers):
    lines.append(f"{layer_name(pya.LayerInfo(*key)):24s} {key[0]:>3d}/{key[1]:<3d}  {changed.get(key, 0):30d}")
lines.append("")
lines.append("Top-level instances that differ, by cell: "
             + (", ".join(f"{name} {count}" for name, count in sorted(moved_cells.items())) or "none"))
lines.extend(notes[:20])
remade = sorted(layer_name(pya.LayerInfo(*key)) for key in layers if changed.get(key))
lines.append("")
lines.append("Layers that differ: " + (", ".join(remade) if remade else "none"))
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
