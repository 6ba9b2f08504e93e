# Merged GDS check

import fnmatch
import sys

import klayout.db as db

path, top_name, *partitions = sys.argv[1:]

# Cells that may stay empty: the SRAM macros have no layout in the kit
allowed_empty = "fakeregfile*"

layout = db.Layout()
layout.read(path)
failures = []

# Check the top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    failures.append(f"top cells {tops}, expected [{top_name}]")

# Check that each partition's layout is merged in
for name in partitions:
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
    elif cell.is_empty() or cell.child_cells() == 0:
        failures.append(f"cell {name} holds no layout")

# List every other empty cell
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
unexpected = [name for name in empty if not fnmatch.fnmatch(name, allowed_empty)]
if unexpected:
    failures.append(f"empty cells {unexpected[:5]}")

if failures:
    print(f"handoff gds: FAIL: {'; '.join(failures)} in {path}")
    sys.exit(1)
print(f"handoff gds: {layout.cells()} cells, top {top_name}, {len(partitions)} partitions merged, "
      f"{len(empty)} empty cells ({allowed_empty})")
