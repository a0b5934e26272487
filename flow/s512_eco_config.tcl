# RELEASE 1.7: FUNCTIONAL ECO ON THE DERIVATIVE (flow/s512_eco.tcl)
# Read after flow/config.tcl and the derivative's settings
# (flow/s512_config.tcl). The stage takes release 1.2's settings of the
# functional ECO and adds what the derivative's layout and the new clock
# gates need. Each setting gives its reason.
source [file join [file dirname [info script]] eco_config.tcl]

# Release 1.2's steps: a removed flop leaves its chain, the core chains are
# cut again into even shares (so the chain check holds them to no spread),
# and the decap is made up to the target before detailed routing.
set eco_scan_even 1
set eco_decap_refill 1

# A new flop more than this from the nearest clock leaf with room gets a
# new leaf buffer, on the parent net of the nearest leaf whose parent has
# room (release 1.2's rule), beside that leaf's buffer. Release 1.2 took
# 100 um; new leaves beside far flops delivered the port fronts' new flops
# up to 0.09 ns after every register of their clock in a trial, so an
# existing leaf with room is taken up to 250 um away, where its clock slew
# at the typical corner stays well under 150 ps for a buf_2 leaf.
set eco_leaf_reach 20.0                ;# um

# A new leaf stands at its first flop, on the tree net of the leaves' level
# whose driver is nearest; a later new flop shares it within this reach.
set eco_leaf_share_reach 50.0          ;# um

# Decap within this of the place of a new gate's twin, or of the driver
# beside which a sibling buffer stands, gives way to the new cell.
set gate_clearance 10.0                ;# um

# LEAVES THAT A NEW FLOP MAY TAKE
# The derivative's core skew is 0.563 ns of 0.6 ns at the slow corner, the
# latest register at 2.356 ns. A new sink slows its leaf, so a new flop
# takes no leaf whose sinks arrive within this margin of the latest
# register arrival of its clock, nor one within it of the earliest, at the
# slow corner on the start layout's parasitics. At 0.03 ns a trial still
# put a reader's new flop 0.13 ns past the latest register. A clock whose registers'
# range is narrower than four times the margin (the ports, 0.064 ns for
# rx_clk2) takes a quarter of its range as the margin. A leaf that clocks an SRAM
# takes no new flop: the early SRAMs' advance and the reads of the others
# stay as trimmed.
set eco_leaf_arrival_margin 0.06       ;# ns
# A leaf's arrival at a new flop is its sinks' arrival and the wire to the
# flop, counted at this delay a millimetre at the slow corner. In a trial
# the port fronts' new flops on leaves up to 250 um away came 0.04 to
# 0.08 ns after their leaves' sinks.
set eco_leaf_wire_delay 0.35           ;# ns/mm

# NEW CLOCK GATES
# A new gate takes its clock from the net of the routed gate that it
# mirrors (same unit and index, eco_gate_inserts) while that net has room
# under the fanout limit, else from a new buffer of the same master beside
# that net's driver, on the driver's own input net (a sibling at the same
# level of the tree). Below the gate the stage builds a copy of the
# mirrored gate's own subtree, with its masters and levels, and hands the
# new flops to the copied leaves by place.
set eco_gate_subtree 1

# REPAIR MARGINS
# Repair works on every path under its margin, not only the new ones. The
# derivative's worst setup path stands at +0.134 ns and many of its hold
# paths between +0.07 and +0.10 ns at the fast corner, so release 1.1's
# margins (0.5 and 0.1 ns) had repair rework the whole block: a trial on
# the stand-in change added 949 setup buffers and 1,122 hold buffers on
# paths that the ECO never touched. The setup margin stays just under the
# start's worst path and over the +0.10 ns goal, and the hold margin is the
# derivative's own (flow/s512_config.tcl), so only the ECO's paths and
# those it slowed are repaired.
set eco_setup_margin 0.12
set eco_hold_margin 0.07

# The stage writes a database after each step (edits and placement, clock
# and scan, repair), for inspection and timing of each step.
set eco_step_databases 1

# SPREADING THE NEW CELLS
# The placer spreads the new cells from their first places (flow/s512_eco.tcl,
# SPREAD) with every other cell locked, to the derivative's own placement
# density, routability driven.
set eco_spread_density 0.60
set eco_spread_options {-routability_driven}

# NEW LEAVES
# A new leaf hangs only on a parent net driven by a buffer of at least this
# drive, and only where its sibling leaves' arrival, less the gain of a
# lightly loaded new leaf, stays inside its clock's range by the margin.
set eco_parent_min_drive 2
set eco_new_leaf_gain 0.03             ;# ns
# A parent takes a new leaf only while it keeps this much room under the
# fanout limit, and a new leaf takes at most this many flops: a buf_4 parent
# filled to 8 with a new leaf of 8 flops delivered them 0.35 ns past the
# latest register in a trial, and slowed its other leaves too.
set eco_parent_room 2
set eco_new_leaf_flops 4
set eco_parent_new_leaves 1

# A sibling buffer for new gates takes at most eco_gate_sibling_share (set
# below): the word gates' own leaf drives seven, and their flops are among
# the latest registers of the core clock (2.35 of 2.356 ns at the slow
# corner), so the new gates' siblings carry less load and deliver earlier.

# Inputs of new cells move to the nearest net of their buffer tree
# (flow/s512_eco.tcl, after the first legalisation).
set eco_rehang 0

# ARRIVAL ROUNDS
# After the new flops join their leaves, each one's clock arrival at the
# slow corner on the repair's view must keep eco_arrival_guard (a quarter of
# a narrower range) from both ends of its clock's register range in release
# 1.6, and eco_arrival_bias more from the upper end, the mean by which the
# view read the final extracted arrivals of new flops early in a trial
# (-0.04 to +0.08 ns, mean +0.03). A flop outside leaves its leaf, which
# takes no new flop any more, and joins another, for at most this many
# rounds; the arrival check after the stage judges the result.
set eco_arrival_rounds 0
set eco_arrival_guard 0.01             ;# ns
set eco_arrival_bias 0.03              ;# ns

# Each new gate takes its clock beside its own twin's net, as many new
# gates to a sibling buffer as that net drives word gates. Taking all of
# them beside g_word[7]'s net, which the clock reaches 0.07 ns before the
# others', put seven of the sibling buffers 900 um from their gates in a
# trial and their flops' clock 0.8 ns late, so eco_gate_earliest_net is off.
set eco_gate_earliest_net 0
set eco_gate_sibling_share 4

# A mirrored leaf holds at most this many new flops; one of more is split
# into leaves of the same master on the same parent, its flops cut by
# place: the mirrored leaves of five and six flops, each beside its twin's,
# took longer wires than their twins' as the legalizer set the new flops a
# little apart, and their flops arrived up to 0.05 ns after their twins'.
set eco_leaf_flops_max 0

# Leaves of the new gates' subtrees: "place" cuts the new flops into groups
# by their legal places (flow/s512_eco.tcl, THE MIRROR), "twin" mirrors the
# twin's leaves flop for flop.
set eco_subtree_leaves twin

# Where a new leaf stands ("flop": at its first flop; "parent": beside its
# parent's driver), how its parent is chosen ("nearest": the nearest
# driver; "predicted": the least predicted arrival), and the least strict
# level of the parent rules (2: arrival prediction and drive, 1: drive, 0:
# neither). Trials with the leaf beside the parent and the least predicted
# arrival delivered the readers' new flops up to 2.70 ns at the slow corner,
# against 2.53 ns for the leaf at its flop on the nearest parent.
set eco_new_leaf_at parent
set eco_new_leaf_choice predicted
set eco_new_leaf_least_strict 0

# A new leaf beside its parent's driver ("parent") takes, by its distance to
# its first flop, the master named here, up to that many um, with the delay
# a millimetre of its wire to the flops at the slow corner.
set eco_new_leaf_masters {100 sg13g2_buf_2 0.35 300 sg13g2_buf_4 0.18 100000 sg13g2_buf_8 0.09}
