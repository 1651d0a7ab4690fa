import re
import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by klayout -rd)
top = layout.top_cell()

# The die is the DEF outline that the flow streams on 189/4.
outline = layout.find_layer(189, 4)
if outline is None or top.shapes(outline).is_empty():
    raise SystemExit("finish_gds: no die outline (189/4) in the top cell")
die = top.shapes(outline).each().__next__().dbbox()

# The ring's PCell draws its edge box outside the width and height it is given, so both are
# reduced by that box to keep the ring on the die.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise SystemExit("finish_gds: no SG13_dev library; run klayout with -n sg13g2")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() - 2 * edge_box
height = die.height() - 2 * edge_box

variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
seal = layout.convert_cell_to_static(variant)
layout.cell(seal).name = "sealring"
top.insert(pya.DCellInstArray(seal, pya.DTrans(die.left, die.bottom)))
layout.cleanup()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"finish_gds: seal ring {die.width():.1f} x {die.height():.1f} um added, {output}")  # noqa: F821
