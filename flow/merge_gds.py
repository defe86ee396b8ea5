# klayout -b -r flow/merge_gds.py -rd tech_file=TECH.tcl -rd def_file=DEF -rd top=TOP -rd output=GDS
#     [-rd block_lefs="LEF ..." -rd block_gds="GDS ..."]
import os
import re

import pya


def tech_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set tech\(([\w,]+)\) (.*)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


tech = tech_values(tech_file)
platform = tech["platform"][0]

# DEF with the platform's layer map
# The .lyt names its LEFs relative to the DEF's folder, and a DEF read from
# elsewhere loses its vias with only a warning, so every LEF is given by its
# full path here. LEFs that happen to lie beside the DEF are not read.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
block_lef_files = globals().get("block_lefs", "").split()
block_gds_files = globals().get("block_gds", "").split()
options.lefdef_config.lef_files = tech["tech_lef"] + tech["cell_lefs"] + tech["macro_lefs"] + block_lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"{def_file} has no cell {top}")

# cell layouts in place of their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in tech["cell_gds"]:
    layout.read(gds)

# Hardened blocks replace their abstracts. Their own copies of the kit's
# cells are the same layouts and replace those read above.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in block_gds_files:
    layout.read(gds, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# The kit ships no layout for its SRAM macros, which stay empty cells that
# sign-off treats as black boxes. Any other empty cell is a fault.
missing = []
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name in tech["macros"]:
            print(f"macro {cell.name} has no layout in the kit and stays empty")
        else:
            missing.append(cell.name)
if missing:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(missing))}")

# Pin shapes of the top level are drawn as metal too, so that wires of the
# level above that end on a pin's far side still reach metal.
pin_shapes = 0
for info in list(merged.layer_infos()):
    if info.datatype == 251:
        pin_layer = merged.layer(info)
        metal_layer = merged.layer(info.layer, 0)
        for shape in merged_top.shapes(pin_layer).each():
            merged_top.shapes(metal_layer).insert(shape)
            pin_shapes += 1

merged.write(output)
instances = sum(1 for _ in merged_top.each_inst())
print(f"wrote {output}: {instances} instances, {merged.cells()} cells, {pin_shapes} pin shapes drawn as metal")
