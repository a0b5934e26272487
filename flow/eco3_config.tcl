# METAL-ONLY ECO
# Release 1.4 changes metal and via masks alone: the cells of release 1.3,
# fill and decap included, keep their places, and only the nets that the
# edits touch are routed again.
set eco_metal_only 1

# New wires use the fewest layers that can reach a spare cell: its pins are
# on Metal1, so Via1 and Metal2 are needed, and Metal2 runs north to south
# only, so a wire that turns needs Via2 and Metal3.
set eco_route_layers {Metal1 Via1 Metal2 Via2 Metal3}
set eco_route_bottom Metal1
set eco_route_top Metal3

# Old wires of the edited nets may also go where they no longer serve. The
# request nets of ports 0, 1 and 3 reach their moved loads over Metal4, so
# Via3 and Metal4 change by removal alone. Keeping those wires as dead ends
# on their drivers hemmed in a driver's pin (a spacing marker at _16950_'s
# output in a trial) and left up to 0.2 mm of dead wire on a request net.
# Everything from Via4 up stays.
set eco_metal_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}

# Nets whose pins or wires lie within this distance of a routed net's pins
# are held in place in the router's scratch layout. Nets farther away
# can't meet the new wires.
set eco_hold_margin 40.0               ;# um
