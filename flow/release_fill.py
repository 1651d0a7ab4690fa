import pya

# Release 1.0's fill layouts, one a layer, for a layout whose metal differs from release 1.0's only
# by a few new wires. A fill shape that comes within the fill rules' distance of metal that the
# new layout adds is taken out, and the room it leaves is filled again with 1 um squares, the
# smallest fill of flow/fill_metal.drc. Every other fill shape stays where release 1.0 put it.
# Run with -rd input (the new layout, sealed, before metal fill), -rd start (release 1.0's), -rd fill
# (release 1.0's fill layouts, 7_3_fill_LAYER.gds) and -rd output (the prefix of the new ones).
METALS = {"metal1": 8, "metal2": 10, "metal3": 30, "metal4": 50, "metal5": 67}
SPACING = 0.42
MARGIN = 0.22


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index))


new = read(input)  # noqa: F821 (set by klayout -rd)
old = read(start)  # noqa: F821
inside = region(new, 39, 0).holes()
if inside.is_empty():
    raise SystemExit("release_fill: no seal ring (39/0) in the new layout")

for path in fill.split():  # noqa: F821
    name = path.rsplit("7_3_fill_", 1)[-1].removesuffix(".gds")
    layout = read(path)
    top = layout.top_cell()
    if top.name != new.top_cell().name:
        raise SystemExit(f"release_fill: {path} holds no fill under {new.top_cell().name}")
    dbu = layout.dbu
    removed = 0
    added = 0
    if name in METALS:
        layer = METALS[name]
        grow = round(SPACING / dbu)
        added_metal = region(new, layer, 0) - region(old, layer, 0)
        keep_out = added_metal.sized(grow, grow, 2)
        freed = pya.Region()
        if not keep_out.is_empty():
            area = keep_out.bbox()
            # an array of fill loses only its members that clash
            for instance in list(top.each_inst()):
                if not instance.bbox().overlaps(area) or keep_out.interacting(pya.Region(instance.bbox())).is_empty():
                    continue
                cell_box = instance.cell.bbox()
                members = list(instance.cell_inst.each_trans()) if instance.is_regular_array() \
                    else [instance.cell_inst.trans]
                cell_index = instance.cell_index
                instance.delete()
                for trans in members:
                    box = cell_box.transformed(trans)
                    if box.overlaps(area) and not keep_out.interacting(pya.Region(box)).is_empty():
                        freed.insert(box)
                        removed += 1
                    else:
                        top.insert(pya.CellInstArray(cell_index, trans))

        # the room freed, less every fill rule's keep-out in the new layout and the fill left
        if not freed.is_empty():
            square = layout.cell(f"Met{name[-1]}_S_FILL_CELL")
            if square is None:
                raise SystemExit(f"release_fill: no 1 um fill cell in {path}")
            fill_index = layout.layer(layer, 22)
            kept = pya.Region(top.begin_shapes_rec(fill_index))
            blocked = (region(new, layer, 0).sized(grow, grow, 2) | region(new, layer, 22).sized(grow, grow, 2)
                       | region(new, 26, 0).sized(round(1.0 / dbu), round(1.0 / dbu), 2)
                       | region(new, layer, 23) | region(new, layer, 24) | region(new, 160, 0)
                       | kept.sized(round(MARGIN / dbu), round(MARGIN / dbu), 2))
            room = (freed & inside) - blocked
            margin = round(MARGIN / dbu)
            size = round(1.0 / dbu)
            footprint = pya.Box(-margin, -margin, size + margin, size + margin)
            before = top.child_instances()
            top.fill_region(room, square.cell_index(), footprint, None, None, pya.Vector(), None)
            added = top.child_instances() - before
    layout.write(f"{output}_{name}.gds")  # noqa: F821
    print(f"release_fill: {name}: {removed} fill shapes taken out, {added} put in")
