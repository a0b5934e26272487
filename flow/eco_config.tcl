# RESTART ECO
# Decap cells closer than this to a new cell's first place are taken out
# before legalizing. The release's decap fills a third of the free core,
# and without room the legalizer put new gates up to 190 um from their
# neighbours.
set decap_clearance 25.0               ;# um

# Repair margins. Setup keeps 0.5 ns in hand before routing: the wires of
# the new nets came out up to 0.7 ns slower routed than estimated.
set eco_setup_margin 0.5
set eco_hold_margin 0.1

# First places: each round puts every new cell at the middle of its
# neighbours, new cells included, so that chains of new gates straighten.
set eco_place_passes 15

# A leaf of a clock tree takes a new flop only below the library's fanout
# limit of 8
set leaf_fanout 8
