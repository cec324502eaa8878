# GDS streaming of the routed block

import os
import shutil
import subprocess
import sys

import pya


def fail(message):
    print(f"stream_gds: FAILED: {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"missing -rd {name}=...")
    return value


def read_tech(setup):
    """The ::tech array of the technology set-up, read by tclsh."""
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        fail("tclsh is not on PATH")
    script = f"source {{{setup}}}\nforeach key [lsort [array names ::tech]] {{ puts \"$key\\t$::tech($key)\" }}\n"
    result = subprocess.run([tclsh], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"tclsh could not read {setup}: {result.stderr.strip()}")
    tech = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        tech[key] = value
    return tech


# Layer map: drawn metal for wires, vias and pins, the pin purpose on top of it, labels for the ports.
# The kit's deck reads pin shapes as metal too, so every pin shape also lies on drawn metal.
LAYERS = [("li1", 67), ("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)]
CUTS = [("mcon", 67), ("via", 68), ("via2", 69), ("via3", 70), ("via4", 71)]


def write_map(path):
    lines = []
    for name, number in LAYERS:
        lines.append(f"{name} NET,SPNET,PIN,VIA {number} 20")
        lines.append(f"{name} PIN {number} 16")
        lines.append(f"NAME {name}/PIN {number} 5")
    for name, number in CUTS:
        lines.append(f"{name} VIA {number} 44")
    lines.append("DIEAREA ALL 235 4")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_lyt(path, map_file, lef_files):
    # Absolute paths: KLayout resolves relative LEF paths from the DEF's folder, and loses the vias
    # with only a warning when they are not found.
    lefs = "\n".join(f"   <lef-files>{lef}</lef-files>" for lef in lef_files)
    text = f"""<?xml version="1.0" encoding="utf-8"?>
<technology>
 <name>ctm_stream</name>
 <dbu>0.001</dbu>
 <reader-options>
  <lefdef>
   <read-all-layers>false</read-all-layers>
   <map-file>{map_file}</map-file>
   <dbu>0.001</dbu>
   <produce-net-names>false</produce-net-names>
   <produce-inst-names>true</produce-inst-names>
   <produce-pin-names>false</produce-pin-names>
   <produce-cell-outlines>false</produce-cell-outlines>
   <produce-placement-blockages>false</produce-placement-blockages>
   <produce-regions>false</produce-regions>
   <produce-via-geometry>true</produce-via-geometry>
   <produce-pins>true</produce-pins>
   <produce-lef-pins>false</produce-lef-pins>
   <produce-obstructions>false</produce-obstructions>
   <produce-blockages>false</produce-blockages>
   <produce-fills>false</produce-fills>
   <produce-labels>true</produce-labels>
   <produce-lef-labels>false</produce-lef-labels>
   <produce-routing>true</produce-routing>
   <produce-special-routing>true</produce-special-routing>
{lefs}
   <macro-resolution-mode>2</macro-resolution-mode>
  </lefdef>
 </reader-options>
</technology>
"""
    with open(path, "w") as stream:
        stream.write(text)


design_def = setting("design_def")
gds_out = setting("gds_out")
work_dir = setting("work_dir")
tech = read_tech(setting("tech_setup"))

macros = tech.get("sram_macros", "").split()
lef_files = [tech["tech_lef"], tech["cell_lef"]] + [tech[f"sram_lef,{macro}"] for macro in macros]
gds_files = [tech["cell_gds"]] + [tech[f"sram_gds,{macro}"] for macro in macros]
for path in [design_def] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

os.makedirs(work_dir, exist_ok=True)
map_file = os.path.join(os.path.abspath(work_dir), "ctm_stream.map")
lyt_file = os.path.join(os.path.abspath(work_dir), "ctm_stream.lyt")
write_map(map_file)
write_lyt(lyt_file, map_file, [os.path.abspath(lef) for lef in lef_files])
print(f"stream_gds: layer map {map_file}, technology {lyt_file}", flush=True)

# Read the DEF with the technology's options
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
layout = pya.Layout()
print(f"stream_gds: reading {design_def}", flush=True)
layout.read(design_def, options)
tops = list(layout.top_cells())
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
top_name = tops[0].name
top_index = tops[0].cell_index()

# Empty every master of the LEFs so that the GDS read below supplies its layout; vias keep theirs
masters = set()
for lef in lef_files:
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                masters.add(words[1])
placed = set()
for instance in layout.cell(top_index).each_inst():
    placed.add(instance.cell.name)
for name in placed & masters:
    layout.cell(name).clear()
unknown = sorted(name for name in placed - masters if not name.startswith("VIA"))
if unknown:
    fail(f"{len(unknown)} placed cells are neither LEF masters nor vias, first {unknown[0]}")

# Merge the kit's cell and SRAM layouts. The SRAMs share some bit cells, identical in each file.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    print(f"stream_gds: merging {path}", flush=True)
    layout.read(path, gds_options)
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty:
    fail(f"{len(empty)} placed cells have no layout: {' '.join(empty[:10])}")

# Keep the top and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))
labels = 0
for index in result.layer_indexes():
    if result.get_info(index).datatype == 5:
        labels += sum(1 for shape in result.top_cell().shapes(index).each() if shape.is_text())
if labels == 0:
    fail("no port label in the top cell")
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(gds_out, save_options)
size = os.path.getsize(gds_out)
print(f"stream_gds: wrote {gds_out} ({size / 1e6:.1f} MB), top {top_name}, "
      f"{len(placed & masters)} masters, {labels} port labels", flush=True)
