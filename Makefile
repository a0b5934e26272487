# BOURREE-FRER BUILD

BUILD ?= build
NPROC ?= 8

.PHONY: all
all: sim

include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard model/murphi/*.mk)
include $(wildcard eco/*.mk)
include $(wildcard r13/*.mk)
include $(wildcard eco3/*.mk)
include $(wildcard g160/*.mk)
include $(wildcard r18/*.mk)
# The derivative's names first, since its layout and bench rules take them
# as prerequisites.
include s512/s512.mk
include $(filter-out s512/s512.mk,$(wildcard s512/*.mk))
include $(wildcard s512/eco/*.mk)

# SIGN-OFF

SIGNOFF_CONFIG = signoff/frer.toml
ECO_SIGNOFF_CONFIG = signoff/frer_$(ECO).toml
CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants

.PHONY: signoff-bench signoff-eco-bench signoff-eco2-bench signoff-early
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(NPROC)

# An ECO's patched RTL and testbench under its own configuration
signoff-eco-bench: eco_sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(NPROC) --out $(BUILD)/signoff/frer_$(ECO)_bench

signoff-eco2-bench:
	@$(MAKE) --no-print-directory signoff-eco-bench ECO=eco2

# Release 1.3's patched RTL and testbench under its configuration
.PHONY: signoff-r13-bench
signoff-r13-bench: r13_sources
	signoff run signoff/frer_r13.toml --only $(CI_SIGNOFF_CHECKS) -j $(NPROC) --out $(BUILD)/signoff/frer_r13_bench

# Release 1.4's patched RTL and testbench under its configuration
.PHONY: signoff-eco3-bench
signoff-eco3-bench: eco3_sources
	signoff run signoff/frer_eco3.toml --only $(CI_SIGNOFF_CHECKS) -j $(NPROC) --out $(BUILD)/signoff/frer_eco3_bench

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/4_place.def

# CI

# Release 1.0's bench, flow through placement and equivalence come first.
# Releases 1.8 and 1.9 hold every patch of releases 1.1 to 1.4, so their
# bench, coverage and mutants stand for those ECO releases, whose own runs
# are left to their release commits and the release run (signoff-all);
# with them come the frame runs that must fail on release 1.4's RTL, the
# mend's planted faults, and release 1.8's placement with its equivalence.
# Release 1.5 keeps its bench, synthesis, placement and equivalence at
# 6.25 ns. The 512-stream derivative adds its bench, coverage and mutants,
# its unit benches with their faults, its synthesis, the proof at 256
# streams with its fault, and sign-off's early check on its placed layout,
# and its release 1.7 its own bench, coverage and mutants, the unit benches
# and bench faults of the early fetch, its synthesis and the project's own
# bench runs with the key buffer monitor and the frame runs. CI keeps to
# 25 minutes.
#
# The steps run in four lanes side by side, each lane in order. A lane keeps
# to the build folders of its own releases, and every release's sources are
# copied first, one after the other, so that no two makes write one folder.
# The derivative's proof at 256 streams runs in release 1.5's lane, in
# folders of its own, since the derivative's lane is the longest. Each
# step's time is printed after the verdicts.
CI_PREPARE = eco_sources eco2_sources r13_sources eco3_sources g160_sources r18_sources r19_sources s512_sources \
  s512_eco_sources
CI_LANE_1 = signoff-bench model-selftest unit unit_fault sim_restart_fault synth place check_floorplan \
  test_check_floorplan equivalence signoff-early s512_eco_unit s512_eco_unit_faults s512_eco_bench_faults \
  signoff-r18-bench r18_frame_before r18_bench_faults
CI_LANE_2 = eco2_unit eco2_unit_fault eco3_unit eco3_unit_fault r13_place r13_check_floorplan signoff-s512-eco-bench
CI_LANE_3 = signoff-g160-bench g160_same_rtl g160_same_rtl_fault g160_unit g160_unit_fault g160_place \
  g160_place_equivalence s512_equivalence_256 s512_equivalence_256_fault signoff-r19-bench r18_place \
  r18_place_equivalence
CI_LANE_4 = signoff-s512-bench s512_unit s512_unit_fault s512_synth signoff-s512-early s512_eco_synth s512_eco_sim
CI_STEPS = $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3) $(CI_LANE_4)
CI_NPROC = 4

define ci_lane
( for step in $(2); do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step NPROC=$(CI_NPROC) > $(BUILD)/ci/$$step.log 2>&1; then \
      echo "CI $$step: pass"; else echo "CI $$step: FAIL"; fi; \
    echo "lane $(1) $$step $$(($$(date +%s) - start)) s" >> $(BUILD)/ci/lane$(1).times; \
  done > $(BUILD)/ci/lane$(1).txt )
endef

.PHONY: ci
ci:
	@for step in $(CI_PREPARE); do $(MAKE) --no-print-directory $$step || exit 1; done
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@$(call ci_lane,1,$(CI_LANE_1)) & $(call ci_lane,2,$(CI_LANE_2)) & \
	  $(call ci_lane,3,$(CI_LANE_3)) & $(call ci_lane,4,$(CI_LANE_4)) & wait
	@for step in $(CI_STEPS); do echo "==== $$step"; cat $(BUILD)/ci/$$step.log; done
	@cat $(BUILD)/ci/lane*.txt
	@cat $(BUILD)/ci/lane*.times
	@pass=$$(cat $(BUILD)/ci/lane*.txt | grep -c ': pass$$'); fail=$$(cat $(BUILD)/ci/lane*.txt | grep -c ': FAIL$$'); \
	  echo "ci: $$pass passed, $$fail failed"; test $$fail -eq 0 && test $$pass -eq $(words $(CI_STEPS))

# FULL SIGN-OFF
# The three parts of the hand-off. Release 1.8 at 140 MHz and release 1.9
# at 160 MHz: release 1.4's RTL with the frame admission patch, laid out
# afresh inside release 1.5's boundary (r18/r18.mk), whose final layout is
# built first. Release 1.7 of the 512-stream derivative: the early fetch and
# the frame admission as a functional ECO on release 1.6's layout
# (s512/eco/). Each then gets the sign-off command, the worst paths and the
# own checks on its final layout, side by side. Each own check runs beside a
# copy of its input with a planted fault. SIGNOFF_FLAGS=--record renews the
# derivative's rows of runs/signoff.csv.
.PHONY: signoff signoff-r10 r10_layout r10_signoff_run path_excerpt eco_signoff eco_layout_all eco_signoff_run \
  signoff-all
signoff:
	$(MAKE) --no-print-directory g160_final
	$(MAKE) --no-print-directory r18_layout_all
	$(MAKE) --no-print-directory r19_layout_all
	$(MAKE) --no-print-directory s512_layout_all
	$(MAKE) --no-print-directory s512_eco_layout_all
	@$(MAKE) --no-print-directory release-runs RELEASE_RUNS="s512_eco_signoff_run r19_signoff_run r18_signoff_run"

# Release 1.0
SIGNOFF_OWN = check_floorplan test_check_floorplan check_clocks test_check_clocks \
  check_top_metal test_check_top_metal check_views test_check_views scan_shift scan_shift_fault \
  xcheck xcheck_fault

signoff-r10: r10_layout
	@$(MAKE) --no-print-directory r10_signoff_run

r10_layout:
	$(MAKE) --no-print-directory synth gds views route_pictures cell_classes scan_hold

r10_signoff_run:
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory path_excerpt || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# The worst path of each group in each mode, from sign-off's timing reports
path_excerpt:
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer/timing > $(BUILD)/signoff/path_excerpt.txt
	@cat $(BUILD)/signoff/path_excerpt.txt

# An ECO on its start release's layout (ECO=eco for release 1.1, eco2_signoff
# for release 1.2): its layout, equivalence, its own sign-off configuration
# and the own checks on its layout.
eco_signoff: eco_layout_all
	@$(MAKE) --no-print-directory eco_signoff_run

eco_layout_all:
	$(MAKE) --no-print-directory eco_final eco_gds eco_views eco_pictures eco_equivalence $(ECO_PNR)/frozen.toml

eco_signoff_run:
	@status=0; signoff run $(ECO_SIGNOFF_CONFIG) -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer_$(ECO)/timing > $(BUILD)/signoff/path_excerpt_$(ECO).txt \
	  && cat $(BUILD)/signoff/path_excerpt_$(ECO).txt || status=1; \
	$(MAKE) --no-print-directory eco_signoff_own || status=1; \
	exit $$status

# ALL EIGHT RELEASES
# The released layouts are built one after the other, since each ECO starts
# from the release before it and release 1.5 keeps release 1.4's boundary.
# Their sign-off runs and own checks then go side by side, each on
# RELEASE_NPROC threads with a log of its own. The derivative (release 1.6)
# has a layout of its own, which takes longer than the six others, so it is
# built and signed off in a second lane beside them, with release 1.7's ECO
# built on it during release 1.6's sign-off and signed off after it. The
# first lane runs one sign-off fewer at a time: at most RELEASE_JOBS sign-off
# runs at once.
# Five at once ran out of the machine's 47 GB (the kernel killed one
# sign-off run and two of its tools), four fit. Only the derivative takes
# SIGNOFF_FLAGS: releases 1.0 to 1.5 rebuild to the layouts of their
# release runs and their record checks compare against those figures, and
# one writer keeps runs/signoff.csv whole.
RELEASE_NPROC ?= 4
RELEASE_JOBS ?= 4
RELEASE_RUNS = g160_signoff_run eco3_signoff_run r13_signoff_run eco2_signoff_run eco_signoff_run r10_signoff_run
RECORD_RUN = s512_signoff_run

.PHONY: release-layouts release-runs
release-layouts:
	$(MAKE) --no-print-directory r10_layout
	$(MAKE) --no-print-directory eco_layout_all
	$(MAKE) --no-print-directory eco_layout_all ECO=eco2
	$(MAKE) --no-print-directory r13_layout_all
	$(MAKE) --no-print-directory eco3_layout_all
	$(MAKE) --no-print-directory g160_layout_all

signoff-all:
	@mkdir -p $(BUILD)/logs
	@for sources in $(CI_PREPARE); do $(MAKE) --no-print-directory $$sources || exit 1; done
	@( $(MAKE) --no-print-directory release-layouts > $(BUILD)/logs/release_layouts.log 2>&1 \
	     && $(MAKE) --no-print-directory release-runs RELEASE_JOBS=$$(($(RELEASE_JOBS) - 1)); \
	   echo $$? > $(BUILD)/logs/released.status ) & \
	( $(MAKE) --no-print-directory s512_layout_all NPROC=$(RELEASE_NPROC) > $(BUILD)/logs/s512_layout.log 2>&1; \
	   ( $(MAKE) --no-print-directory s512_signoff_run NPROC=$(RELEASE_NPROC) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	       > $(BUILD)/logs/s512_signoff_run.log 2>&1; \
	     echo $$? > $(BUILD)/logs/s512_signoff_run.status ) & \
	   $(MAKE) --no-print-directory s512_eco_layout_all NPROC=$(RELEASE_NPROC) > $(BUILD)/logs/s512_eco_layout.log 2>&1; \
	   wait; \
	   $(MAKE) --no-print-directory s512_eco_signoff_run NPROC=$(RELEASE_NPROC) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	     > $(BUILD)/logs/s512_eco_signoff_run.log 2>&1; \
	   echo $$? > $(BUILD)/logs/s512_eco_signoff_run.status ) & \
	wait
	@status=0; for run in s512_signoff_run s512_eco_signoff_run; do \
	  grep -h '^SIGNOFF \|checks: \|^check_clocks: [0-9]' $(BUILD)/logs/$$run.log; \
	  if [ "$$(cat $(BUILD)/logs/$$run.status)" = 0 ]; then echo "$$run: pass"; \
	  else echo "$$run: FAIL, see $(BUILD)/logs/$$run.log"; status=1; fi; done; \
	if [ "$$(cat $(BUILD)/logs/released.status)" != 0 ]; then \
	  echo "released layouts or runs: FAIL, see $(BUILD)/logs/release_layouts.log and the run logs"; status=1; fi; \
	exit $$status

release-runs:
	@mkdir -p $(BUILD)/logs
	@printf '%s\n' $(RELEASE_RUNS) | xargs -P $(RELEASE_JOBS) -I RUN sh -c \
	  'flags=; [ RUN = $(RECORD_RUN) ] && flags="$(SIGNOFF_FLAGS)"; \
	   $(MAKE) --no-print-directory RUN NPROC=$(RELEASE_NPROC) SIGNOFF_FLAGS="$$flags" > $(BUILD)/logs/RUN.log 2>&1; \
	   echo $$? > $(BUILD)/logs/RUN.status'
	@status=0; for run in $(RELEASE_RUNS); do \
	  grep -h '^SIGNOFF \|checks: \|^check_clocks: [0-9]' $(BUILD)/logs/$$run.log; \
	  if [ "$$(cat $(BUILD)/logs/$$run.status)" = 0 ]; then echo "$$run: pass"; \
	  else echo "$$run: FAIL, see $(BUILD)/logs/$$run.log"; status=1; fi; done; \
	exit $$status

.PHONY: eco2_signoff_run
eco2_signoff_run:
	@$(MAKE) --no-print-directory eco_signoff_run ECO=eco2

signoff-own:
	@pass=0; fail=0; \
	for step in $(SIGNOFF_OWN); do \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(BUILD)/pnr/frer_final.v; then \
	    pass=$$((pass + 1)); echo "own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "own $$step: FAIL"; fi; \
	done; \
	echo "own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
