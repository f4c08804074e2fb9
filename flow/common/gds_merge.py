import os
import re
import sys

import klayout.db as db


# KLayout's script runner ends with status 0 on SystemExit and drops its message, so a fault leaves here.
def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr, flush=True)
    os._exit(1)


def setting(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


# TECHNOLOGY
# The platform's technology file carries the layer map from LEF and DEF layers to GDS numbers.
technology = db.Technology()
technology.load(setting("GDS_TECH"))
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative LEF and layout paths from the DEF's folder, and a LEF that it does not find
# only gives a dummy macro with a warning: every path is made absolute here.
config.lef_files = [os.path.abspath(path) for path in setting("GDS_LEFS").split()]
config.read_lef_with_def = False

# Cells keep their kit layouts as instances: the DEF reader takes each macro's layout from the cell GDS in
# place of its LEF abstract, and an unknown cell stops the merge.
config.macro_layout_files = [os.path.abspath(path) for path in setting("GDS_CELLS").split()]
config.macro_resolution_mode = 0

# MERGE
layout = db.Layout()
layout.read(setting("GDS_DEF"), options)
top = layout.top_cell()
if top.name != setting("GDS_TOP"):
    fail(f"top cell {top.name}, expected {setting('GDS_TOP')}")

# Black boxes, such as a memory that ships no layout, may stay empty where GDS_ALLOW_EMPTY names them.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "(?!)")
missing = set()
for instance in top.each_inst():
    cell = instance.cell
    if allow_empty.fullmatch(cell.name):
        continue
    if cell.is_ghost_cell() or (not cell.name.startswith("VIA") and cell.bbox().empty()):
        missing.add(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

# No time stamps, so that the same DEF always gives the same file and its checksum.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(setting("GDS_OUT"), save)
print(f"gds_merge: {top.name} with {top.child_instances()} instances written to {setting('GDS_OUT')}")
