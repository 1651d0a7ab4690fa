# only the fill goes to the output, into a top cell of the input's name, for flow/merge_fill.py
source($input)
target($output, source.cell_name)

inside = input(39, 0).holes.sized(-2.0)
raise "fill_activ: no seal ring (39/0)" if inside.is_empty?

# keep-out
# The kit's fill script sizes every device shape of the flat chip, which had not finished after
# half an hour, and a tiled copy took 48 minutes. The outline of every placed cell, grown by 1.5 um
# (the largest spacing of AFil and GFil), covers all of those shapes and takes a minute.
cells = extent("sg13g2_*") + extent("RM_IHPSG13_*") + extent("bondpad*")
raise "fill_activ: no placed cells" if cells.is_empty?
keep_out = cells.sized(1.5, 1.5, "square_limit") + input(1, 23) + input(5, 23)

region = inside - keep_out
activ_fill = fill_pattern("Act_FILL_CELL").shape(1, 22, box(0, 0, 3.4, 3.4)).origin(-0.8, 0).dim(5, 3.4)
gatpoly_fill = fill_pattern("GatP_FILL_CELL").shape(5, 22, box(0, 0, 5, 1.4)).origin(0, -1).dim(5, 3.4)
region.fill(activ_fill, hstep(5.0, 2.5), vstep(0, 5.0))
region.fill(gatpoly_fill, hstep(10.0, 0), vstep(5.0, 2.5))

