import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by klayout -rd)
top_name = layout.top_cell().name
for path in fill.split():  # noqa: F821
    fill_layout = pya.Layout()
    fill_layout.read(path)
    if fill_layout.top_cell().name != top_name or fill_layout.top_cell().child_instances() == 0:
        raise SystemExit(f"merge_fill: {path} holds no fill under {top_name}")
    layout.read(path)
if len(layout.top_cells()) != 1:
    raise SystemExit("merge_fill: the fill did not merge into one top cell")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"merge_fill: {len(fill.split())} fill layouts merged into {output}")  # noqa: F821
