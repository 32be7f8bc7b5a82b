import sys

import klayout.db as db


def layer_counts(cell):
    layout = cell.layout()
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = number
    return counts


def children(cell):
    layout = cell.layout()
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def undrawn(cell):
    layout = cell.layout()
    return sorted(name for name in children(cell) if layout.cell(name).bbox().empty())


if len(sys.argv) != 5:
    sys.exit("usage: gds.py TOP_GDS TOP_CELL PARTITION_GDS PARTITION_CELL")
top_path, top_name, part_path, part_name = sys.argv[1:]
failures = []

top = db.Layout()
top.read(top_path)
part = db.Layout()
part.read(part_path)
top_cell = top.cell(top_name)
part_cell = part.cell(part_name)
if top_cell is None:
    sys.exit(f"FAIL {top_path} has no cell {top_name}")
if part_cell is None:
    sys.exit(f"FAIL {part_path} has no cell {part_name}")

# the partition's cell inside the top
merged = top.cell(part_name)
if merged is None:
    sys.exit(f"FAIL {top_path} has no cell {part_name}")
placed = children(top_cell).get(part_name, 0)
print(f"{top_name} places {placed} instances of {part_name}")
if placed != 4:
    failures.append(f"{top_name} places {placed} instances of {part_name}, not 4")

# same shapes and same children as the partition's own GDS
if layer_counts(merged) != layer_counts(part_cell):
    failures.append(f"{part_name} in {top_path} has other shapes than in {part_path}")
if children(merged) != children(part_cell):
    failures.append(f"{part_name} in {top_path} places other cells than in {part_path}")
if merged.bbox() != part_cell.bbox():
    failures.append(f"{part_name} spans {merged.bbox()} in {top_path} and {part_cell.bbox()} in {part_path}")
print(f"{part_name}: {sum(layer_counts(merged).values())} shapes of its own on {len(layer_counts(merged))} layers, "
      f"{sum(children(merged).values())} instances of {len(children(merged))} cells, bounding box {merged.bbox()}")

# every cell placed in the top or in the partition drawn
# Some of the kit's SRAM leaf cells are empty in its own GDS, so only the placed cells are judged.
for cell in (top_cell, merged):
    empty = undrawn(cell)
    if empty:
        failures.append(f"{len(empty)} cells placed in {cell.name} have no shapes: {' '.join(empty[:10])}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS")
