# Gaps under 18 nm on M2 and M3, at any edge lengths
# Sign-off runs this deck beside the kit's ([decks] own). The design rule
# manual asks for 18 nm between two M2 (or M3) edges longer than 36 nm and
# for 20 to 31 nm at line ends and corners, so any gap under 18 nm breaks a
# spacing rule whatever the edges' lengths. The Euclidean metric counts line
# ends and corners; space counts notches inside one polygon too.
# scripts/check_metal_space.py makes the same measure over the whole die.

source($input, $top_cell)
report("metal_space", $report)
deep

m2 = input(20, 0)
m3 = input(30, 0)

m2.space(18.nm, euclidian).output("M2.space_18nm", "Two M2 edges closer than 18 nm, line ends and corners included")
m3.space(18.nm, euclidian).output("M3.space_18nm", "Two M3 edges closer than 18 nm, line ends and corners included")
