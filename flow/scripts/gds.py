"""usage: LEVEL=exc_canceller|exc_core [BUILD_ROOT=build] $PYTHON_EXE flow/scripts/gds.py"""
import collections
import os
import re
import sys
import tempfile

import klayout.db as db

# words after a point of DEF routing that name no via
ROUTING_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP"}


def fail(message):
    sys.exit(f"gds.py: {message}")


def existing(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    return os.path.abspath(path)


def lef_macros(path):
    with open(path) as stream:
        return set(re.findall(r"^MACRO (\S+)", stream.read(), re.M))


def digest(cell, known):
    """Equal for cells drawn alike, whatever their children are named and however a box is stored."""
    if cell.cell_index() not in known:
        layout = cell.layout()
        items = {(info.layer, info.datatype, str(shape.polygon if shape.polygon is not None else shape))
                 for index, info in zip(layout.layer_indexes(), layout.layer_infos()) for shape in cell.shapes(index).each()}
        items |= {(digest(inst.cell, known), str(inst.dcplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb)
                  for inst in cell.each_inst()}
        known[cell.cell_index()] = hash(frozenset(items))
    return known[cell.cell_index()]


def merge(layout, path, prefix):
    """Fills the cells that the DEF only names. A cell of the same name that is drawn differently is kept apart under the prefix."""
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {source.dbu} um, the DEF {layout.dbu} um")
    known_here, known_there = {}, {}
    for cell in list(source.each_cell()):
        present = layout.cell(cell.name)
        if present is not None and not present.is_ghost_cell() and digest(present, known_here) != digest(cell, known_there):
            cell.name = f"{prefix}_{cell.name}"
    saving = db.SaveLayoutOptions()
    saving.format = "GDS2"
    loading = db.LoadLayoutOptions()
    loading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read_bytes(source.write_bytes(saving), loading)


level = os.environ.get("LEVEL") or fail(__doc__)
build_root = os.environ.get("BUILD_ROOT", "build")
build_dir = os.path.join(build_root, level)
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
library_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
def_file = existing(os.path.join(build_dir, "final.def"), "DEF")
gds_file = os.path.join(build_dir, "final.gds")
if os.path.exists(gds_file):
    os.remove(gds_file)

with open(def_file) as stream:
    def_text = stream.read()
design = re.search(r"^DESIGN (\S+) ;", def_text, re.M)[1]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)[1]
placed = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", components, re.M))

# views
tech_lef = existing(os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"), "technology LEF")
cell_lef = existing(os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"), "cell LEF")
cell_gds = existing(os.path.join(library_dir, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"), "cell GDS")
macros = sorted(set(placed) - lef_macros(cell_lef))
macro_lefs, macro_gds = [], {}
for master in macros:
    lef = existing(os.path.join(build_dir, "views", f"{master}.lef"), f"LEF of {master}")
    if master not in lef_macros(lef):
        fail(f"{lef} does not define {master}")
    macro_lefs.append(lef)
    choices = [os.path.join(library_dir, "sky130_sram_macros", "gds", f"{master}.gds"),
               os.path.join(build_root, master, "final.gds")]
    found = [path for path in choices if os.path.isfile(path)] or fail(f"no GDS of {master} at {' or '.join(choices)}")
    macro_gds[master] = found[0]

# layout from the DEF
# The LEFs are given by absolute path, because the layer map's own LEF list counts from the
# DEF's folder, and a LEF that is not found costs the vias with only a warning.
technology = db.Technology()
technology.load(existing(os.path.join(platform_dir, "sky130hd.lyt"), "layer map"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef, cell_lef, *macro_lefs]
lefdef.read_lef_with_def = False
# Every cell of the DEF stays an empty placeholder that the GDS files fill. An SRAM LEF has no
# FOREIGN statement, and by default the reader then drew the LEF's pins and obstructions as the
# macro's layout, which the kit's GDS could no longer replace.
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
via_prefix = lefdef.via_cellname_prefix
mapped = {tuple(map(int, pair)) for pair in re.findall(r": (\d+)/(\d+)$", lefdef.layer_map.to_string(), re.M)}
options.lefdef_config = lefdef
layout = db.Layout()
# The reader prints its warnings, so they are caught at the file descriptors.
with tempfile.TemporaryFile("w+") as log:
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    os.dup2(log.fileno(), 1)
    os.dup2(log.fileno(), 2)
    try:
        layout.read(def_file, options)
    finally:
        for descriptor, copy in enumerate(saved, 1):
            os.dup2(copy, descriptor)
            os.close(copy)
    log.seek(0)
    # Placement blockages are not streamed, and the reader says so once. A routed wire whose
    # end segment is shorter than its half width is read as one polygon, with a warning that
    # costs no shape.
    accepted = ("purpose 'BLOCKAGE'", "Joining path (or parts of it) because of short-edged begin or end segments")
    warnings = "\n".join(line for line in log.read().splitlines()
                         if line.strip() and not any(text in line for text in accepted))
if warnings:
    fail(f"reading {def_file}:\n{warnings}")

# vias and layers
routing = "".join(re.findall(r"^((?:SPECIAL)?NETS \d+ ;.*?^END (?:SPECIAL)?NETS)", def_text, re.M | re.S))
vias = set(re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", routing)) - ROUTING_KEYWORDS
lost = sorted(via for via in vias if not layout.has_cell(via_prefix + via) or layout.cell(via_prefix + via).is_empty())
if lost:
    fail(f"{len(lost)} vias of the DEF have no geometry: {', '.join(lost[:10])}")
unmapped = [str(info) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if (info.layer, info.datatype) not in mapped and not layout.cell(design).bbox(index).empty()]
if unmapped:
    fail(f"shapes on layers outside the layer map: {', '.join(unmapped)}")

# cells
merge(layout, cell_gds, "sky130_fd_sc_hd")
for master, path in macro_gds.items():
    merge(layout, path, master)
for cell in [cell for cell in layout.top_cells() if cell.name != design]:
    layout.prune_cell(cell.cell_index(), -1)
top = layout.cell(design)
undrawn = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
if undrawn:
    fail(f"no layout for {', '.join(undrawn)}")
counted = collections.Counter()
for inst in top.each_inst():
    counted[inst.cell.name] += inst.size()
differing = [master for master, count in placed.items() if counted[master] != count]
if differing:
    fail(f"instances differ from the DEF for {', '.join(differing[:10])}")

saving = db.SaveLayoutOptions()
saving.format = "GDS2"
saving.gds2_write_timestamps = False
layout.write(gds_file + ".part", saving)
os.replace(gds_file + ".part", gds_file)
print(f"{gds_file}: {design}, {sum(placed.values())} instances of {len(placed)} cells, {len(vias)} vias, "
      f"macros {', '.join(f'{master} from {path}' for master, path in macro_gds.items()) or 'none'}")
