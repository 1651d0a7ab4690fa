import sys

import pya

# The layers on which two GDS files differ, by the XOR of each layer's merged shapes over the whole
# top cell: the masks that a revision from one to the other needs. Run with -rd new and -rd old.
# Exits 1 when a file cannot be read or has no top cell.


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"gds_layer_diff: FAIL cannot read {path}: {error}")
        sys.exit(1)
    if len(layout.top_cells()) != 1:
        print(f"gds_layer_diff: FAIL {path} has {len(layout.top_cells())} top cells")
        sys.exit(1)
    return layout


layouts = {"new": load(new), "old": load(old)}  # noqa: F821 (set by klayout -rd)
keys = sorted({(info.layer, info.datatype) for layout in layouts.values() for info in layout.layer_infos()})
changed = 0
for layer, datatype in keys:
    regions = {}
    for name, layout in layouts.items():
        index = layout.find_layer(layer, datatype)
        region = pya.Region()
        if index is not None:
            region = pya.Region(layout.top_cell().begin_shapes_rec(index))
        regions[name] = region
    difference = regions["new"] ^ regions["old"]
    if difference.is_empty():
        continue
    changed += 1
    dbu = layouts["new"].dbu
    area = difference.area() * dbu * dbu
    box = difference.bbox()
    print(f"gds_layer_diff: {layer}/{datatype} differs: {area:.3f} um2 in "
          f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
print(f"gds_layer_diff: {changed} of {len(keys)} layers differ")
