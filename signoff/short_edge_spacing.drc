# Metal spacing at short edges and line ends
#
# M1 to M3. The ASAP7 design rule manual (section 3.12, M1-M3 design
# rules, table 3.12.1) sets the spacing between two facing M1, M2 or M3
# edges by their lengths:
#   M1.S.2  tip to side, one edge 36 nm or shorter, the other longer  25 nm
#   M1.S.3  tip to tip, both edges from 24 nm to 36 nm                27 nm
#   M1.S.4  tip to tip, both edges shorter than 24 nm                 31 nm
#   M1.S.5  tip to tip, one from 24 nm to 36 nm, the other shorter    31 nm
# and the same for M2 and M3 (M1.S.1, 18 nm where both edges are longer,
# and the corner-to-corner M1.S.6 are held by signoff/metal_spacing.drc).
# The kit's deck that sign-off runs drops the markers of its S.2 rule that
# touch an edge of 36 nm or more, of S.3 that touch one of 36 nm or more,
# and of S.4 and S.5 that touch one of 24 nm or more, so it measures none
# of the tip-to-side gaps and few of the others. This deck measures the
# four rules as the table words them, on the edges of the merged shapes,
# classed by length.
#
# M4 to M7 (sections 3.14 and 3.16, tables 3.14.1 and 3.16.1). Each layer
# routes one way (M4 and M6 along x, M5 and M7 along y), and its line ends
# are the edges across that direction. Two line ends that face each other
# along the routing direction stand at least 40 nm apart, whatever the
# edges' lengths (M4.S.2, and alike on M5 to M7); so do two line ends on
# adjacent tracks (M4.S.3 without a parallel run, M4.S.4 with one). Two
# shapes count as on adjacent tracks here where their sides lie closer than
# one track pitch of minimum wires (48 nm on M4 and M5, 64 nm on M6 and M7):
# each shape is grown across the routing direction by the layer's smallest
# spacing (24 or 32 nm), and the line ends of the grown shapes are measured
# to 40 nm. A marker of that measure that touches an S.2 marker is left to
# S.2, so the S.3 item counts the adjacent-track pairs (both S.3 and S.4).
# The minimum parallel run of M4.S.5 is not a spacing and is left to the
# kit's deck.
#
# M8 and M9 (section 3.18, table 3.18.1). The spacing between two facing
# edges grows with their lengths, as the table words them: 40 nm where
# both are 80 nm or longer (S.1), 43 nm where one is shorter (S.2), 46 nm
# where both are (S.3), and, where one edge is from 60 to 80, 80 to 120,
# 120 to 500, 500 to 1000 or at least 1000 nm long, 60, 80, 120, 500 or
# 1000 nm (S.4 to S.8). The kit's deck drops the markers of its S.2 rule
# that touch an edge of 80 nm or more.
#
# Every rule runs on the whole layout, where the kit's deck reads a sample
# of windows on a large die. Gaps are measured in projection (facing edges
# only).
#
# Run by sign-off as an own deck ([decks] own), and on its own:
#   klayout -b -r signoff/short_edge_spacing.drc -rd input=GDS -rd top_cell=CELL -rd report=FILE.lyrdb
# (give the report an absolute path)

source($input, $top_cell)
report("Metal spacing at short edges and line ends", $report)
deep
threads(($threads || 4).to_i)

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, layer|
  edges = input(layer, 0).edges
  short = edges.with_length(0, 36.nm + 1.dbu)
  long = edges.with_length(36.nm + 1.dbu, 100.mm)
  under_24 = edges.with_length(0, 24.nm)
  from_24 = edges.with_length(24.nm, 36.nm + 1.dbu)
  short.separation(long, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2: one edge 36 nm or shorter, the other longer, under 25 nm")
  from_24.space(27.nm, projection).output("#{name}.S.3",
    "#{name}.S.3: both edges from 24 nm to 36 nm, under 27 nm")
  under_24.space(31.nm, projection).output("#{name}.S.4",
    "#{name}.S.4: both edges shorter than 24 nm, under 31 nm")
  from_24.separation(under_24, 31.nm, projection).output("#{name}.S.5",
    "#{name}.S.5: one edge from 24 nm to 36 nm, the other shorter, under 31 nm")
end

# [layer, GDS layer, angle of its line ends, smallest spacing]
[["M4", 40, 90, 24], ["M5", 50, 0, 24], ["M6", 60, 90, 32], ["M7", 70, 0, 32]].each do |name, layer, ends, gap|
  metal = input(layer, 0)
  same = metal.edges.with_angle(ends).space(40.nm, projection)
  same.output("#{name}.S.2", "#{name}.S.2: two line ends facing along the routing direction, under 40 nm")
  grown = ends == 90 ? metal.sized(0, gap.nm) : metal.sized(gap.nm, 0)
  adjacent = grown.edges.with_angle(ends).space(40.nm, projection).polygons
  adjacent.not_interacting(same.polygons).output("#{name}.S.3",
    "#{name}.S.3: two line ends on adjacent tracks (S.3, S.4), under 40 nm")
end

[["M8", 80], ["M9", 90]].each do |name, layer|
  edges = input(layer, 0).edges
  short = edges.with_length(0, 80.nm)
  long = edges.with_length(80.nm, 100.mm)
  long.space(40.nm, projection).output("#{name}.S.1",
    "#{name}.S.1: both edges 80 nm or longer, under 40 nm")
  short.separation(long, 43.nm, projection).output("#{name}.S.2",
    "#{name}.S.2: one edge under 80 nm, the other longer, under 43 nm")
  short.space(46.nm, projection).output("#{name}.S.3",
    "#{name}.S.3: both edges under 80 nm, under 46 nm")
  [["S.4", 60, 80, 60], ["S.5", 80, 120, 80], ["S.6", 120, 500, 120],
   ["S.7", 500, 1000, 500], ["S.8", 1000, 100_000_000, 1000]].each do |rule, from, to, gap|
    edges.with_length(from.nm, to.nm).separation(edges, gap.nm, projection).output("#{name}.#{rule}",
      "#{name}.#{rule}: one edge from #{from} nm#{to < 100_000_000 ? " to #{to} nm" : " up"}, under #{gap} nm")
  end
end
