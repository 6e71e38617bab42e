# M1 to M3 spacing at short edges
#
# The ASAP7 design rule manual (section 3.12, M1-M3 design rules, table
# 3.12.1) sets the spacing between two facing M1, M2 or M3 edges by their
# lengths:
#   M1.S.2  tip to side, one edge 36 nm or shorter, the other longer  25 nm
#   M1.S.3  tip to tip, both edges from 24 nm to 36 nm                27 nm
#   M1.S.4  tip to tip, both edges shorter than 24 nm                 31 nm
#   M1.S.5  tip to tip, one from 24 nm to 36 nm, the other shorter    31 nm
# and the same for M2 and M3 (M1.S.1, 18 nm where both edges are longer,
# is held by signoff/metal_spacing.drc). The kit's deck that sign-off runs
# drops the markers of its S.2 rule that touch an edge of 36 nm or more, of
# S.3 that touch one of 36 nm or more, and of S.4 and S.5 that touch one of
# 24 nm or more, so it measures none of the tip-to-side gaps and few of the
# others. This deck measures the four rules as the table words them, on
# the edges of the merged shapes, classed by length, on the whole layout.
# Gaps are measured in projection (facing edges only); the corner-to-corner
# rule (M1.S.6) is left to the kit's deck.
#
# Run by sign-off as an own deck ([decks] own), and on its own:
#   klayout -b -r signoff/short_edge_spacing.drc -rd input=GDS -rd top_cell=CELL -rd report=FILE.lyrdb
# (give the report an absolute path)

source($input, $top_cell)
report("M1 to M3 spacing at short edges", $report)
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
