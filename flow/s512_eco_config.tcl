# RELEASE 1.7: FUNCTIONAL ECO ON THE DERIVATIVE (flow/s512_eco.tcl)
# Read after flow/config.tcl and the derivative's settings
# (flow/s512_config.tcl, flow/s512_eco_sdc.tcl). The stage takes release
# 1.2's settings of the functional ECO and adds what the derivative's layout
# and the new clock gates need. Each setting gives its reason; the trials
# named are those of the stage's development on release 1.7's RTL.
source [file join [file dirname [info script]] eco_config.tcl]

# RELEASE 1.2'S STEPS
# A removed flop leaves its chain, the core chains are cut again into even
# shares (so the chain check holds them to no spread), and the decap is made
# up to the target before detailed routing.
set eco_scan_even 1
set eco_decap_refill 1

# REPAIR MARGINS
# Repair works on every path under its margin, not only the new ones. The
# derivative's worst setup path stands at +0.134 ns and many of its hold
# paths between +0.07 and +0.10 ns at the fast corner, so release 1.1's
# margins (0.5 and 0.1 ns) had repair rework the whole block: a trial on
# the stand-in change added 949 setup buffers and 1,122 hold buffers on
# paths that the ECO never touched. The setup margin stays near the start's
# worst path (+0.134 ns) and over the +0.10 ns goal: at 0.12 ns the input
# path from dsc_ready, whose budget counts from the register mean arrival
# that the new flops move 0.014 ns later, ended at +0.103 ns. The hold
# margin is the derivative's own, so only the ECO's paths and those it
# slowed are repaired.
set eco_setup_margin 0.15
set eco_hold_margin 0.07

# DATABASES
# The stage writes a database after each step (edits and placement, clock
# and scan, repair, global route), for inspection and timing of each step.
set eco_step_databases 1

# SPREADING THE NEW CELLS
# Started at the middle of their neighbours, the new cells piled up where
# their logic meets release 1.6's, and the key word registers' column
# overflowed the global route (2,068 tracks over 1,292 gcell edges) and
# failed setup by 1.2 ns after routing. The placer spreads the new cells
# alone from those first places, every other cell locked, to the
# derivative's own placement density, routability driven.
set eco_spread_density 0.60
set eco_spread_options {-routability_driven}

# Inputs of new cells may move to the nearest net of the same polarity of
# their buffer tree once placed; off, as the buffer trees of release 1.6
# gave no gain that repair did not also give.
set eco_rehang 0

# NEW FLOPS ON LEAVES
# A new flop joins an existing leaf with room only within this reach: a
# sink 100 um away adds about 0.02 pF to a buf_2 leaf and slowed the leaf's
# own registers by up to 0.08 ns in a trial with a reach of 250 um.
set eco_leaf_reach 20.0                ;# um
# The derivative's core skew is 0.563 ns of 0.6 ns at the slow corner, the
# latest register at 2.356 ns. A new flop takes no leaf whose sinks arrive
# within this margin of an end of its clock's register range at the slow
# corner on the start layout's parasitics (a quarter of a narrower range,
# the ports' 0.064 to 0.20 ns). A leaf that clocks an SRAM, a clock gate or
# a buffer takes no new flop: the early SRAMs' advance and the reads of the
# others stay as trimmed.
set eco_leaf_arrival_margin 0.06       ;# ns
# A leaf's arrival at a new flop: its sinks' arrival and the wire to the
# flop at this delay a millimetre at the slow corner (the port fronts' new
# flops on leaves 250 um away came 0.04 to 0.08 ns after their leaves'
# sinks in a trial).
set eco_leaf_wire_delay 0.35           ;# ns/mm

# NEW LEAVES
# Where no leaf lies within reach, a new leaf buffer stands beside the
# driver of a parent net at the level of the leaves, so that the parent and
# its other leaves see only a short wire more (a new leaf 200 um off a buf_2
# parent slowed that parent's own registers by about 0.1 ns in a trial);
# the longer wire is the new leaf's own, to its few flops, and by its length
# the new leaf takes the master named here, up to that many um, whose wire
# costs the given delay a millimetre. Of the parents whose leaves hold
# scan flops alone and arrive inside the margin, driven by at least
# eco_parent_min_drive (a buf_1 parent took a port front's new flops
# 0.12 ns past the latest register of their clock), keeping eco_parent_room
# under the fanout limit and with fewer than eco_parent_new_leaves new
# leaves, the one with the least predicted arrival is taken: its leaves'
# arrival less the gain of a lightly loaded leaf, and the new leaf's wire.
# The prediction must keep the margin first; failing that, the drive rule
# goes too, down to level eco_new_leaf_least_strict, and the arrival check
# after the stage judges the result. Later new flops within
# eco_leaf_share_reach of a new leaf's first flop share it, up to
# eco_new_leaf_flops. A trial with the leaf at its first flop on the
# nearest parent delivered the readers' new flops up to 2.53 ns, and the
# parents' own registers up to 2.50 ns; beside the parent with the masters
# below, 2.53 and 2.38 ns.
set eco_new_leaf_at parent
set eco_new_leaf_choice predicted
set eco_new_leaf_masters {100 sg13g2_buf_2 0.35 300 sg13g2_buf_4 0.18 100000 sg13g2_buf_8 0.09}
set eco_new_leaf_gain 0.03             ;# ns
set eco_parent_min_drive 2
set eco_parent_room 2
set eco_parent_new_leaves 1
set eco_new_leaf_least_strict 0
set eco_leaf_share_reach 50.0          ;# um
set eco_new_leaf_flops 4
# A new leaf's wire to its first flop stays within this at every level but
# the last, which takes the nearest parent: chosen by the least predicted
# arrival alone, new leaves stood 0.8 to 2.3 mm from their flops and broke
# the 150 ps clock slew limit at the typical corner in a trial.
set eco_new_leaf_max_wire 150.0        ;# um

# ARRIVAL ROUNDS
# Each new flop on a leaf may be timed on the repair's view after joining
# (which read the final arrivals of new flops within -0.04 to +0.08 ns,
# mean +0.03, in a trial) and moved to another leaf when it lies within
# eco_arrival_guard, and eco_arrival_bias more at the upper end, of an end
# of its clock's range. Off: around the key buffer readers every leaf
# arrives near the top of the range, and four rounds moved the readers'
# flops to farther leaves and later arrivals.
set eco_arrival_rounds 0
set eco_arrival_guard 0.01             ;# ns
set eco_arrival_bias 0.03              ;# ns

# NEW CLOCK GATES
# Each new gate stands beside the gate that it mirrors (eco_gate_inserts)
# and takes its clock from a new buffer of the master of the mirrored
# gate's clock driver, on that driver's own input net (a sibling at the
# level of the mirrored gates), at most eco_gate_sibling_share new gates a
# sibling, so the mirrored gates' net keeps its load. With seven to one
# sibling the new words' flops arrived up to 0.04 ns later than with four.
# Taking all new gates beside g_word[7]'s net, which the clock reaches
# 0.07 ns before the other word gates', put seven siblings 900 um from their
# gates and their flops' clock 0.8 ns late, so eco_gate_earliest_net is off.
# Decap within gate_clearance of the places of the mirrored gates, their
# flops and the sibling buffers gives way.
set eco_gate_subtree 1
set eco_gate_sibling_share 4
set eco_gate_earliest_net 0
set gate_clearance 10.0                ;# um

# THE NEW GATES' SUBTREES
# Below each new gate, a copy of the mirrored gate's subtree as the final
# netlist of release 1.6 has it: the same masters and levels (a root
# inverter, one or two inverters, buf_2 leaves). With "twin", each new flop
# stands beside the flop it pairs with by name, each copied buffer beside
# its twin, and each leaf takes the new flops whose twins its twin leaf
# clocks; with "place", the leaves take the flops in groups cut by their
# legal places (up to 0.08 ns later in a trial). eco_leaf_flops_max above 0
# splits larger mirrored leaves by place (later as well in a trial, as the
# mirrored inverters then drive more leaves).
set eco_subtree_leaves twin
set eco_leaf_flops_max 0

# The new gates' sibling buffers stand one level above the mirrored word
# gates' net, at the level of the ident mask gates that share that net's
# parent: beside the word gates' own net the new words' flops came up to
# 0.08 ns after every register of release 1.6 at the slow corner, 0.06 ns
# of it below the gates, as their flops stand farther apart than their twins.
set eco_gate_levels_up 1
# Their master: with the buf_16 of the net's driver the new words' flops
# came 0.014 ns before the earliest register of release 1.6.
set eco_gate_sibling_master sg13g2_buf_8
# By the mirrored gates' net: g_word[7]'s own net (clknet_leaf_10) reaches
# its gate 0.07 ns before the other word gates' net, so its new word took
# its clock 0.009 ns before the earliest register at the fast corner with a
# buf_8 sibling.
set eco_gate_sibling_masters {clknet_leaf_10_core_clk sg13g2_buf_4}

# NEW FLOPS WITH A TWIN
# A new flop whose name maps to a register of release 1.6 by these patterns
# is placed beside it and takes a leaf near it: the ports' word counts came
# up to 0.02 ns after their clock's latest register on new leaves of their
# own, and up to 0.09 ns after it on their twins' leaves while placed where
# the placer spread them. Each twin is the register that the new flop works
# with. Without twins, the eight refused number flops of each port took the
# port's leaves near its front end first, and rx_clk1 had no leaf left
# for its word count. Beside kbuf_wen, port 3's refused_now_q took a new
# leaf and came 0.146 ns after its clock's latest register at the slow
# corner; beside frame_count_q[0], 0.025 ns. The readers' early fetch
# registers stand beside the reader's own registers of release 1.6 (the
# mark, fetch and read registers): on new leaves of their own, whose
# arrival the stage predicts 0.1 ns early, u_kbuf_reader2.count_start[0]
# came at 2.402 ns, past release 1.6's latest register, and core skew
# reached 0.604 ns.
set eco_flop_twins {
  {wr_count_gray} {wr_ptr_gray}
  {g_count_sync} {g_wr_sync}
  {rd_ptr_gray_free} {rd_ptr_gray}
  {count_start} {mark_gray}
  {count_reset} {marked_gray}
  {count_last(\\?\[[0-9]\\?\])\$_DFF_PP0_} {g_wr_sync\1.u_sync.q$_DFF_PP0_}
  {commit_seen} {read_q}
  {(men_early|read_early)\$_DFF_PP0_} {read_q$_DFF_PP0_}
  {(early_q|given_up|start_owed)\$} {armed_up$}
  {(next_word|stall)(\\?\[[0-9]\\?\])} {fetch_slot_q\2}
  {refused_num_q} {frame_count_q}
  {refused_hold_q} {frame_count_q[0]}
  {refused_now_q} {frame_count_q[0]}
  {^dsc_(shown_q\[[0-9]\]|held_q)\$_DFF_PP0_$} {u_dsc_queue.dsc_valid$_DFFE_PP0P_}
}
# Such a flop starts at its twin's place and joins, of the usable leaves
# with room within this reach, the one whose sinks arrive first with the
# wire counted: on their twins' own leaves a port's count flops came up to
# 0.003 ns after their clock's latest register, and rx_clk2's write pointer
# leaves are full.
set eco_twin_leaf_reach 60.0           ;# um
# The wire to such a leaf is counted at this delay a millimetre at the slow
# corner. Within 150 um and at 1.0 ns/mm, more count flops ended outside
# their clock's range than within 60 um and at 0.35.
set eco_twin_wire_delay 0.35           ;# ns/mm
