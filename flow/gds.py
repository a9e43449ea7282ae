# ============================================================================
# gds.py : stream a placed or routed DEF to GDS
# ============================================================================

import fnmatch
import os
import sys
from collections import Counter

import klayout.db as db


def fail(message, names=()):
    names = sorted(names)
    listed = " ".join(names[:20]) + (f" and {len(names) - 20} more" if len(names) > 20 else "")
    sys.exit(f"gds.py: {message}{': ' + listed if names else ''}")


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    sys.exit("usage: gds.py DEF GDS")
def_path, gds_path = sys.argv[1], sys.argv[2]

tech_lef    = setting("TECH_LEF")
cell_lefs   = setting("SC_LEF").split()
macro_lefs  = setting("ADDITIONAL_LEFS").split()
cell_gds    = setting("CELL_GDS").split()
layer_file  = setting("GDS_LAYER_MAP")
black_boxes = os.environ.get("GDS_BLACK_BOXES", "").split()

lef_files = [os.path.abspath(path) for path in [tech_lef] + cell_lefs + macro_lefs]
missing_files = [path for path in lef_files + cell_gds + [layer_file, def_path] if not os.path.isfile(path)]
if missing_files:
    fail("missing input files", missing_files)

# ----------------------------------------------------------------------------
# Reader setup
# ----------------------------------------------------------------------------

# The layer map and the pin and label datatypes come from the platform's
# technology file, but its LEF list counts from the DEF's folder, so the LEF
# files are given here in full and nothing beside the DEF is read.
technology = db.Technology.technology_from_xml(open(layer_file).read())
options    = technology.load_layout_options
config     = options.lefdef_config
layer_map  = config.layer_map.dup()
prefix     = config.via_cellname_prefix

config.lef_files         = lef_files
config.read_lef_with_def = False

# Cells come from the kit's layouts, never from LEF geometry
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_resolution_mode = 2
config.macro_layouts         = libraries

# The DEF is read on the cell layouts' grid, finer than its own, which the
# reader reports as a unit mismatch
units = {library.dbu for library in libraries}
if len(units) != 1:
    fail("cell layouts on different grids", [str(unit) for unit in units])
config.dbu = units.pop()

# Mask shapes only
config.produce_placement_blockages = False
config.produce_regions             = False
config.produce_obstructions        = False
config.produce_blockages           = False

# An unmapped LEF layer is given the number of its place in the technology
# LEF, which can fall on a mapped layer (Pad lands on M3). Such layers are
# therefore created under their own names and rejected below.
config.create_other_layers = True

options.lefdef_config = config

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(def_path, options)
except RuntimeError as error:
    fail(f"{def_path} not read ({error})")

top_cells = list(layout.top_cells())
if len(top_cells) != 1:
    fail("one top cell expected", [cell.name for cell in top_cells])
top = top_cells[0]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Layers of the kit's cell layouts carry numbers only, so every named layer
# comes from the DEF or a LEF and must be in the map
unmapped = set()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name:
        unmapped.update(part for part in name.split(";") if not layer_map.is_mapped(db.LayerInfo(part)))
if unmapped:
    fail(f"layers missing from {layer_file}", unmapped)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# A master without a layout is left as a ghost cell. Black boxes become
# empty cells, so the GDS still defines every structure it places.
missing = []
empty   = []
for cell in layout.each_cell():
    if not cell.is_ghost_cell():
        continue
    if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in black_boxes):
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail("cells without a layout", missing)

# ----------------------------------------------------------------------------
# Instances and vias against the DEF
# ----------------------------------------------------------------------------

# The reader drops an unknown via with a warning only, so the vias of every
# net are counted in the DEF and held to the via instances written
not_vias       = {"(", ")", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK"}
def_components = None
def_vias       = Counter()
section        = None
statement      = []
with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            def_components = int(words[1])
        if words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue

        # A via name follows a point, or a point and its mask
        statement.extend([";"] * 5)
        for index, word in enumerate(statement):
            if word != ")":
                continue
            following = index + 1
            if statement[following] == "MASK":
                following += 2
            name = statement[following]
            if name in not_vias:
                continue
            count = 1
            if statement[following + 1] == "DO":
                count = int(statement[following + 2]) * int(statement[following + 4])
            def_vias[name] += count
        statement = []

gds_vias    = Counter()
gds_masters = Counter()
for instance in top.each_inst():
    count = instance.na * instance.nb if instance.is_regular_array() else 1
    name  = instance.cell.name
    if name.startswith(prefix):
        gds_vias[name[len(prefix):]] += count
    else:
        gds_masters[name] += count

placed = sum(gds_masters.values())
if def_components is None or placed != def_components:
    fail(f"{placed} cell instances written for {def_components} DEF components")

wrong = [name for name in set(def_vias) | set(gds_vias) if def_vias[name] != gds_vias[name]]
if wrong:
    fail("via counts differ from the DEF", [f"{name}({def_vias[name]}/{gds_vias[name]})" for name in wrong])

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# No time stamps, so that equal inputs give an equal file
save = db.SaveLayoutOptions()
save.format                = "GDS2"
save.gds2_write_timestamps = False
save.gds2_libname          = top.name

partial = gds_path + ".partial"
layout.write(partial, save)
os.replace(partial, gds_path)

black_box_count = sum(gds_masters[name] for name in empty)
print(f"{'top cell':<18} {top.name}")
print(f"{'cell instances':<18} {placed} of {len(gds_masters)} masters")
print(f"{'black boxes':<18} {black_box_count} of {' '.join(sorted(empty)) or 'none'} (empty cells)")
print(f"{'vias':<18} {sum(gds_vias.values())} of {len(gds_vias)} kinds")
print(f"{'written':<18} {gds_path}")
