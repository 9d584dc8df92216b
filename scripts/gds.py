# Stream-out

import fnmatch
import os
import subprocess
import sys

import pya


# read the flow's settings, and the top's own for the top
def settings(names, files):
    script = "".join(f"source {path}\n" for path in files)
    script += "".join(f"puts [join ${name} \\t]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(zip(names, (line.split("\t") for line in result.stdout.splitlines())))


flow = settings(["design", "build_dir", "klayout_tech", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "empty_cells"],
                ["flow/settings.tcl"])
design = flow["design"][0]
build_dir = flow["build_dir"][0]

# A hardened block stands in the DEF as its abstract, and its own GDS is
# merged in its place.
blocks = {}
block_lefs = []
if design == "tre_top":
    top_flow = settings(["slice_master", "slice_lef", "slice_gds"], ["flow/settings.tcl", "flow/top/settings.tcl"])
    blocks[top_flow["slice_master"][0]] = top_flow["slice_gds"][0]
    block_lefs = [os.path.abspath(path) for path in top_flow["slice_lef"]]

# Give the reader every LEF by its full path. The platform's .lyt names
# them relative to the DEF's folder, and a DEF elsewhere loses its vias
# with only a warning.
technology = pya.Technology()
technology.load(flow["klayout_tech"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = flow["tech_lef"] + flow["cell_lefs"] + flow["macro_lefs"] + block_lefs
options.lefdef_config = config

# read the routed design
layout = pya.Layout()
layout.read(f"{build_dir}/final.def", options)
top = layout.cell(design)
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias or any(layout.cell(name).is_empty() for name in vias):
    sys.exit(f"gds: the DEF gave {len(vias)} via cells, some of them empty")
print(f"gds: read {build_dir}/final.def, {len(vias)} via cells")

# put the kit's layout in place of each cell's abstract
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()


# Copy a block's own layout into its emptied cell. Its via cells are
# renamed after the block, since the DEF's vias may share their names with
# other geometry. Its standard cells take the kit's layout below, like
# those of the top.
def merge_block(name, path):
    source = pya.Layout()
    source.read(path)
    block = source.cell(name)
    if block is None:
        sys.exit(f"gds: {path} holds no cell {name}")
    if block.is_empty():
        sys.exit(f"gds: cell {name} in {path} is empty")
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds: the DEF places no {name}")
    copies = {}
    for index in block.each_child_cell():
        child = source.cell(index)
        if child.child_cells():
            sys.exit(f"gds: {name}'s cell {child.name} has cells of its own")
        if child.name.startswith("VIA_"):
            copy = layout.create_cell(f"{name}_{child.name}")
            for layer in source.layer_indexes():
                copy.shapes(layout.layer(source.get_info(layer))).insert(child.shapes(layer))
        else:
            copy = layout.cell(child.name) or layout.create_cell(child.name)
        copies[index] = copy.cell_index()
    for layer in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(layer))).insert(block.shapes(layer))
    for instance in block.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copies[instance.cell_index]
        target.insert(array)
    print(f"gds: merged {path} for {name}, {len(copies)} cells below it")


for name, path in blocks.items():
    merge_block(name, path)
for path in flow["cell_gds"]:
    layout.read(path)
    print(f"gds: merged {path}")

# keep only what the design uses
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# check for cells without layout
left_out = []
missing = []
for cell in stream.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in flow["empty_cells"]):
        left_out.append(cell.name)
    else:
        missing.append(cell.name)
for name in sorted(left_out):
    print(f"gds: {name} left empty, the platform has no layout of it")
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing))}")
orphans = [cell.name for cell in stream.top_cells() if cell.name != design]
if orphans:
    sys.exit(f"gds: cells outside {design}: {' '.join(orphans)}")

# Write without time stamps, so that the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(f"{build_dir}/final.gds", save)
print(f"gds: wrote {build_dir}/final.gds, {stream.cells()} cells")
