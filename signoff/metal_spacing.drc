# Metal spacing floor at every edge, short ones included
#
# The ASAP7 design rule manual (section 3.12, M1-M3 design rules, table
# 3.12.1) sets the spacing between two facing M1, M2 or M3 edges by their
# lengths: 18 nm where both are longer than 36 nm (M1.S.1), and 25 to 31 nm
# where one or both are shorter (M1.S.2 to M1.S.5). The kit's deck that
# sign-off runs takes a marker out of its S.1 rule as soon as it touches an
# edge shorter than 36 nm, and out of its S.2 rule as soon as it touches an
# edge of 36 nm or more, so a gap between a line end and the side of a wire
# is measured by neither rule, however small. This deck holds every gap
# between facing edges of one metal layer, whatever their lengths, to the
# smallest spacing that the manual allows on the layer: 18 nm on M1 to M3
# (M1.S.1), 24 nm on M4 and M5 (M4.S.1), 32 nm on M6 and M7 (M6.S.1) and
# 40 nm on M8 and M9 (M8.S.1), on the whole layout. A gap under the floor
# breaks the manual whichever rule its edges fall under. Gaps are measured
# in projection (facing edges only). Corners that face each other with no
# edge overlap are held to the manual's corner-to-corner spacing, 20 nm on
# M1 to M3 (M1.S.6, M2.S.6, M3.S.6); M4 to M9 have no such rule. The larger
# spacings at short edges are measured by signoff/short_edge_spacing.drc.
#
# Run by sign-off as an own deck ([decks] own), and on its own:
#   klayout -b -r signoff/metal_spacing.drc -rd input=GDS -rd top_cell=CELL -rd report=FILE.lyrdb
# (give the report an absolute path)

source($input, $top_cell)
report("Metal spacing floor at every edge", $report)
deep
threads(($threads || 4).to_i)

[["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18], ["M4", 40, 24], ["M5", 50, 24],
 ["M6", 60, 32], ["M7", 70, 32], ["M8", 80, 40], ["M9", 90, 40]].each do |name, layer, gap|
  input(layer, 0).space(gap.nm, projection).output("#{name}.S.1",
    "#{name}: two facing edges closer than #{gap} nm, whatever their lengths")
end

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, layer|
  input(layer, 0).space(20.nm, euclidian, projecting < 1.dbu).output("#{name}.S.6",
    "#{name}.S.6: two corners closer than 20 nm, with no edge overlap")
end
