import os
import re
import sys

import klayout.db as db


# KLayout's script runner ends with status 0 on SystemExit and drops its message, so a fault leaves here.
def fail(message):
    print(f"handoff: {message}", flush=True)
    os._exit(1)


path = os.environ["HANDOFF_FILE"]
design = os.environ["HANDOFF_DESIGN"]
width, height = (float(v) for v in os.environ["HANDOFF_SIZE"].split())
black_boxes = re.compile(os.environ.get("HANDOFF_BLACK_BOXES") or "(?!)")

print(f"handoff: begin {path}", flush=True)
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"read failed: {error}")
print(f"handoff: end {path}", flush=True)

# HIERARCHY
# One top cell of the design's name, every cell that is referenced also defined and holding shapes, but for
# the black boxes named, which ship no layout.
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected {design}")
top = layout.top_cell()
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not black_boxes.fullmatch(cell.name))
if ghosts:
    fail(f"{len(ghosts)} cells are referenced and not defined, such as {ghosts[:5]}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and not black_boxes.fullmatch(cell.name))
if empty:
    fail(f"{len(empty)} cells hold no shapes, such as {empty[:5]}")

# EXTENT
# The top cell spans the abstract's box, give or take the supply rails that reach a little past it.
box = top.dbbox()
if abs(box.width() - width) > 0.1 or abs(box.height() - height) > 0.1:
    fail(f"top cell spans {box.width():.3f} x {box.height():.3f} um, the abstract {width} x {height} um")

# BLOCKS
# Hardened blocks and memories that the level places must stand in its GDS, each as often as it is placed.
instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + instance.size()
blocks = {name: instances.get(name, 0) for name in os.environ.get("HANDOFF_BLOCKS", "").split()}
if 0 in blocks.values():
    fail(f"blocks missing from the top cell: {[name for name, count in blocks.items() if not count]}")
print(f"handoff: {layout.cells()} cells, top {design} {box.width():.3f} x {box.height():.3f} um, "
      f"{sum(instances.values())} instances, blocks {blocks}", flush=True)
