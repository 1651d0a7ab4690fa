import os
import tempfile

import pya

# The fill of each free strip starts where that strip allows, which can lie off the kit's 5 nm
# drawing grid; each fill instance is moved onto the grid. Fill shapes keep 0.44 um apart in
# flow/fill_metal.drc, so a move of 2.5 nm at most leaves them over the 0.42 um of MxFil.b.
GRID_NM = 5

layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by klayout -rd)
top_name = layout.top_cell().name
moved = 0
for path in fill.split():  # noqa: F821
    fill_layout = pya.Layout()
    fill_layout.read(path)
    fill_top = fill_layout.top_cell()
    if fill_top.name != top_name or fill_top.child_instances() == 0:
        raise SystemExit(f"merge_fill: {path} holds no fill under {top_name}")
    grid = round(GRID_NM * 1e-3 / fill_layout.dbu)
    for instance in list(fill_top.each_inst()):
        array = instance.cell_inst
        displacement = array.trans.disp
        snapped = pya.Vector(round(displacement.x / grid) * grid, round(displacement.y / grid) * grid)
        if snapped != displacement:
            array.trans = pya.Trans(array.trans.rot, array.trans.is_mirror(), snapped)
            instance.cell_inst = array
            moved += 1
    with tempfile.TemporaryDirectory() as folder:
        snapped_path = os.path.join(folder, "fill.gds")
        fill_layout.write(snapped_path)
        layout.read(snapped_path)
if len(layout.top_cells()) != 1:
    raise SystemExit("merge_fill: the fill did not merge into one top cell")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"merge_fill: {len(fill.split())} fill layouts merged into {output}, {moved} instances moved onto the grid")  # noqa: F821
