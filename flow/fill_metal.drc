# Run once for each of Metal1 to Metal5 (-rd metal=N); only the fill goes to the output, into a top
# cell of the input's name, for flow/merge_fill.py.
number = $metal.to_i
layer, direction = { 1 => [8, :h], 2 => [10, :v], 3 => [30, :h], 4 => [50, :v], 5 => [67, :h] }[number]
raise "fill_metal: no metal #{$metal}" if layer.nil?
source($input)
target($output, source.cell_name)

inside = input(39, 0).holes
raise "fill_metal: no seal ring (39/0)" if inside.is_empty?
keep_out = input(layer, 22).sized(0.42, 0.42, "square_limit") | input(layer, 0).sized(0.42, 0.42, "square_limit") |
  input(26, 0).sized(1.0, 1.0, "square_limit") | input(layer, 23) | input(layer, 24) | input(160, 0)
region = inside - keep_out

# squares, bars along the routing direction, and small squares
# The kit's fill script spaces 1 um squares 1.5 to 2.0 um apart on a fixed grid, which left Metal2 to
# Metal5 at 14 to 24% in 800 um windows over the logic, against the 25% of MxFil.h: routing leaves
# strips of 1.8 to 2.5 um between wires there. Bars along the strips, about the least spacing of MxFil.b,
# and an origin found for each strip bring the worst window to 26%. Each shape's footprint carries
# half the spacing on every side, so shapes of every size keep it from each other.
spacing = 0.44
# On Metal4 and Metal5, open areas get squares 1.2 um apart (about 45% there), so that the layers
# stay under the 60% of Mn.k over the whole chip: with 0.42 um they came to 66%, and with 1.2 to 57
# and 54%.
square_spacing = number >= 4 ? 1.2 : spacing
bar_width, bar_height = direction == :v ? [1.0, 3.0] : [3.0, 1.0]
square = fill_pattern("Met#{number}_M_FILL_CELL").shape(layer, 22, box(0, 0, 2.5, 2.5))
  .origin(-square_spacing / 2, -square_spacing / 2).dim(2.5 + square_spacing, 2.5 + square_spacing)
bar = fill_pattern("Met#{number}_B_FILL_CELL").shape(layer, 22, box(0, 0, bar_width, bar_height))
  .origin(-spacing / 2, -spacing / 2).dim(bar_width + spacing, bar_height + spacing)
small = fill_pattern("Met#{number}_S_FILL_CELL").shape(layer, 22, box(0, 0, 1.0, 1.0))
  .origin(-spacing / 2, -spacing / 2).dim(1.0 + spacing, 1.0 + spacing)

left = region.fill_with_left(square, hstep(2.5 + square_spacing), vstep(2.5 + square_spacing))
left = left.fill_with_left(bar, hstep(bar_width + spacing), vstep(bar_height + spacing), multi_origin)
left.fill(small, hstep(1.0 + spacing), vstep(1.0 + spacing), multi_origin)
