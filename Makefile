SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

PYTHON ?= python3
BUILD := build
STAMPS := $(BUILD)/stamps
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := creq_chan creq_top

# content stamps
# a stage depends on $(STAMPS)/NAME.sha, whose date moves only when the
# content of the files in STAMP_NAME changes, so touched files rebuild nothing
$(STAMPS)/%.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMP_$*)

FORCE:
.PHONY: FORCE

RTL_CHAN := rtl/lib/*.sv rtl/chan/*.sv
RTL_TOP := $(RTL_CHAN) rtl/top/*.sv

include grade/grade.mk
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include formal/formal.mk

# stage inputs
STAMP_synth_creq_chan = tools/synth.tcl designs/creq_chan.json $(RTL_CHAN) constraints/common.sdc \
	constraints/creq_chan.func.sdc build/grade/grade.tcl
STAMP_synth_creq_top = tools/synth.tcl designs/creq_top.json $(RTL_TOP) constraints/common.sdc \
	constraints/creq_top.func.sdc constraints/creq_top.crossings.sdc build/grade/grade.tcl \
	$(SYNTH_CHAN_LIB)
$(STAMPS)/synth_creq_chan.sha $(STAMPS)/synth_creq_top.sha: $(GRADED)
# the top is synthesized against the placed partition's timing view, so that
# a clean build and an incremental one give the same netlist
$(STAMPS)/synth_creq_top.sha: $(SYNTH_CHAN_LIB)

# model and vectors
.PHONY: model-test vectors

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/generate.py

# sign-off
# each --only run has its own folder, since a run empties its folder first
.PHONY: bench early signoff signoff-creq_chan signoff-creq_top

# the bench, coverage and mutants of both levels; the partition is tested
# where it stands, in the top's bench
bench: $(GRADED)
	$(SIGNOFF) run signoff/creq_chan.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/creq_chan.bench
	$(SIGNOFF) run signoff/creq_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/creq_top.bench

early: $(CHAN)/place/place.def $(TOP)/synth/synth.v
	$(SIGNOFF) run signoff/creq_chan.toml -j $(SIGNOFF_CORES) --early $(CHAN)/place/place.def
	$(SIGNOFF) run signoff/creq_top.toml -j $(SIGNOFF_CORES) --early $(TOP)/synth/synth.v

# every level from its sources to GDS, the partition's run first, since the
# top's checks the partition's GDS against it, then the project's own checks
signoff: signoff-creq_top project-checks

# every project check runs, whichever fails, and the target fails if one did
.PHONY: project-checks
project-checks:
	$(MAKE) -k checks check-floorplan-routed

signoff-creq_chan: $(CHAN)/final/final.gds $(CHAN_VIEWS)
signoff-creq_top: $(TOP)/final/final.gds signoff-creq_chan

# SIGNOFF_FLAGS=--release holds every check to the release bars, with nothing open
SIGNOFF_FLAGS ?=

signoff-creq_chan signoff-creq_top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# a release: every level built and signed off at the release bars, the
# project's checks, then the hand-off set of both levels and its drop-in
# check against release 1.3, which says whether the release is a drop-in and
# does not decide its sign-off; all of it runs
# even where a sign-off or a check fails, and the target then fails
.PHONY: release
release:
	status=0; \
	$(MAKE) -k signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-dropin || echo "release: NOT A DROP-IN for release 1.3, see the drop-in check above"; \
	if [ $$status -ne 0 ]; then echo "release: NOT SIGNED OFF: a sign-off run, a project check or the hand-off failed, see above"; fi; \
	exit $$status

# the floorplan, spare cell and scan targets on the routed levels
.PHONY: check-floorplan-routed

.PHONY: check-floorplan-routed-chan
check-floorplan-routed: check-floorplan-routed-chan $(TOP)/final/final.def $(TOP_PARTITION_VIEWS)
	$(CHECK_FLOORPLAN) --level creq_top --def $(TOP)/final/final.def --stage route --lef $(CHAN)/views/creq_chan.lef

check-floorplan-routed-chan: $(CHAN)/final/final.def
	$(CHECK_FLOORPLAN) --level creq_chan --def $(CHAN)/final/final.def --stage route

# continuous integration
# CI takes the partition through placement and the top through synthesis; the
# top's placement reads the routed partition's views, which CI does not build
.PHONY: place equiv-placed ci

place: $(CHAN)/place/place.def $(TOP)/place/place.def

equiv-placed: $(CHAN)/place/place.def
	$(MAKE) equiv-creq_chan EQ_NETLIST=$(CHAN)/place/place.v

ci: grade-test model-test bench $(CHAN)/place/place.def check-floorplan-chan check-floorplan-selftest \
	equiv-placed early check-scan-creq_chan check-scan-selftest-creq_chan check-xprop check-xprop-selftest \
	check-partition-bench check-partition-bench-selftest \
	check-port-budgets-selftest check-dropin-selftest

# with no routed level, CI shifts the placed partition
ci: SCAN_STAGE = place
