# METAL-ONLY ECO HOOKS
# What the metal-only ECO's route needs beyond OpenROAD's commands. Only
# that stage loads this file, so the release stages keep their inputs.

# A metal-only ECO may add no cell, so the router cures antennas with
# metal bridges alone.
proc metal_only_route_options {} {
  return [list -bridge_antennas]
}
